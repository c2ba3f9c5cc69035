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

Closure runs
------------

Two review findings changed the RTL before the closure run. The channel writer's head select now reads
entry 0 for pointer code 3 (F1), which removed 606 synthesized cells and so gave a new layout. The
cluster took its ``LANES`` parameter and the issue control a frame that follows it (F5). At 16 lanes
both levels synthesize to the same netlists byte for byte as with the F1 fix alone, so the lane count
changed no layout.

The flow runs in minutes a level (about 5 for the cluster and 4 for the top, synthesis to views, at 8
threads), and it repeats exactly: two builds of the same commit gave the same final DEF. The F1 layout
was first judged by ``--only slack,electrical`` in a scratch build, which gave setup +0.116 ps and hold
+2.7 ps. A change of the ECO stage that kept repairing while setup stayed under 4 ps was tried on it and
dropped: its one round took 242 hold buffers off input paths, the hold repair that followed put them
back, and setup fell from 2.0 to 1.2 ps in the flow's own timing, as without it.

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` then ran from an empty build
folder in a fresh checkout of commit a67ab82. It built both levels, ran the cluster's whole sign-off, the
top's after it, and the project's checks. The cluster's run took 40 minutes and ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1132 s
   PASS  ir           2 of 2 items passed, 2396 s
   PASS  mutants      2 of 2 items passed, 2406 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS mud_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Cluster figure
     - 350de58
     - a67ab82
   * - setup, worst over both modes and all corners
     - +4.4 ps
     - +0.1 ps (``cns_i_data[13]``, func, SS)
   * - hold, worst over both modes and all corners
     - +3.4 ps
     - +2.7 ps (``smp_data[72]``, FF)
   * - static drop at peak, VDD and VSS
     - 0.604% and 0.69%
     - 0.724% (4.56 mV) and 0.584% (3.68 mV), against 0.8%
   * - power at peak
     - 116.2 mW
     - 120.7 mW
   * - synthesized cells (sign-off's count)
     - 99,759
     - 99,153
   * - die area (goal at most 52,100 um2)
     - 52,026 um2
     - 52,026 um2
   * - clock skew, port-register skew
     - 27.7 ps
     - 29.7 ps, 7.2 ps
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.2%

The top's run took 47 minutes and ended:

.. code-block:: text

   PASS  power        5 of 5 items passed, 888 s
           note: each mud_cluster counts with the 120.7 mW of its own run
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 2819 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mud_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top-level figure
     - 350de58
     - a67ab82
   * - setup, worst over both modes and all corners
     - +21.7 ps
     - +12.5 ps (``s_axis_chn_tvalid``, func, SS)
   * - hold, worst over both modes and all corners
     - +6.2 ps
     - +6.5 ps (a scan hop in the antenna distribution, FF)
   * - static drop at peak, VDD and VSS
     - 0.57%, without the clusters' power
     - 1.474% (9.28 mV at ``u_cluster0``) and 1.528% (9.63 mV at ``u_cluster2``), against 1.6%
   * - power at peak, the four clusters included
     - 45.7 mW, the clusters left out
     - 527.2 mW
   * - levels, goals
     - failed, not judged
     - pass; slot 545,082 cycles (at most 700,000), die 255,633 um2 (at most 256,000)
   * - clock skew, port-register skew
     - not recorded
     - 20.8 ps, 12.4 ps
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.4%, 99.0%
     - 99.4%, 99.0%

Both levels are signed off at commit a67ab82. The run wrote its figures into ``runs/signoff.csv``,
which is committed from it.

Worst setup paths
~~~~~~~~~~~~~~~~~

``make worst-paths`` lists each level's worst endpoints from the run's timing tables, by unit. Every one
of the ten worst is in func mode at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Ten worst endpoints
     - Worst between registers
   * - ``mud_cluster``
     - +0.1 to +1.0 ps, all input ports to their port registers: ``cns_i_data[13]``, ``seq_frame`` and
       eight bits of ``smp_data``
     - +32.8 ps in the inversion engine (multiplier), then the lane array (+35.7 ps), the vector
       unit (+39.3 ps)
   * - ``mud_top``
     - +12.5 to +18.0 ps, ``s_axis_chn_tvalid`` to nine bits of the antenna distribution's
       ``chn_port_base``, and ``s_axis_chn_tdata[23]``
     - +36.8 ps, the fusion node's product with ``s_b``

Inside both levels the logic has more than 25 ps at SS. The margin is lost at the cluster's input
ports, each of which has 214 ps inside its budget. There the port registers' clock arrives 21 ps before
the level's mean arrival (306 against 327 ps at SS), against which the budgets count, and each port
path carries one or two hold buffers of about 42 ps, because at FF the same registers' clock comes
after the mean. What would be tried next, in this order: delay the port registers' clock branch to the
level's mean arrival, which gives those paths about 20 ps of setup and takes the hold buffers away;
pad the hold need with the kit's delay cells, whose step is finer than a buffer's, in place of buffers;
place the port registers at the pins on both sides of the tree. At the top the channel stream's
``tvalid`` fans out to the antenna distribution's port-base registers, so it would be duplicated at the
pin.

Figures on the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make analysis`` ran in the same ``make signoff`` on the layouts of a67ab82.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing across the hierarchy, between registers
     - func SS setup +25.3 ps, func FF hold +6.5 ps, shift SS setup +96.5 ps, shift FF hold +6.5 ps
   * - SLVT share
     - cluster 24.6% of 128,123 cells, top 15.4% of 42,223 (at most 28%)
   * - clock tree, ``clk_core`` at SS: insertion delay, skew
     - cluster 287 to 325 ps, 37.8 ps; top 486 to 520 ps, 34.7 ps (25.0 and 24.6 ps at FF)
   * - consensus round trip
     - 9 registers, 8 cycles (at most 10)
   * - placed cells by kind, cluster
     - 99,153 synthesized, 128,123 placed: setup repair +20,815 net (53,400 cells replacing 32,620),
       hold repair 5,710 (3,935 of them on scan-in pins), clock tree 1,212, port buffers 530, ties 578
   * - placed cells by kind, top
     - 33,319 synthesized, 42,223 placed: hold repair 2,867 (1,528 on input ports, 467 on scan-in
       pins), port buffers 662, limit repair 667, clock tree 371

The flat timing script also prints nine port paths of the channel stream at -5.7 ps, which it does not
judge. It times the top's input ports against the mean clock arrival over both levels' registers
(556 ps at SS, against 537 ps over the top's own), while sign-off counts the budget from the top's own
registers, where these paths have +12.5 ps. The 18 ps between the two is the difference of the means.

The project's checks in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-sims`` and ``make equiv`` ran on the final netlists of a67ab82 in the same ``make
signoff`` and passed:

.. code-block:: text

   scan: shift clock period 5.000 ns (200 MHz) on clk_core, pclk and tck
   scan: 38 chains flushed, 64 bits each checked after their length
   scan share: mud_top with 4 x mud_cluster: 108556 of 108566 flops scanned (99.991%)
   mbist_map: 79 memories reported with their own numbers
   netlist run: PASS (NETLIST PASS) in 11 s, log build/netsim/mbist.log
   netlist run: PASS (NETLIST PASS) in 9 s, log build/netsim/tap.log
   netlist run: PASS (NETLIST PASS) in 3 s, log build/netsim/reset_minimum.log
   equivalence mud_cluster synth: EQUIVALENT (exit 0)
   equivalence mud_cluster final: EQUIVALENT (exit 0)
   equivalence mud_top synth: EQUIVALENT (exit 0)
   equivalence mud_top final: EQUIVALENT (exit 0)

The analysis passed flat timing, the SLVT share, the clock report, the consensus round trip and the
cell kinds. Its per-instance IR runs of ``u_cluster0`` and ``u_cluster1`` ended, and that of
``u_cluster2`` stopped when the build machine's disk filled (``No space left on device``, from other
build folders kept on it), so ``make signoff`` ended with an error there. The runs of ``u_cluster2``
and ``u_cluster3`` were made again by hand on the same build folder once space was freed; *Margarite-MUD
power and IR drop* gives the four instances.
