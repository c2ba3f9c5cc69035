Last whole runs
===============

Both levels ran whole on commit 350de58, side by side (the cluster at ``-j 7``, the top at ``-j 6``),
on the layouts that ``make final views`` built from it. The layouts are the ones of *First full pass*
with the top's new grid; the RTL is the frozen one.

Cluster
-------

``signoff run signoff/mud_cluster.toml --record`` took 50 minutes and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   SIGNOFF PASS mud_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold (worst over both modes and all corners)
     - +4.4 ps, +3.4 ps
   * - static drop at peak
     - 0.69% (4.37 mV) against 0.8%
   * - power at peak
     - 116.2 mW
   * - mutants
     - 28 of 30 and 19 of 20 in control logic
   * - coverage
     - 99.6% of lines, 99.2% of branches
   * - cells
     - 99,759 synthesized, 126,243 placed, 68% utilization
   * - clock skew
     - 27.7 ps
   * - router violations, DRC markers beyond a stock block's
     - 0, 0

Top level
---------

``signoff run signoff/mud_top.toml --record`` took 63 minutes and ended:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   FAIL  levels       fail mud_cluster: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mud_top (not signed off): 28 passed; failed: levels

Setup is +21.7 ps and hold +6.2 ps, with no router violation or DRC marker, and the slot goal is 545,082
cycles. The levels check failed although the cluster's run on the same commit passed: the two runs ran
side by side, and the cause was not found before the end of the session. Because the levels check did
not accept the cluster's run, the top's power (45.7 mW) and its drop (0.57%) leave out the four clusters'
power, so that drop does not stand as a result. With the clusters' power the sign-off solver script
gives 1.44% on this grid (*First full pass*). The next step is ``make signoff``, which runs the two
levels one after the other.
