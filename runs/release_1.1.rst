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
