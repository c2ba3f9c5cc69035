Closure
=======

This record follows the design from the last whole runs (commit 350de58) to sign-off. It gives each run
that decided something, with the report's lines, the cause and the figures before and after.

The top's levels check
----------------------

In the last whole runs the top failed only ``levels``:

.. code-block:: text

   FAIL  levels       fail mud_cluster: no run of its own has judged this GDS; see 'signoff help levels'

The top's run looks for the cluster's ``report.json`` under ``build/signoff/mud_cluster`` and accepts it
when the report says PASS on the GDS that the top's ``[[macro]]`` names and on the same RTL. The GDS was
not the cause: its digest in the cluster report's inputs (``da48fb43...``) equals that of
``build/mud_cluster/6_final.gds`` that the top read. The times of the two runs' folders show the cause.
Both runs started at 04:42. A run empties its folder first, so the cluster's report was gone from that
moment, and the cluster wrote its new report at 05:32. The top's power and IR checks, which need the
cluster's report, ran between 05:00 and 05:07, and found none.

Fix: ``make signoff`` now runs the cluster's sign-off first and the top's only after it has ended, with each
level's exit status kept so that the target still runs every part. Under ``make -j2`` the top's layout
runs beside the cluster's sign-off, since it needs only the cluster's views.

To check the fix before the next whole run, the cluster's passing report of 350de58 was placed under
``build/signoff/mud_cluster`` and the top ran ``--only levels,power,ir,goals`` on the same layouts (commit
b635ff3, whose RTL equals 350de58's). Power and IR then counted the clusters:

.. code-block:: text

   PASS  power        5 of 5 items passed, 280 s
           note: each mud_cluster counts with the 116.2 mW of its own run
   PASS  ir           2 of 2 items passed, 617 s

.. list-table::
   :header-rows: 1

   * - Top-level figure
     - Last whole run (no cluster power)
     - With the clusters' power
   * - power at peak
     - 45.7 mW
     - 510.5 mW
   * - static drop, VDD
     - 0.57%
     - 1.419% (8.94 mV, over ``u_cluster0``)
   * - static drop, VSS
     - 0.57%
     - 1.473% (9.28 mV, over ``u_cluster2``), against 1.6%

The drop agrees with the 1.44% that the solver script gave in *First full pass*. In that partial run
``levels`` itself stayed open, because the channel writer's RTL changed while it ran (review finding F1),
and ``goals`` could not judge figures that only the bench and the layout checks measure. Both are judged
in the whole runs below.
