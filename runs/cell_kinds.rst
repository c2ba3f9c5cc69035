Placed cells by kind
====================

Placement, the clock tree, routing and the ECO grow the cluster from 99,759 synthesized cells to
126,243 placed cells, and the top from 33,319 to 42,877. This record says which step adds them and
why. Placed cells are counted as sign-off counts them, without fill, decap, taps and macros.

The counts come from ``make cell-kinds``, which runs ``scripts/cell_kinds.py`` on every stage's DEF of
each level and on the synthesized netlist ``1_synth.v``. A cell is synthesized logic when its name is
in the netlist. Otherwise its kind follows from the names that the flow's steps give the cells they
add (``hold``, ``rebuffer`` and ``remap``, ``load_slew`` and ``max_length``, ``clkbuf_``, ``input``
and ``output``, ``<port>_buffer``) or from its master (taps, ties, fill and decap, macros). A cell of
no known kind is counted as ``others`` and listed. The script fails when a DEF, the netlist or a LEF
is missing, when a DEF line cannot be read, or when a section holds another number of statements
than it declares. It was seen to fail on a copy of the cluster's DEFs in which one COMPONENTS line
of ``4_cts.def`` was cut to ``- broken``::

   cell kinds: FAIL: bad_cluster/4_cts.def:1000: cannot read: - broken

and with ``5_route.def`` missing::

   cell kinds: FAIL: bad_cluster/5_route.def is missing

The layouts are the ones of *Last whole runs* (commit 350de58), read at commit 2c8a281. The cluster's
``6_final.def`` has the SHA-256 digest ``273e5106f38d...``, the one that the cluster's sign-off report
names, and the top's has ``24f0552dbb1f...``. No layout was rebuilt for this record.

Counts
------

``make cell-kinds`` writes each level's table to ``build/analysis/cell_kinds_<level>.txt``. Cluster:

.. code-block:: text

   kind                 synthesized  2_floorplan      3_place        4_cts      5_route      5_1_eco      6_final      um2 6_final
   synthesized logic          99757        99757        94344        79198        78783        78783        78783            15170
   setup repair                   0            0        20068        38518        39103        39103        39103             3884
   hold repair                    0            0            1         3324         5624         6069         6069              477
   limit repair                   0            0           84           80           68           69           69                6
   clock tree                     0            0            0         1257         1257         1257         1257              229
   port buffers                   0            0          455          455          384          384          384               30
   ties                           2            2          578          578          578          578          578               25
   others                         0            0            0            0            0            0            0                0
   taps and end caps              0         3862         3862         3862         3862         3862         3862              113
   fill and decap                 0            0            0            0        97211        97094        97094            11229
   macros and blocks             18           18           18           18           18           18           18            14747
   placed cells               99759        99759       115530       123410       125797       126243       126243
   their area, um2            15496        17314        18754        19628        19786        19821        19821
   growth                        +0           +0       +15771       +23651       +26038       +26484       +26484

Top:

.. code-block:: text

   kind                 synthesized  2_floorplan      3_place        4_cts      5_route      5_1_eco      6_final      um2 6_final
   synthesized logic          33317        33317        33007        32845        32845        32845        32845             5766
   setup repair                   0            0         4353         5061         5061         5061         5061              574
   hold repair                    0            0            0         1619         3177         3231         3231              265
   limit repair                   0            0          767          739          739          749          749               95
   clock tree                     0            0            0          320          320          320          320               69
   port buffers                   0            0          665          665          665          665          665               51
   ties                           2            2            6            6            6            6            6                0
   others                         0            0            0            0            0            0            0                0
   taps and end caps              0         5568         5568         5568         5568         5568         5568              162
   fill and decap                 0            0            0            0       104787       104790       104790            23436
   macros and blocks             11           11           11           11           11           11           11           213874
   placed cells               33319        33319        38798        41255        42813        42877        42877
   their area, um2             5021         5665         6176         6420         6817         6821         6821
   growth                        +0           +0        +5479        +7936        +9494        +9558        +9558

The port buffers fall by 71 at the cluster's routing stage because its repair put a ``rebuffer`` or
a hold buffer in place of the port buffer, as at ``chn_data[51]``, which now drives ``rebuffer1514``.
Every input port that switches still drives one buffer.

Setup repair replaces synthesized cells as well as adding its own, so its share of the growth is its
own cells less the synthesized cells that are gone:

.. list-table:: Growth from synthesis to the final layout
   :header-rows: 1

   * - Kind
     - Cluster
     - Top
   * - setup repair, net
     - +18,129 (68%)
     - +4,589 (48%)
   * - hold repair
     - +6,069 (23%)
     - +3,231 (34%)
   * - clock tree
     - +1,257
     - +320
   * - ties added by limit repair
     - +576
     - +4
   * - port buffers
     - +384
     - +665
   * - limit repair
     - +69
     - +749
   * - all
     - +26,484
     - +9,558

Setup repair is the bulk at both levels. In the cluster its rebuilt cones (30,725 ``remap`` cells and
8,377 ``rebuffer`` cells) take the place of 20,974 synthesized cells and are smaller, so the count grows
by 18,129 while the area grows by 1,742 um2 (3,884 um2 of its own less 2,142 um2 of synthesized
cells). The clock-tree stage does most of it: its setup pass starts at -24.6 ps and ends at +11.7 ps,
and the log reports::

   [INFO RSZ-9903] Rebuilt 24661 cones of logic; ...

That growth is one of count more than of area. Hold repair is the second kind, and its buffers do
no logic, so the rest of this record is about it.

Hold repair
-----------

Hold repair runs three times: after the clock tree, after global routing and in the ECO, each with
its margin (5, 5 and 3 ps). The cluster's log lines are:

.. code-block:: text

   4_cts    [INFO RSZ-0046] Found 1010 endpoints with hold violations.
                    0 |  ... | -35.027 | -11157.025 | chn_data_q\[51\]$_DFF_P_/D
   4_cts    [INFO RSZ-0032] Inserted 3281 hold buffers.
   5_route  [INFO RSZ-0046] Found 24 endpoints with hold violations.
                    0 |  ... |   2.222 |      0.000 | u_vector_unit.g_dual_collect\[1\].stored\[5\]$_DFF_P_/SI
   5_route  [INFO RSZ-0032] Inserted 2571 hold buffers.
   5_1_eco  [INFO RSZ-0032] Inserted 445 hold buffers.

The first pass costs setup, because the buffers push other cells aside:

.. code-block:: text

   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 11.741 to -6.657.

The second pass after global routing starts with no endpoint under zero (+2.2 ps in the cluster,
+0.011 ps at the top) and still adds 2,571 buffers in the cluster and 1,527 at the top, only to lift
every endpoint to the 5 ps margin.

The script follows each run of hold buffers (buffers that drive each other) forward to the pins it
pads and back, through buffers and inverters, to what drives it:

.. list-table:: Hold buffers of the final layouts by what they pad
   :header-rows: 1

   * - Path
     - Cluster
     - Top
   * - a flop's QN to the next flop's SI (scan-chain hop)
     - 4,264 (70%)
     - 578 (18%)
   * - input port to its port register's D
     - 899 (15%)
     - 1,573 (49%)
   * - cluster output (``cns_o_*``) to a top register
     -
     - 482 (15%)
   * - a register, port or gate to logic inputs
     - 606
     - 278
   * - SRAM inputs (``wd_in``, addresses, enables)
     - 179 (3%)
     - 105 (3%)
   * - other
     - 121
     - 215

The SRAM pins, and with them the macros' 10% derates and the clock tree's macro pins, take 3% at both
levels, so they are not the cause. The FF corner is where every padded endpoint is tightest in a
timing session on the final DEF and its extraction, as expected for hold, and it is no cause either.
The two causes are the scan-chain hops in the cluster and the input ports at the top.

Scan-chain hops
~~~~~~~~~~~~~~~

The chains are stitched by location after the first global placement, before the clock tree exists.
The tree then groups the flops under 1,053 leaf buffers in the cluster, and many hops go from a flop
under one branch to a flop under another. The script sorts every hop by how far up the tree the two
flops' clocks part:

.. list-table:: Scan hops of the final layouts and the share with a hold buffer
   :header-rows: 1

   * - Clocks part
     - Cluster hops
     - Padded
     - Top hops
     - Padded
   * - at the same leaf
     - 9,266
     - 0%
     - 3,610
     - 0%
   * - 1 level up
     - 4,200
     - 1.5%
     - 2,605
     - 0.5%
   * - 2 levels up
     - 2,188
     - 8.7%
     - 1,610
     - 4.3%
   * - 3 levels up
     - 4,197
     - 9.1%
     - 597
     - 8.9%
   * - 4 levels up
     - 3,289
     - 59.3%
     - 29
     - 55.2%
   * - 5 or more levels up
     - 1,783
     - 85.1%
     - 375
     - 73.6%

No hop between flops of one leaf needs a buffer. A hop whose clocks part four or more levels up
carries the skew of two branches and the 5% derate on the part of the tree that the two flops do not
share, which the direct QN to SI wire cannot cover. In the cluster those hops are 3,468 of the 4,100
padded hops. In the same timing session the padded SI pins end at +12.6 ps or more (median
+25.1 ps) at FF, against +7.7 ps or more (median +23.6 ps) for the SI pins without a buffer, so the
passes before extraction padded them beyond the 5 ps margin.

Input ports at the top
~~~~~~~~~~~~~~~~~~~~~~

``s_axis_smp_tdata`` alone takes 1,261 hold buffers at the top, in runs of up to seven, and
``s_axis_chn_tdata`` takes 410. Their minimum input delay is 0 ps against the register nearest the
mean clock arrival, and the port registers at the south end of the spine see their clock about
40 ps after that register. In the final timing session the padded port registers end at +27.9 ps or
more at FF (median +45.7 ps), so each of these runs holds two or more buffers that the final layout
does not need. For ``u_antenna_dist.smp_in_beat[178]``, the tree-stage layout with four buffers times
at +10.0 ps in a session on estimated wires, the pass after global routing adds two more, and the
final layout times at +46.3 ps. Why the routing stage saw this path under its margin was not
established. The routing session reads the constraints, and with them chooses that reference
register, before any wire is estimated, and the ECO script already notes that hold repair before
routing pads input paths against the reference register of its own session.

Fix
---

Both fixes belong in the flow and were not run; the savings are estimates.

#. Stitch the chains again after the clock tree is built and before its hold repair, in the order of
   the tree: leaf by leaf in a depth-first walk, by location within a leaf, with the chain lengths of
   the first stitching. Hops at one leaf need no buffer, so most of the cluster's 4,264 SI buffers
   and the top's 578 should go. The chain check of the floorplan check and the scan shift simulation
   follow the chains from the netlist and need no change.
#. Repair hold after global routing to the ECO's 3 ps margin instead of 5 ps. That pass found no
   violation at either level and added 2,571 and 1,527 buffers, and the ECO repairs hold again on
   extracted wires.

Independent of the cause, the kit's delay cells (``HB1xp67`` to ``HB4xp67``, with layout, LEF and
Liberty) would take the place of runs of two or three buffers: ``HB4xp67_ASAP7_75t_R`` delays 35 to
42 ps at FF at light load against 14 to 17 ps for ``BUFx2_ASAP7_75t_R``, at the area of one
``BUFx4``. The layout's don't-use pattern ``*xp*_ASAP7*`` bars them today.

The input-port runs at the top need the cause above first. A rerun of the top's routing stage that
prints the reference register of the input delays and its latency would settle it.

What was not run
----------------

No layout was rebuilt, so neither fix is measured. The slacks above come from a one-off timing
session in OpenROAD on the final DEF and SPEF of each level at FF and SS, with the project's
functional SDC and the cluster's FF and SS views at the top; it is not part of ``make``.
