Release 1.1
===========

Release 1.1 keeps the function, the interface, the lane count, the outline, the partition and macro
placement, the pin edges and the locked limits of release 1.0. It adds clock gates at the top, orders
the scan chains again once the clock tree is built, balances the top's registers against the
clusters' registers, takes the rows out of the two 10.5 um top channels, adds a cluster-level bench
with monitors of the MBIST handshake and the bundle schedule, and runs the test command's steps side
by side. The layouts below were built one stage at a time at 8 threads in one build folder; each
figure names the layout it comes from.

Scan chains restitched by clock leaf
------------------------------------

The chains were stitched by location after global placement, before the clock tree existed, so
about 1,900 shift hops in a cluster ran between leaves that part high in the tree, and hold repair
padded 3,935 scan-in pins. ``flow/scan/restitch.tcl`` now runs in the clock-tree stage, after the
tree is built and before timing repair. It reads each chain from its ports, keeps the chain's flops,
and orders them again. Two orders were tried on the cluster, judged by ``make cell-kinds`` on the
layouts:

.. list-table::
   :header-rows: 1

   * - Order
     - Hops parting 4 or more levels up (clock-tree stage)
     - Scan-in pads after routing
   * - release 1.0, by location
     - not counted by this script then
     - 3,935
   * - leaves by mean arrival in 4 ps steps, by location inside a step
     - 599
     - 440
   * - depth first through the tree, later subtree first
     - 62
     - 48 (release layout)

The first order ranked leaves by their arrival at the clock-tree stage. The arrivals moved by several
ps after routing, and hops between leaves far apart in the tree were padded at 51% to 63%. The
depth-first order keeps most hops between neighbouring leaves, whose clocks part one level up, and
these were padded at 0.6%.

The first layout with the restitch failed sign-off's power check. Its workload on the final cluster
netlist gave wrong symbols::

   error run: the workload test=workload,case=full41,verilator+quiet fails on the final netlist:
   BENCH FAIL workload: sym beat 0 (file beat 0) expected symbol 0 ... x0 (260,140)/(252,138)

The restitch had moved a chain's end by reconnecting the input of the first buffer after the old
last flop, and that buffer, which setup repair had put there, also drove functional loads. The
script now keeps the input of every buffer with other loads and moves only the output's own buffers.
Both final netlists of the fixed layout were then proved equal to the RTL (``make
equiv-cluster-final equiv-top-final``: EQUIVALENT, exit 0). The timing figures of the three port
attempts below were taken on layouts with the faulty restitch, whose wiring differs from the release
layout at the ends of chains only, and the release layout's own figures are given beside them.

Cluster port margins
--------------------

The cluster's input ports closed at +0.1 ps setup at SS in release 1.0. Sign-off's reports show the
cause: the port registers' clock arrives early at SS and about at the mean or late at FF, so the hold
pads that FF needs cost setup at SS, and the 5% derates on an insertion delay of about 310 ps take
some 30 ps at each corner. Each attempt was judged by sign-off's ``slack`` check (``--only slack``)
on the cluster's final layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup, func SS
     - Worst hold, func FF
     - Placed cells
     - Kept
   * - release 1.0
     - +0.1 ps (``cns_i_data[13]``)
     - +2.7 ps (``smp_data[72]``)
     - 128,123
     -
   * - hold pads from the kit's LVT delay cells, first restitch order
     - -2.1 ps (``chn_data[86]``, 12 endpoints)
     - +4.9 ps
     - 118,880
     - no
   * - depth-first restitch, pads as in release 1.0
     - +2.8 ps
     - +3.5 ps
     - 126,689
     - yes
   * - the same with a 15 ps setup margin in the routed ECO
     - +2.3 ps
     - +3.7 ps
     - not counted
     - no
   * - release layout (depth-first restitch with the fix, pads as in 1.0)
     - +1.0 ps (``chn_valid``)
     - +2.7 ps
     - 124,053
     -

The delay cells' pads came out slower at SS for their delay at FF than the buffers', so the setup
wall moved the wrong way. The higher ECO margin only shifted padding from setup to hold. No delay was
added to the port registers' branch, which would make FF hold worse (finding H1). The goal of +10 ps
at every endpoint is not met at the cluster and stands in ``signoff/pending``. Building the port
registers' branch with the cell share of the average sink, so that it tracks the mean at both
corners, is the next step and was not made.

Top balance against the clusters
--------------------------------

The flat view of release 1.0 put the clusters' registers some 18 ps after the top's, so the
channel-stream inputs missed their budget by 5.7 ps against the mean over both levels. The balance
step (``flow/mud_top/balance.tcl``) compares the mean clock arrival of the top's registers with the
clusters' (each cluster's pin arrival plus the mean insertion that its views now write) and gives the
earlier side one buffer. Run at the clock-tree stage it went the wrong way: the placement estimates put
the top's tree some 40 ps late and the way to the clusters some 20 ps late, so it delayed the
clusters, and flat timing then failed the channel-stream inputs by 16.2 ps against the mean over both
levels. It now runs in the routed ECO on extracted wires, where it matched the flat view within a
few ps. On the release layout it found the top's registers 29.8 ps early (524.0 against 553.8 ps)
and added one buffer to the top's branch; the top ECO's setup margin of 15 ps then lifted the port
paths. ``make flat-timing`` on the release layout passes in both modes at SS and FF: port setup at
func SS +18.5 ps against the mean over both levels and +19.3 ps against the top's own, register paths
+9.8 ps setup and +5.4 ps hold.

Top channels
------------

The floorplan deletes the row segments in the 10.5 um lane between the output buffer's east memories
and the east clusters, so that lane only routes. ``make check`` fails a channel with rows under
14 um and a row segment without a tap cell; on the floorplan of release 1.0 it failed with ``FAIL:
channels with rows at least 14 um wide (2 narrower ...)``, and on the new one it passes. Placed setup
at the top fell from +56.1 to +26.0 ps with that change alone, since about 1,600 cells moved out of
the lane.

Release run
-----------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a fresh checkout of
commit ac80882 (tag v1.1) and took 97.5 minutes. ``SIGNOFF_CHECKS`` named every project check but the
per-instance IR (``flat-timing slvt-share clock-report consensus-latency cell-kinds worst-paths
netlist-sims equiv``), and all passed. The final DEFs equal those of the build folder in which the
layouts were developed (cluster ``71f3ccbb7fd12da8``, top ``50575023fcbb76fc``), so ``make
ir-instances`` ran there, beside the release run, on the same layouts, and passed. The record figures
in ``runs/signoff.csv`` came from that build folder: a whole ``--record`` run of the cluster
(SIGNOFF PASS, 28 checks) and ``--record --only`` runs of the top, with ``levels`` for the clusters'
power.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mud_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The cluster's mutant draw in the release run scores the design's own bench alone, as sign-off does at
a release: 93.3% of 30 and 85% of 20 in control logic, with 104 and 106 among the survivors. In the
cluster's whole run with the cluster-level bench they are caught (survivors 12, 20 and 109).

Test command
------------

``.ci/run`` in a fresh clone of ac80882 with an empty HOME: 13 passed, 0 failed in 17.3 minutes
(flow 11.3, lanes bench 10.6, mutants 14.8 minutes, side by side). The machine also ran the release
run's project checks and the per-instance IR at the time.

Before and after
----------------

Release 1.0 figures come from its release run (commit 440b92b) and ``make cell-kinds`` on its
layouts; release 1.1 figures from the release run of ac80882 and, for the per-instance drop, ``make
ir-instances`` on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Goal
   * - top's logic and clock tree at peak
     - 21.5 + 6.0 = 27.5 mW
     - 12.9 + 2.9 = 15.8 mW
     - at most 23.4 mW
   * - top's SRAMs (estimate)
     - 17.1 mW
     - 17.0 mW
     -
   * - cluster: logic, clock tree, SRAMs
     - 61.1, 10.8, 48.8 mW (120.7)
     - 60.2, 10.8, 48.8 mW (119.7)
     -
   * - detector at peak
     - 527.2 mW
     - 511.6 mW
     - below 527.2 mW
   * - top flip-flops behind clock gates
     - none
     - 6,747 of 8,842 (76%), 96 gates
     -
   * - placed cells, cluster
     - 128,123 (setup repair 53,400, hold 5,710)
     - 124,053 (setup repair 40,558, hold 2,477)
     - at most 125,000
   * - placed cells, top
     - 42,223 (setup repair 5,206, hold 2,867)
     - 37,439 (setup repair 7,929, hold 2,440)
     - at most 41,800
   * - hold pads on scan-in pins, cluster and top
     - 3,954 and 475
     - 48 and 21
     - at most 400 and 50
   * - hold pads on input-port paths, cluster and top
     - 1,264 and 1,644
     - 1,462 and 1,434
     -
   * - setup, cluster, SS func and shift
     - +0.1 and +3,725 ps
     - +1.0 and +3,580 ps
     - at least +10 ps (missed)
   * - setup, top, SS func and shift
     - +12.5 and +104.6 ps
     - +19.0 and +103.0 ps
     - at least +10 ps
   * - hold, cluster, FF and SS (both modes)
     - +2.7 and +18.4 ps
     - +2.7 and +20.0 ps
     - at least 0
   * - hold, top, FF and SS (both modes)
     - +6.5 and +15.6 ps
     - +5.4 and +17.9 ps
     - at least 0
   * - flat timing, port paths at func SS against the mean over both levels
     - -5.7 ps (not judged then)
     - +18.5 ps
     - at least 0
   * - flat timing between registers, setup SS and hold FF
     - +25.3 and +6.5 ps
     - +9.8 and +5.4 ps
     - at least 0
   * - SLVT share, cluster and top
     - 24.6% and 15.4%
     - 26.7% and 18.8%
     - at most 28%
   * - clk_core insertion at SS, cluster (min to max, skew)
     - 243.0 to 278.8 ps, 35.8
     - 287.4 to 327.3 ps, 40.0
     -
   * - clk_core insertion at SS, top (min to max, skew)
     - 404.5 to 432.7 ps, 28.2
     - 485.7 to 546.8 ps, 61.1
     -
   * - consensus round trip
     - 8 cycles
     - 8 cycles
     - at most 10
   * - worst drop per instance at 1.25 x peak, VDD and VSS
     - u_cluster0 2.75%, u_cluster2 2.64%
     - u_cluster0 2.71%, u_cluster2 2.61%
     - at most 3%
   * - die area
     - 255,633 um2
     - 255,633 um2
     - at most 256,000 um2

The setup repair at the clock-tree stage varies with the chain order: the same placement gave 21,681
setup-repair cells with the first restitch order and 40,366 with the depth-first one. The top's tree
is longer and its skew larger than in release 1.0, because the gated banks hang one gate deeper and the
balance adds a buffer level to the top's branches; ``clocks`` passes at both levels.

Hand-off
--------

``make handoff`` in the release checkout wrote ``build/handoff/mud_cluster`` and
``build/handoff/mud_top``. Each manifest names commit ac80882, the release run's report with verdict
PASS, and a GDS digest equal to the one that sign-off judged. The GDS digests (first 16 hex digits):
cluster ``40e9882e4eadc98a``, top ``9fa0dbc8b1d153fa``; netlists ``4d4e1e094544ed2a`` and
``984e97a8d3fd70c5``.
