Release 1.2
===========

Release 1.2 keeps the interface's ports, the lane count, the outline, the partition and macro placement,
the pin edges, the locked limits and the RTL of release 1.1. It is built in two steps. The base adds
spare cell groups to both levels and trims the cluster's input hold pads on extracted wires. The change,
``STATUS.DRAINED``, is then made on the base's final top database in metal only. The layouts below were
built one stage at a time at 8 threads in one build folder; each figure names the layout or run it
comes from.

Spare groups
------------

``flow/common/spares.tcl`` runs in the placement stage, after global placement and before the first
detailed placement. It lays a grid of at most 40 um pitch over the core, keeps the points that lie on
rows or within half a pitch of them, and adds a group wherever a sampled row point is still more than
27 um from every group. Each group holds 22 cells (4 scan flops, 13 gates, buffers and delay cells, a
clock gate and 3 ties), all fixed; the flops hang on the ungated ``clk_core`` tree with D, SI and SE
tied low, and the rest are dont_touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (on the grid, added for reach)
     - Spare cells
     - Farthest row point from a group, ``make check``
   * - mud_cluster
     - 26 (25, 1)
     - 572
     - 27.4 um
   * - mud_top
     - 49 (48, 1)
     - 1,078
     - 26.9 um

The plan expected about 25 groups at the top. The channel rows beside the clusters lie more than 30 um
from any point over the spine, so they hold groups of their own. ``make check`` was seen to fail on a
copy of the cluster's placed DEF with four groups moved onto a fifth::

   FAIL: every row point within 30 um of a spare group (farthest 42.7 um, at (271.1, 95.7))

The first gate simulation of the cluster stopped in sign-off's netlist reader, because each tie net
carried the name of its tie cell::

   ERROR: Cannot add cell `\spare_g00_tiehi' because a signal with the same name was already created

The final stage now renames every net that shares a name with an instance (78 in a cluster, 147 at the
top). The unused spare flops are left off the chains by name prefix and exact count in ``make check``,
the scan share and the chain listing of the netlist simulations.

Cluster port margins
--------------------

Release 1.1 missed the goal of +10 ps setup at every endpoint at the cluster's input ports (+1.0 ps),
and named the port registers' clock branch as the cause. Each attempt below was judged by one sign-off
timing session (``--only slack``) on the cluster's final layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup, func SS
     - Worst hold, func FF
     - Setup endpoints under +10 ps
     - Kept
   * - release 1.1
     - +1.0 ps
     - +2.7 ps
     - not counted
     -
   * - new base, port branches built to the mean depth
     - +1.0 ps (``chn_header``)
     - +2.9 ps (``cfg_rho[12]``)
     - 182, all at input ports
     - yes (no buffer was added)
   * - input hold pads trimmed, 4 ps hold guard
     - +6.3 ps (``smp_data[158]``)
     - +3.1 ps
     - 19
     - yes
   * - input hold pads trimmed, 2 ps hold guard
     - +7.1 ps (``cfg_gamma[4]``)
     - +2.2 ps
     - 3
     - no, hold fell

The branch step (``flow/mud_cluster/port_branch.tcl``) found every port register's leaf at 8 buffers
from the root against a mean of 8.42, with shorter leaf wires than the mean (8 to 32 um against 23 um),
so it added no buffer. Measured on sign-off's own parasitics, the port leaves arrive within -9.3 to
+2.5 ps of the mean at SS and -4.0 to +2.5 ps at FF. The rest of the loss is the 5% derate on an
insertion delay of about 320 ps, which takes some 30 ps from each port path at SS and 20 ps at FF,
and the hold pads that FF then needs. On ``chn_header`` the flow's hold repair had left 16.7 ps of
hold at FF against a 3 ps margin, in whole RVT buffers whose delay at SS is about 2.4 times that at FF.

``flow/mud_cluster/trim.tcl`` runs in an ECO round of its own once timing is clean. For each input
port under 14 ps of setup it swaps the pads, from the register end, to their LVT twins, which keep
the layout and lose more delay at SS than at FF, while the port's hold at FF stays over the margin
plus a guard. It swapped 205 pads. A guard of 2 ps swapped 329 and left 3 endpoints under +10 ps, but
the worst input hold fell from +2.9 to +2.2 ps, so the 4 ps guard was kept. The goal stays pending
at +6.3 ps, with its cause and the attempts in ``signoff/pending``.

The base's cluster holds 127,126 placed cells other than spares against the goal of 125,000. Setup
repair in the clock tree stage added 46,791 cells against 40,558 in release 1.1 on the placement that
the spare groups changed. Four trials to lower it are in *Placed-cell trials* below; the base keeps its
count, and the miss stands in ``signoff/pending``.

Placed-cell trials
------------------

The clock tree stage's setup repair starts 128 ps short on the base's placement (491 endpoints) and ends
at -4.8 ps. On the way it rebuilds 36,414 cones of logic, which turns 18,408 synthesized cells into
26,111 cells of its own. ``make cell-trials`` (``mk/trials.mk``) starts from the base's placed cluster
and runs the clock tree, routing, ECO and final stages at the flow's 8 threads in a build folder of each
trial, with one setting of the layout tool added (``tools/hooks/trials/``). The base's own layout sets
the price of 1% of the period at 10% of area in every stage (``tools/hooks/``), against the tool's own
3% near the target. Figures from that target's run in the development build folder with the trial files of commit
6211ae0, whose figure check was made stricter after the run (final stage's timing on
extracted wires, one corner a session; the base's from the same stage of the third release run). The
final DEFs of ``cones``, ``price3`` and ``price3cts`` equal by SHA-256 those of a first run of the same
settings by hand:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setting added
     - Placed cells other than spares
     - Cell area
     - Setup, SS
     - Hold, FF
   * - base
     -
     - 127,126
     - 20,295 um2
     - +6.0 ps
     - +3.0 ps
   * - ``cones``
     - clock tree stage: rebuild cones from their own leaves only
     - 120,434
     - 19,321 um2
     - -8.6 ps
     - +3.1 ps
   * - ``light``
     - clock tree stage: rebuild few and small cones
     - 127,403
     - 20,334 um2
     - -6.9 ps
     - +2.8 ps
   * - ``price3``
     - price 3% of area for 1% of period in the clock tree, routing and ECO stages
     - 119,991
     - 19,266 um2
     - +3.7 ps
     - +5.1 ps
   * - ``price3cts``
     - the same price in the clock tree stage alone
     - 120,815
     - 19,405 um2
     - +3.2 ps
     - +5.1 ps

``cones`` leaves register paths in the lanes short (``real_term[24]``, -8.6 ps), and ``light`` keeps
the count and leaves the output port ``cns_o_data[48]`` short (-6.9 ps). ``price3`` meets the goal with 5,009 cells to spare, 1,029 um2 less cell area and 2.1 ps
more hold at FF, and all three stages end with no router violation; but its worst setup falls from
+6.0 to +3.7 ps, at the same input ports (``cfg_gamma``, ``smp_data``) whose goal of +10 ps the base
already misses, after the same hold pad trim (261 pads swapped). Neither layout meets both goals. The
base stays as signed off: taking ``price3`` would need a new base of both levels (the top reads the
cluster's timing views), the change's taps found again on that top, and every sign-off again, and it
would move the port setup further from its goal. No trial had a sign-off run.

The change
----------

The patch ``eco/drained/metal.tcl`` names 12 taps of the base, 30 spare cells in five groups
(``spare_g15``, ``g19``, ``g20``, ``g21``, ``g22``) and three joined pins (the D inputs of ``reg_irq``
and ``reg_rdata[5]``, and the SI input of ``status[4]``). The stage ``flow/eco/metal.tcl`` makes the
connections, frees the wires of the 55 touched nets, and routes them again by incremental global
routing and detailed routing, which ended with no router violation. ``scripts/eco_diff.py`` on the
base's and the change's final DEFs::

   eco diff: cells added 0, removed 0, resized 0, moved 0
   eco diff: spares used 30 of 931, left 901: 2 and, 3 aoi, 3 buf, 3 flop, 7 inv, 3 nand, 2 nor, 3 oai, 4 or
   eco diff: 65 nets rerouted or joined
   eco diff: layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   eco diff: supply wiring unchanged

The nets rerouted on each layer are 54 (M1), 60 (M2), 55 (M3), 39 (M4), 20 (M5), 14 (M6) and 7 (M7),
so the masks of M1 to M7 and V1 to V6 change, and M8, M9 and every base layer stay as they are.
Sign-off's ``frozen`` check passes its 8 items against the base's final DEF (base_layers, pins,
pin_order, outline, ports, clock_tree, and the wires of M8 and M9), and the goals ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0. The spare flops hang on the ungated
``clk_core`` tree from the base on, so the clock tree needs no exception.

The taps were found on the final netlist of the base, not on its synthesis. The first patch tapped the
idle condition at the synthesized ``AND5`` gate ``_32171_``, which setup repair had rebuilt in the
clock tree stage. ``eco/drained/find_taps.py`` simulates the base's final netlist and the patched
synthesis together on 65,536 register values and lists each base net whose values equal the idle
condition, the two word decodes or the clearing-write enable. A base rebuilt with another cluster
changed the tap's name again, which shows that the patch belongs to one base.

Four patches led to the present one, each judged on its own routed layout:

.. list-table::
   :header-rows: 1

   * - Patch
     - Result
     - Fix that followed
   * - gates by type, groups 40 um apart
     - -42.7 ps setup (flow), the enable's path from ``reg_access`` through five hops between groups
     - each register with its own logic in the group nearest its inputs
   * - the interrupt's last gates 33 um from ``reg_irq``
     - -56.8 ps setup (flow) on the late D input of ``reg_irq``
     - only the last gates of the late ``reg_irq`` and ``reg_rdata[5]`` inputs beside them
   * - by locality
     - +22.5 ps setup, +7.0 ps hold (flow); the whole sign-off run failed ``electrical``: 586 ps of
       slew on DRAINED's QN, which reached 150 um of wire
     - spare buffers for the two bits' west loads, and another chain order
   * - with the west buffers
     - 365 ps of slew on the enable's QN, 110 um to the next flop of the chain
     - a spare buffer on that hop
   * - with the hop buffer (release)
     - ``electrical``, ``slack`` and ``frozen`` pass: setup +19.5 ps, hold +7.0 ps
     -

Equivalence against the patched RTL, as the base's proofs are made, gave no answer (exit 2): the
spare flops, under spare names and holding complements, left the reference's registers unpaired. The
change's final netlist is compared with the synthesis of the patched RTL instead, and that proof
passes (``make equiv-drained-final``, EQUIVALENT, exit 0). The scan flush of all 38 chains passes on
the change's netlist, the lengthened chain included, and the scan share passes with 193 unused spare
flops off the chains. A copy of the change's DEF with one spare cell moved by a site was seen to fail
``scripts/eco_diff.py`` (``moved 1``, FAIL).

The change's whole sign-off run on the third patch's layout failed ``electrical`` as above. A whole
``--record`` run on the final layout, in the development build folder, then gave::

   PASS  gatesim      22 of 22 items passed
   PASS  frozen       8 of 8 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS mud_top-drained: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``bench`` ran the patched bench's 11 runs, and ``gatesim`` ran them on the patched synthesis and
on the change's final netlist, the ``drained`` run included, which checks DRAINED and ``irq``.

Base against release 1.1
------------------------

The base figures come from whole sign-off runs with ``--record`` in the development build folder
(cluster and top, both SIGNOFF PASS) and from the project's checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base 1.2
     - Goal
   * - setup, cluster and top, func SS
     - +1.0 and +19.0 ps
     - +6.3 and +19.5 ps
     - at least +10 ps (cluster missed)
   * - hold, cluster and top, FF
     - +2.7 and +5.4 ps
     - +3.1 and +7.0 ps
     - at least 0
   * - detector at peak
     - 511.6 mW
     - 514.0 mW
     - below 527.2 mW
   * - top's logic and clock tree at peak
     - 15.8 mW
     - 16.3 mW
     - at most 23.4 mW
   * - cluster at peak
     - 119.7 mW
     - 120.2 mW
     -
   * - placed cells other than spares, cluster and top
     - 124,053 and 37,439
     - 127,126 and 39,065
     - at most 125,000 and 41,800 (cluster missed)
   * - spare cells, cluster and top
     - none
     - 572 and 1,078
     -
   * - hold pads on scan-in pins, cluster and top
     - 48 and 21
     - 69 and 13
     - at most 400 and 50
   * - flat timing, ports at func SS against the mean over both levels
     - +18.5 ps
     - +18.2 ps
     - at least 0
   * - flat timing between registers, setup SS and hold FF
     - +9.8 and +5.4 ps
     - +11.1 and +5.8 ps
     - at least 0
   * - SLVT share, cluster and top
     - 26.7% and 18.8%
     - 25.8% and 18.1%
     - at most 28%
   * - die area
     - 255,633 um2
     - 255,633 um2
     - at most 256,000 um2

Change against the base
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Change
   * - setup, func SS (sign-off ``slack``)
     - +19.5 ps
     - +19.5 ps
   * - hold, FF (sign-off ``slack``)
     - +7.0 ps
     - +7.0 ps
   * - detector at peak (whole run on the third patch)
     - 514.0 mW
     - 514.0 mW
   * - flat timing, ports and registers at func SS and FF
     - +18.2, +11.1 and +5.8 ps
     - +18.3, +11.1 and +5.8 ps (third patch)
   * - cells by kind
     - as the base
     - as the base; 30 of 931 spare gates and flops in use
   * - unused spare flops
     - 196
     - 193

First release run
-----------------

``make -j3 signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a fresh checkout of commit
5e48b89, with the lock present. It rebuilt both levels and the change, and their final DEFs equal those
of the development build folder, on which the figures above were taken, by SHA-256:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - SHA-256
   * - mud_cluster
     - ``1ce52fb92c47ae88ea0d6b6bfcee072e92a6e2df353c6d9ec0421dce2a7052eb``
   * - mud_top (base)
     - ``ca0e5fe433512c0854ef4504f186c74edabe5660cd0f8e6f9c78126a760affaa``
   * - mud_top, the change
     - ``bd3634a3fc509ca20a8114cfebd2c34e2f31ad14be3397c355bf49c6df5081e0``

The verdicts:

* mud_cluster: SIGNOFF PASS, 29 passed, the record within 2% (setup +6.285 ps, hold +3.079 ps,
  120.16 mW; mutants 30 of 30 and 19 of 20).
* mud_top (base): SIGNOFF FAIL. Every other check passed (29, ``levels``, ``goals`` and ``record``
  among them, with setup +19.515 ps, hold +7.043 ps and 513.96 mW, as in the development run), but
  ``mutants`` stopped with an error::

     ERROR mutants      0 of 1 items passed, 1379 s
             error run: run test=radio,case=full41,repeat=2,verilator+quiet of mud_tb passed once and then did not

  The check runs each bench run twice without a mutant, under a CPU-time limit of 10 s a run. The
  radio run takes 8.6 s alone; its first run passed, and its repeat ended after 21 s of wall time with
  an empty log, while the run's own bench, coverage, gate-level, power and DRC checks ran beside it.
  Nothing else ran on the machine then.
* mud_top, the change: the same error, on the repeat of the ``mbist`` run (8.4 s alone), while the
  project's checks ran beside it. The 26 checks that had ended by then passed, ``frozen`` (8 of 8) and
  ``slack`` among them. The run was stopped before ``drc`` and ``goals`` ended, once the release had
  failed, to free the machine for the test command. The same layout passed its whole run in the
  development build folder.
* The project's checks, as far as they ran before the stop: flat timing of the base and of the
  change, the SLVT share, cell kinds, worst paths, the clock report, the consensus round trip (8
  cycles), the scan share and equivalence of all five netlists (both levels' synthesis and final
  netlists, and the change's final netlist against the patched synthesis) passed, and so did the 14
  netlist simulation runs that had ended. The per-instance IR had finished ``u_cluster0`` (its run
  ended with 0) and was stopped in ``u_cluster1``, so it gave no verdict.

Release 1.2 is therefore not signed off and not tagged. The bench, the RTL and the bench's runs are
those of the sign-off runs that passed, and the locked bench cannot be shortened, so the same whole run
may pass or fail on the load that it makes itself: of the seven whole runs of the top, the change and
the cluster in this release's work, five passed ``mutants`` and two failed it this way. The change's
sign-off now waits for the top's (``Makefile``). A test command run that started the mutation run beside
the flow alone, with nothing else, failed the same way on the radio run's repeat (the radio run took
10.1 and 10.7 s of CPU at the time, with the flow and four bench steps running). The item
``mutants:run`` therefore stands open in ``signoff/pending`` as a tool row at every level, with
``scripts/bench_repeat.py`` as its stand-in: every bench run of the top, repeated twice alone, gave
logs equal to the sign-off log (CPU 1.3 to 8.7 s a run).

The check's own parallel work is enough to push a run over its limit. The top's radio run, as the
release run of 5e48b89 built its bench, was run by hand with copies of itself beside it on the quiet
machine (15 cores), its CPU time read by ``/usr/bin/time``:

.. list-table::
   :header-rows: 1

   * - Copies at once
     - CPU time of each, s
     - Over 10 s
   * - 1
     - 8.43
     - 0 of 1
   * - 4 (twice)
     - 8.20 to 9.50
     - 0 of 8
   * - 6 (twice)
     - 8.19 to 9.63
     - 0 of 12
   * - 8
     - 8.97 to 10.88
     - 2 of 8
   * - 14
     - 9.86 to 13.82
     - 13 of 14

Sign-off runs ran at ``-j 8`` until then; ``SIGNOFF_JOBS`` is now 6 (``Makefile``), which keeps the
check's own load within what these runs passed, though with little margin, and does not bound what a
neighbouring job adds.

The change's setup and hold in each mode and corner, against the base, from the base's report of this
run and the change's whole run in the development build folder on the same final DEF (generated by
``scripts/compare_slack.py``):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Base (release run)
     - Change (development run)
     - Change's worst endpoint
   * - func SS, setup
     - +19.5 ps
     - +19.5 ps
     - ``s_axis_chn_tdata[37] to u_antenna_dist.chn_in_data[37]$_DFF_P_/D``
   * - func SS, hold
     - +20.2 ps
     - +20.2 ps
     - ``u_antenna_dist.chn_data[47]$_DFF_P_/QN to u_antenna_dist.chn_data[51]$_DFF_P_/SI``
   * - func TT, setup
     - +108.0 ps
     - +108.0 ps
     - ``s_axis_chn_tvalid to u_antenna_dist.chn_port_base[10]$_SDFFE_PP0P_/D``
   * - func TT, hold
     - +11.4 ps
     - +11.4 ps
     - ``u_antenna_dist.chn_data[47]$_DFF_P_/QN to u_antenna_dist.chn_data[51]$_DFF_P_/SI``
   * - func FF, setup
     - +149.1 ps
     - +149.0 ps
     - ``s_axis_chn_tvalid to u_antenna_dist.chn_port_base[8]$_SDFFE_PP0P_/D``
   * - func FF, hold
     - +7.0 ps
     - +7.0 ps
     - ``u_antenna_dist.chn_data[47]$_DFF_P_/QN to u_antenna_dist.chn_data[51]$_DFF_P_/SI``
   * - shift SS, setup
     - +94.3 ps
     - +54.5 ps
     - ``u_apb_bridge.hold_wdata[5]$_DFFE_PP_/QN to u_apb_regs.reg_rdata[5]$_DFFE_PP_/D``
   * - shift SS, hold
     - +20.2 ps
     - +20.2 ps
     - ``u_antenna_dist.chn_data[47]$_DFF_P_/QN to u_antenna_dist.chn_data[51]$_DFF_P_/SI``
   * - shift TT, setup
     - +262.7 ps
     - +257.8 ps
     - ``u_apb_bridge.hold_wdata[5]$_DFFE_PP_/QN to u_apb_regs.reg_rdata[27]$_DFFE_PP_/D``
   * - shift TT, hold
     - +11.4 ps
     - +11.4 ps
     - ``u_antenna_dist.chn_data[47]$_DFF_P_/QN to u_antenna_dist.chn_data[51]$_DFF_P_/SI``
   * - shift FF, setup
     - +352.3 ps
     - +351.3 ps
     - ``u_apb_bridge.hold_wdata[9]$_DFFE_PP_/QN to u_apb_regs.reg_rdata[27]$_DFFE_PP_/D``
   * - shift FF, hold
     - +7.0 ps
     - +7.0 ps
     - ``u_antenna_dist.chn_data[47]$_DFF_P_/QN to u_antenna_dist.chn_data[51]$_DFF_P_/SI``
   * - power at peak
     - 513.96 mW
     - 513.97 mW
     -

Second release run
------------------

``make -j3 signoff SIGNOFF_FLAGS=--release`` ran again from an empty build folder in a fresh checkout of
commit bd00df5, with the lock present and sign-off at six cores a run (``SIGNOFF_JOBS``). The layout of
both levels and the change took about ten minutes. The final DEFs equal those of the first release run
and of the development build folder by SHA-256 (cluster ``1ce52fb9...``, base top ``ca0e5fe4...``, change
``bd3634a3...``, as in the table above).

* mud_cluster: SIGNOFF PASS, 29 passed, with the release bars (70 minutes). Setup +6.285 ps, hold
  +3.079 ps, 120.16 mW; ``mutants`` caught 29 of 30 over all modules (1 other proved equivalent) and
  20 of 20 in control logic; the survivor is mutant 12, listed in *Verification*.
* mud_top (base): SIGNOFF PASS, 30 passed, ``levels``, ``goals`` and ``record`` among them, with the
  release bars (77 minutes). Setup +19.515 ps, hold +7.043 ps, 513.96 mW; ``mutants`` caught 29 of 30
  and 19 of 20 (survivors 21 and 90, listed in *Verification*). Nothing else ran on the machine then.
* mud_top, the change: SIGNOFF FAIL. 30 checks passed, ``frozen`` (8 of 8 items, 0 changes each),
  ``goals`` (cells added, removed, resized and moved all 0, die area, slot cycles), ``slack``, ``drc``
  and ``record`` among them (setup +19.546 ps, hold +7.043 ps, 513.97 mW). ``mutants`` stopped with an
  error, under the pending row ``mud_top-drained:mutants:run``::

     ERROR mutants      0 of 1 items passed, 2287 s
             error run: run test=radio,case=full41,repeat=2,verilator+quiet of mud_tb passed once and then did not

  The project's checks ran beside it, as the Makefile of that commit scheduled them. From the start
  of the change's run until its mutation check had ended, they were held to three of the 15 cores
  (``taskset`` on the checks' make and everything under it, set by hand from outside the run), so that
  at most nine processes ran at once; the repeat was still stopped.

After the whole ``make`` had ended, ``signoff run signoff/mud_top_drained.toml -j 6 --only mutants`` on
the same build folder, with nothing else running, passed in 17 minutes: 30 of 30 over all modules (1
other proved equivalent) and 19 of 20 in control logic, the survivor being mutant 106, listed in
*Verification*. Being a ``--only`` run, it is no sign-off.

With ``--release`` an open item fails the release, so release 1.2 is again not signed off and not
tagged. Since then the project's checks wait for the change's sign-off (``Makefile``), and the
per-instance IR runs two instances at a time to win back the time (``scripts/ir_instances.py``
``--parallel``); that schedule has not yet had a whole release run.

``scripts/compare_slack.py`` on this run's two reports of the top gives every figure of the table above
unchanged, to 0.1 ps and 0.01 mW, with both columns now from the release run.

``make handoff`` in that build folder wrote both hand-off folders (the top as changed). Their manifests
name the run's sign-off verdicts (cluster PASS, the change FAIL) and the commit "with local changes",
which are the IR maps that the run's per-instance IR writes into ``runs/``:

.. list-table::
   :header-rows: 1

   * - Manifest
     - SHA-256
   * - ``handoff/mud_cluster/MANIFEST.json``
     - ``7810df5f041c814027e244d25f78ec0b952c193b2fe3c7bcbc63a6dd4692313c``
   * - ``handoff/mud_top/MANIFEST.json``
     - ``1be65268b894dbb0d6bffc460d485ded97795a2cb9645397976101b239ebfd84``

The project's checks of this run: all passed (status 0), after the change's sign-off had ended. Flat timing of
the base and the change at SS and FF in func mode (ports +18.2 ps in the base and +18.3 ps with the change against the
mean over both levels, registers +11.1 ps setup and +5.8 ps hold in both, 0 failing endpoints), the SLVT share (25.8% cluster, 18.1%
top), cell kinds (0 cells of no known kind), worst paths, the clock report, the consensus round trip
(8 cycles), the scan share (99.433% of 109,178 flops in the base, 99.430% with the change), equivalence
of all five netlists (EQUIVALENT each) and the 14 netlist simulation runs (14 passed). The per-instance
IR gave its first verdict on the 1.2 layouts, each instance at its own activity (``make ir-instances``
in the run):

.. list-table::
   :header-rows: 1

   * - Instance
     - Own drop VDD, VSS
     - With the top's at its pins, at 1.25 x peak
     - Limit
   * - u_cluster0
     - 0.742%, 0.679%
     - VDD 2.75%, VSS 2.14%
     - 3%
   * - u_cluster1
     - 0.742%, 0.679%
     - VDD 2.73%, VSS 2.16%
     - 3%
   * - u_cluster2
     - 0.742%, 0.679%
     - VDD 2.36%, VSS 2.74%
     - 3%
   * - u_cluster3
     - 0.742%, 0.679%
     - VDD 2.33%, VSS 2.72%
     - 3%

The worst is 2.75% (u_cluster0, VDD; release 1.1: 2.71%). The maps ``runs/ir_u_cluster*.png`` and
``runs/ir_mud_top.png`` are the ones that this run wrote (generated by ``scripts/ir_instances.py``).
The whole ``make`` ended after 4 h 32 min with exit 2, on the change's status alone.

Third release run
-----------------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a fresh checkout of commit
0a2a1d3, with the lock present: sign-offs one after another at six cores a run, the project's checks to
follow the change's sign-off. The final DEFs equal those above by SHA-256 once more (cluster
``1ce52fb9...``, base top ``ca0e5fe4...``, change ``bd3634a3...``).

* mud_cluster: SIGNOFF PASS, 29 passed, with the release bars (67 minutes). Setup +6.285 ps, hold
  +3.079 ps, 120.16 mW; ``mutants`` caught 30 of 30 over all modules and 20 of 20 in control logic
  (1 other proved equivalent). The top's layout and the change's stage ran beside it for their first
  minutes, as ``make -j2`` schedules them.
* mud_top (base): SIGNOFF FAIL, with nothing but its own run on the machine. 29 checks passed,
  ``levels``, ``goals``, ``slack`` (setup +19.515 ps, hold +7.043 ps) and ``power`` (513.96 mW) among
  them; ``mutants`` stopped with the same error as before, on the repeat of the radio run::

     ERROR mutants      0 of 1 items passed, 1782 s
             error run: run test=radio,case=full41,repeat=2,verilator+quiet of mud_tb passed once and then did not

  The first radio run passed (log ended 03:08:35); the repeat started at 03:11:34 beside the run's own
  bench, gate-level, timing and DRC work and left an empty log.

The release had then failed, so the run was stopped in the change's sign-off, before its verdict, and
the project's checks did not run.

Afterwards ``signoff run signoff/mud_top.toml -j 4`` ran whole on that run's build folder (its own
``--out``, without ``--release``), with nothing else on the machine until its last 12 minutes, when
``make cell-trials`` started beside its DRC: SIGNOFF PASS, 30 passed, in 106 minutes (DRC the longest
check, 106 minutes at four cores). Every unmutated repeat passed, and ``mutants`` caught 30 of 30 and
20 of 20. Setup, hold and power equal the release run's. The top's and the change's sign-offs now run at
four cores (``SIGNOFF_JOBS_TOP`` in the ``Makefile``); one run is all the evidence for that setting, and
a release run at it takes about an hour longer.

The mutant figures of the same RTL and bench differ from run to run (29 or 30 of 30, 19 or 20 of 20 at
the top). A mutant counts as caught when a run hangs past the same CPU-time limit, and a proof still
open after about a minute leaves a survivor, so the load on the machine can move a mutant either way;
which mutants moved was not traced.

In the three release runs of 1.2 the mutation check stopped an unmutated repeat at six or eight cores a
run in two of three runs at the top and in both runs that reached the change's verdict, and passed at
the cluster each time.

Test command
------------

``.ci/run`` in a fresh clone of commit 555cf26 with an empty HOME and an empty build folder::

   test: mutants: PASS after 14.7 min
   test: bench_repeat: PASS after 1.5 min
   test: all steps ended after 21.2 min
   18 passed, 0 failed

Its mutation step caught 28 of 30 mutants over all modules and 19 of 20 in control logic that time.
The same command failed its mutation step at commit d7cccfa (on the runner, reason not kept in the
printed part) and in a trial at commit 9d352dd that ran the step beside the flow alone (the radio run's
repeat, as in the release run).

What did not run
----------------

No ``make signoff`` from an empty build folder has given SIGNOFF PASS for all three configurations on a
release 1.2 commit (see First, Second and Third release run): in each, the mutation check of the top or
the change stopped the repeat of an unmutated bench run at its 10 s CPU limit. So release 1.2 is not
tagged; the hand-off folders of the second run, with the change's sign-off verdict FAIL in the top's
manifest, were written only into that run's build folder, which has since been deleted; their manifest
digests are above. The schedule that runs the top and the change at four
cores, and the project's checks after the change, has had no whole release run; the third release run
was stopped before the project's checks. No placed-cell trial had a sign-off run. Sign-off refuses
``--record`` together with ``--release``, so the records in ``runs/signoff.csv`` come from the development build folder.
