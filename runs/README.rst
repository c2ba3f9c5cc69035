Runs
====

Each row is one run of the flow at full size, newest last. Slacks are in ps at SS with 5% OCV and 20 ps
setup uncertainty, from the flow's own timing (estimated parasitics before routing, the flow's extraction
after it), with ideal clocks before the clock tree. Hold is the worst hold slack over SS and FF. Area is
the cells' and macros' share of the core, and at the top their share of the die outside the clusters. The records beside this file explain the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - mud_cluster
     - first landing, 95,481 cells
     - placement
     - -36.8
     - -3,025
     - -8.5
     - not routed
     - not routed
     - 66%
     - first_layout.rst
   * - mud_cluster
     - same, scan inputs false in func
     - clock tree
     - -48.5
     - -11,775
     - 1.2
     - not routed
     - not routed
     - 66%
     - first_layout.rst
   * - mud_cluster
     - 95,174 cells
     - routing
     - -9.9
     - -127
     - 1.5
     - none reported
     - 0
     - 67%
     - first_layout.rst
   * - mud_top
     - 32,877 cells, scan inputs timed in func
     - placement
     - -166.9
     - -9,598
     - -9.8
     - not routed
     - not routed
     - not measured
     - first_layout.rst
   * - mud_top
     - same, scan inputs false in func
     - routing
     - -3.2
     - -3.2
     - 6.8
     - none reported
     - 75
     - 26%
     - first_layout.rst
   * - mud_top
     - same, M6 straps and channel on the clusters' grid
     - routing
     - 1.7
     - 0
     - 6.5
     - none reported
     - 4
     - 26%
     - first_layout.rst
   * - mud_cluster
     - same netlist size, two-line RTL change later
     - routing
     - -49.5
     - -23,234
     - 3.9
     - none reported
     - 0
     - 66%
     - first_layout.rst
   * - mud_top
     - same, on that cluster's views
     - routing
     - 3.8
     - 0
     - 5.8
     - none reported
     - 4
     - 26%
     - first_layout.rst
   * - mud_cluster
     - 031f2e9, lane products registered, 95,789 cells
     - routing
     - -12.5 (placed -12.6)
     - -545
     - 5.2
     - none reported
     - 0
     - 65%
     - timing_fixes.rst
   * - mud_top
     - 031f2e9, tready registered, fusion multiply in two stages, 33,185 cells
     - routing
     - 20.5 (placed 24.9)
     - 0
     - 6.7
     - none reported
     - 4
     - 26%
     - timing_fixes.rst
   * - mud_cluster
     - same, core 1.45 times as wide as tall
     - routing
     - -36.2 (placed -13.3)
     - -57
     - 2.1
     - none reported
     - 0
     - 64% placed, 67% routed
     - timing_fixes.rst
   * - mud_top
     - same, die 636.3 x 401.8 um
     - routing
     - 11.0 (placed 25.8)
     - 0
     - 6.9
     - none reported
     - 4
     - 26%
     - timing_fixes.rst
   * - mud_cluster
     - ded9f24, t without a zero rho, 96,240 cells, CI run in a fresh clone
     - routing
     - -10.2 (placed -8.9)
     - -75
     - 5.4
     - none reported
     - 0
     - 65% placed, 66% routed
     - timing_fixes.rst
   * - mud_top
     - ded9f24, CI run in a fresh clone
     - routing
     - 20.2 (placed 24.9)
     - 0
     - 6.6
     - none reported
     - 4
     - 26%
     - timing_fixes.rst
   * - mud_cluster
     - fd4c8ca, extracted timing, first whole sign-off run
     - final database and GDS
     - -9.3 (sign-off -3.5)
     - -90
     - 1.7 (sign-off -48.8 in shift mode)
     - none reported
     - 0
     - 66%
     - first_full_pass.rst
   * - mud_top
     - fd4c8ca, on that cluster's views
     - final database and GDS
     - 7.9
     - 0
     - 5.7
     - none reported
     - 4
     - 26%
     - first_full_pass.rst
   * - mud_cluster
     - bd3253e, matched-filter shift from the Gram row bound, 99,759 cells, M5 at 1.8 um
     - final database and GDS, ECO
     - 7.2 (sign-off 4.4)
     - 0
     - 4.1 (sign-off 3.4)
     - none reported
     - 0
     - 68%
     - first_full_pass.rst
   * - mud_top
     - a35aa61, port registers at their pins, memory rows spaced
     - final database and GDS, ECO
     - 10.9 (sign-off 13.2)
     - 0
     - 7.0 (sign-off 6.9)
     - none reported
     - 0
     - 26%
     - first_full_pass.rst
   * - mud_top
     - eb80a07, grid with M5 at 1.8 um, M7 at 2.7 um and a 2.0 um mesh every 6.2 um
     - final database and GDS, ECO
     - 26.0
     - 0
     - 6.3
     - none reported
     - 0
     - 26%
     - first_full_pass.rst
   * - mud_cluster
     - 350de58, frozen RTL, whole sign-off run: SIGNOFF PASS
     - final database and GDS, ECO
     - sign-off 4.4
     - 0
     - sign-off 3.4
     - none reported
     - 0
     - 68%
     - last_whole_runs.rst
   * - mud_top
     - 350de58, whole sign-off run: 28 passed, levels failed
     - final database and GDS, ECO
     - sign-off 21.7
     - 0
     - sign-off 6.2
     - none reported
     - 0
     - 26%
     - last_whole_runs.rst
   * - mud_cluster
     - d2a680e, 8, 12, 16 and 18 lanes, 87,656 to 99,171 cells
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not measured
     - lanes.rst
   * - mud_cluster
     - a67ab82, channel writer fix and LANES, whole sign-off run from a clean checkout: SIGNOFF PASS
     - final database and GDS, ECO
     - sign-off 0.1
     - 0
     - sign-off 2.7
     - none reported
     - 0
     - 69%
     - closure.rst
   * - mud_top
     - a67ab82, whole sign-off run after the cluster's: SIGNOFF PASS
     - final database and GDS, ECO
     - sign-off 12.5
     - 0
     - sign-off 6.5
     - none reported
     - 0
     - 27%
     - closure.rst
   * - mud_cluster, mud_top
     - 440b92b, release 1.0, ``--release`` sign-off run: SIGNOFF PASS at both levels
     - final database and GDS, ECO
     - sign-off 0.1 and 12.5
     - 0
     - sign-off 2.7 and 6.5
     - none reported
     - 0
     - 69% and 27%
     - release_1.0.rst
   * - mud_top
     - 39f77bd, clock gates at the top, 27,875 cells
     - final database and GDS, ECO
     - 2.5
     - 0
     - 7.4
     - none reported
     - 0
     - not measured
     - clock_gating.rst
   * - mud_cluster
     - working tree on cbbf9c7, scan chains restitched by leaf arrival, LVT delay-cell hold pads
     - final database and GDS, ECO
     - sign-off -2.1
     - -5.8
     - sign-off 4.9
     - none reported
     - 0
     - not measured
     - release_1.1.rst
   * - mud_cluster
     - 66adf5f, depth-first restitch, pads as in 1.0 (restitch fault at chain ends)
     - final database and GDS, ECO
     - sign-off 2.8
     - 0
     - sign-off 3.5
     - none reported
     - 0
     - not measured
     - release_1.1.rst
   * - mud_top
     - working tree on a38e489, clock gates, rowless east lane, balance at the clock tree
     - final database and GDS, ECO
     - sign-off 5.6
     - 0
     - sign-off 6.5
     - none reported
     - 0
     - not measured
     - release_1.1.rst
   * - mud_cluster
     - working tree on a38e489, depth-first restitch with a 15 ps ECO setup margin
     - final database and GDS, ECO
     - sign-off 2.3
     - 0
     - sign-off 3.7
     - none reported
     - 0
     - not measured
     - release_1.1.rst
   * - mud_cluster, mud_top
     - ac80882, release 1.1, ``--release`` sign-off run from an empty build folder
     - final database and GDS, ECO
     - sign-off 1.0 and 19.0
     - 0
     - sign-off 2.7 and 5.4
     - none reported
     - 0
     - see release_1.1.rst
     - release_1.1.rst
   * - mud_cluster
     - 1.2 base, spare groups, port branches built to the mean depth
     - final database and GDS, ECO
     - sign-off 1.0
     - 0
     - sign-off 2.9
     - none reported
     - 0
     - 69.1% routed
     - release_1.2.rst
   * - mud_cluster
     - 1.2 base, input hold pads trimmed with a 2 ps guard
     - final database and GDS, ECO
     - sign-off 7.1
     - 0
     - sign-off 2.2
     - none reported
     - 0
     - not measured
     - release_1.2.rst
   * - mud_cluster, mud_top
     - 1.2 base, input hold pads trimmed with a 4 ps guard, whole ``--record`` sign-off runs (PASS)
     - final database and GDS, ECO
     - sign-off 6.3 and 19.5
     - 0
     - sign-off 3.1 and 7.0
     - none reported
     - 0
     - 69.1% and 25.9% routed
     - release_1.2.rst
   * - mud_top_drained
     - STATUS.DRAINED, patch by gate type
     - metal-only change
     - flow -42.7
     - not read
     - flow 7.0
     - none reported
     - 0
     - as the base
     - release_1.2.rst
   * - mud_top_drained
     - STATUS.DRAINED, by locality, whole sign-off run (FAIL: slew)
     - metal-only change
     - sign-off 19.5
     - 0
     - sign-off 7.0
     - none reported
     - 0
     - as the base
     - release_1.2.rst
   * - mud_top_drained
     - STATUS.DRAINED, spare buffers on the long QN nets, whole ``--record`` sign-off run (PASS)
     - metal-only change
     - sign-off 19.5
     - 0
     - sign-off 7.0
     - none reported
     - 0
     - as the base
     - release_1.2.rst
   * - mud_cluster, mud_top, mud_top_drained
     - release run of 5e48b89 from an empty build folder (cluster PASS; top and change FAIL, ``mutants`` only)
     - final DEFs equal by digest to the rows above
     - sign-off 6.3 and 19.5
     - 0
     - sign-off 3.1 and 7.0
     - none reported
     - 0
     - as the rows above
     - release_1.2.rst
   * - mud_cluster, mud_top, mud_top_drained
     - release run of bd00df5 from an empty build folder (cluster and top PASS; change FAIL, ``mutants`` only; project's checks pass, per-instance IR worst 2.75%)
     - final DEFs equal by digest to the rows above
     - sign-off 6.3 and 19.5
     - 0
     - sign-off 3.1 and 7.0
     - none reported
     - 0
     - as the rows above
     - release_1.2.rst
   * - mud_cluster, mud_top
     - release run of 0a2a1d3 from an empty build folder (cluster PASS; top FAIL, ``mutants`` only; stopped before the change's verdict and the project's checks)
     - final DEFs equal by digest to the rows above
     - sign-off 6.3 and 19.5
     - 0
     - sign-off 3.1 and 7.0
     - none reported
     - 0
     - as the rows above
     - release_1.2.rst
   * - mud_cluster trials
     - ``make cell-trials`` from the base's placed cluster: four settings of setup repair's price and rebuilding (no sign-off run)
     - final, in four build folders
     - -8.6 to +3.7 (final stage, SS)
     - not recorded
     - 2.8 to 5.1 (final stage, FF)
     - none reported
     - 0
     - 119,991 to 127,403 placed cells
     - release_1.2.rst
   * - mud_top
     - release 1.3: ``STATUS.DRAINED`` in the RTL, the idle condition with a begun slot, the channel ``tlast`` rule, the MBIST status poll; 27,949 cells
     - final database and GDS, ECO
     - 22.4
     - 0
     - 6.7
     - none reported
     - 0
     - 38,953 placed cells and 1,078 spares
     - release_1.3.rst
   * - mud_cluster
     - release 1.3 (the RTL and layout of 1.2), whole sign-off run at four cores beside other work (OPEN: ``mutants``, an unmutated repeat stopped)
     - final DEF equal by digest to release 1.2's
     - sign-off 6.3
     - 0
     - sign-off 3.1
     - none reported
     - 0
     - as release 1.2
     - release_1.3.rst
   * - mud_cluster
     - the same, whole sign-off run at six cores with nothing else running (PASS)
     - final DEF equal by digest to release 1.2's
     - sign-off 6.3
     - 0
     - sign-off 3.1
     - none reported
     - 0
     - as release 1.2
     - release_1.3.rst
   * - mud_top
     - release 1.3, whole ``--record`` sign-off run at four cores (PASS)
     - final database and GDS, ECO
     - sign-off 21.4
     - 0
     - sign-off 6.7
     - none reported
     - 0
     - 38,953 placed cells and 1,078 spares
     - release_1.3.rst
   * - mud_cluster, mud_top
     - release run of d7b067e from an empty build folder (cluster and top PASS; project's checks pass, per-instance IR worst 2.75%)
     - final DEFs equal by digest to the rows of release 1.3 above
     - sign-off 6.3 and 21.4
     - 0
     - sign-off 3.1 and 6.7
     - none reported
     - 0
     - as the rows above
     - release_1.3.rst
