Margarite-MUD power and IR drop
===============================

The detector draws about 512 mW at its peak workload at the SS corner (0.63 V,
100 C): about 120 mW in each of the four clusters and 33 mW in the top's own
logic and memories. Static IR drop is limited to 3% of the supply per rail at
1.25 times that power, shared between the top's grid and the grid of each
cluster. The grid itself is described in *Margarite-MUD power grid*.


Peak power
----------

Peak power is the mean over 30,000 ``clk_core`` cycles of full-rate
detection on full-scale random data, inside the sustained workload run of the
testbench (the window ``peak_start_ns`` to ``peak_end_ns`` in *Verification*).
Sign-off's power check computes it on the final layout with extracted wires
and the activity of that window, at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic, mW
     - Clock tree, mW
     - SRAMs, mW (estimate)
     - Peak, mW
     - 1.25 x peak, mW
   * - one cluster
     - 60.2
     - 10.8
     - 48.8
     - 119.7
     - 149.6
   * - 4 clusters
     - 240.6
     - 43.0
     - 195.1
     - 478.7
     - 598.4
   * - top's own
     - 12.9
     - 2.9
     - 17.0
     - 32.8
     - 41.1
   * - detector
     - 253.5
     - 45.9
     - 212.1
     - 511.6
     - 639.4

The columns are the groups of sign-off's power report:

* Logic is the internal, switching and leakage power of every standard cell
  outside the clock network, sequential and combinational together.
* Clock tree is the clock network's buffers, clock gates and wires.
* SRAMs is the requirements' full-access estimate for every macro at all
  times (45 mW a cluster, 16 mW at the top, as in *Margarite-MUD
  specification*, section Power and IR drop), plus the leakage and pin power
  that the macros' abstract Liberty views give (3.8 mW a cluster, 1.1 mW at
  the top).

The SRAM column is an estimate, because the memories have abstract,
typical-only views. Every figure rests on activity from a simulation without
cell delays, so glitch power is left out. The detector draws 0.84 A at peak
and 1.05 A at 1.25 times peak, about 20 mA per VDD bump on average at the
higher figure.

The figures come from the release run of release 1.1 (commit ac80882, *Runs*,
section *Release 1.1*): the cluster's whole sign-off run, with the activity of
``u_cluster0`` in the top-level testbench, and the top's whole run, which
counts each cluster at that run's 119.7 mW. The per-instance runs of ``make
ir-instances`` on the same layouts give 119.7 to 119.8 mW for each cluster with
its own activity. Release 1.0 drew 527.2 mW, of which the top's own logic and
clock tree took 27.5 mW against 15.8 mW now, since the top's banks are gated.

The tables in this document are printed by ``scripts/power_tables.py`` from
the sign-off reports. After a new run you can regenerate them, for example:

.. code-block:: shell

   python3 scripts/power_tables.py \
       --cluster build/signoff/mud_cluster/report.json --top build/signoff/mud_top/report.json \
       --drop mud_top=build/signoff/mud_top/report.json \
       --drop u_cluster0=build/signoff/mud_cluster/report.json \
       --drop u_cluster1=build/analysis/ir_u1/report.json \
       --drop u_cluster2=build/analysis/ir_u2/report.json \
       --drop u_cluster3=build/analysis/ir_u3/report.json

The script fails when a report or one of its figures is missing, when the
cluster's groups do not add up to its total, and when the top's run counted
neither none nor all four clusters.


Static drop budget
------------------

A cluster draws its current from the top's M7 straps at its M6 pins, so a
cell in a cluster sees the drop of the top's grid up to those pins plus the
drop of the cluster's own grid. The 3% per rail is therefore shared: 2.0% for
the top and 1.0% for a cluster. The top takes the larger share because its
grid carries the current of all four clusters and its own from the bumps to
the clusters' pins. Static drop scales with current, so sign-off holds each
level at its share divided by 1.25, at peak power and SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x peak
     - Limit at peak
   * - top
     - 2.0% (12.6 mV)
     - 1.6% (10.1 mV)
   * - cluster
     - 1.0% (6.3 mV)
     - 0.8% (5.0 mV)
   * - both
     - 3.0% (18.9 mV)
     - 2.4% (15.1 mV)

The split may move between the levels once both have final drops, as long as
the sum stays 3%.


Measured drop
-------------

Sign-off measures the static drop of each level with ideal supplies at the
level's feed points: the top at the bump points on M9, a cluster at its M6
supply pins. Sign-off of the cluster measures the instance whose activity the
cluster's design description names, and ``make ir-instances`` runs the power
and IR checks once for each of the four instances with its own activity. The
table gives each instance's worst node at peak, scaled by 1.25, against the
share of its level.

.. list-table::
   :header-rows: 1

   * - Instance
     - Rail
     - Peak, mV
     - 1.25 x peak, mV
     - Share, mV
     - Left, mV
     - Worst node
   * - ``mud_top``
     - VDD
     - 9.16 (1.454%)
     - 11.45
     - 12.60
     - 1.15
     - ``u_cluster0`` (136.08, 94.264)
   * - ``mud_top``
     - VSS
     - 9.51 (1.509%)
     - 11.89
     - 12.60
     - 0.71
     - ``u_cluster2`` (500.202, 93.88)
   * - ``u_cluster0``
     - VDD
     - 4.52 (0.717%)
     - 5.65
     - 6.30
     - 0.65
     - ``clkbuf_leaf_517_clk_core`` (249.642, 188.73)
   * - ``u_cluster0``
     - VSS
     - 3.65 (0.579%)
     - 4.56
     - 6.30
     - 1.74
     - ``clkbuf_leaf_519_clk_core`` (249.642, 187.92)
   * - ``u_cluster1``
     - VDD
     - 4.52 (0.717%)
     - 5.65
     - 6.30
     - 0.65
     - ``clkbuf_leaf_517_clk_core`` (249.642, 188.73)
   * - ``u_cluster1``
     - VSS
     - 3.65 (0.579%)
     - 4.56
     - 6.30
     - 1.74
     - ``clkbuf_leaf_519_clk_core`` (249.642, 187.92)
   * - ``u_cluster2``
     - VDD
     - 4.52 (0.717%)
     - 5.65
     - 6.30
     - 0.65
     - ``clkbuf_leaf_517_clk_core`` (249.642, 188.73)
   * - ``u_cluster2``
     - VSS
     - 3.65 (0.579%)
     - 4.56
     - 6.30
     - 1.74
     - ``clkbuf_leaf_519_clk_core`` (249.642, 187.92)
   * - ``u_cluster3``
     - VDD
     - 4.52 (0.717%)
     - 5.65
     - 6.30
     - 0.65
     - ``clkbuf_leaf_517_clk_core`` (249.642, 188.73)
   * - ``u_cluster3``
     - VSS
     - 3.65 (0.579%)
     - 4.56
     - 6.30
     - 1.74
     - ``clkbuf_leaf_519_clk_core`` (249.642, 187.92)
   * - both levels, worst of each
     - VDD
     - 13.68 (2.171%)
     - 17.10
     - 18.90
     - 1.80
     - sum
   * - both levels, worst of each
     - VSS
     - 13.16 (2.089%)
     - 16.45
     - 18.90
     - 2.45
     - sum

Cluster nodes are in the cluster's own coordinates, and the top's in the
die's. The last rows add the worst node of the top to the worst instance of a
cluster. The two need not coincide (the top's worst lies near the middle of a
cluster, a cluster's worst beside its register files in the north-east
corner), so the sum is an upper bound. Every instance and both rails are
within their shares.

The top's figures come from its whole sign-off run in the release run of 1.1, and
the four instances' from ``make ir-instances`` on the same layouts (commit
ac80882, in the build folder whose final DEFs equal the release run's). All
four instances give the same worst drop, 4.52 mV on VDD and 3.65 mV on VSS, at
the same clock-tree buffers in the north-east corner. The clock network switches the same way in
every instance and is the largest load there, so the instances' different data
activity moves their total power by 0.1 mW and their worst node by less than
0.01 mV.

``make ir-instances`` also adds the top grid's drop at each instance's own
supply point to the instance's drop, scales the sum by 1.25 and holds it to the
3% per rail. The worst is ``u_cluster0`` on VDD, 17.1 mV or 2.71% (9.16 mV of
the top's and 4.52 mV of its own at peak), and ``u_cluster2`` on VSS, 16.5 mV
or 2.61%. The maps of the four instances at 1.25 times peak, against the
cluster's share, are ``runs/ir_u_cluster0.png`` to ``runs/ir_u_cluster3.png``,
and the top's map against its share is ``runs/ir_mud_top.png``.


Place in the Vmin guardband
---------------------------

Every timing check of both levels uses the SS libraries at 0.63 V and assumes
that each cell sees that voltage. A cell in fact sees the voltage at the bumps
less the drop of the top's grid and of its cluster's grid. The static limit
therefore fixes how much of the part's voltage margin the die itself may use:
at most 18.9 mV at 1.25 times peak power, of which the measured worst stack
takes 17.3 mV.

A part's Vmin is the lowest supply at its pins at which it still works.
*Shmoo, Characterization and Guardbands*, section Test Limits and
Guardbands, sets the production test limit a guardband inside the specified
Vmin, so that measurement error lets almost no failing part pass. For the
example part of that chapter the guardband is three times a 5 mV
repeatability, 15 mV. The same section notes that the difference between the
tester's supply and the board's, the test and use temperatures, and ageing
(20 to 30 mV of Vmin over life) must also be covered, in the guardband or in a
margin beside it. Section Site-to-Site and Tester-to-Tester Correlation shows
how resistance in the supply path appears as a shift of measured Vmin: 10 mOhm
more at 3 A reads as 30 mV.

The on-die static drop is such a path term, but it lies inside the part. The
tester and the board see the same drop for the same current, so it is neither
a measurement error nor a correlation term. It belongs to the margin between
the Vmin that the chip specifies at its pins and the 0.63 V at which the cells
are signed off. Two consequences follow for the test program:

* A Vmin search with patterns that draw less current than the peak workload
  sees less drop than the application will. The difference, up to the full
  on-die share, must be added to the guardband as part of the tester-to-board
  supply difference that the reference names.
* Scan shift at 200 MHz and at-speed capture draw currents that have not been
  analysed (see below). If they exceed the functional peak, their drop can
  exceed the share during test, and a part can fail a test that it would pass
  in use.

*Test Engineering Lab*, section The Model at a Glance (guardband as the
overlap of two normal distributions), models the whole Vmin margin of its
example part as about 52 mV on average with a spread of 13.5 mV. Against a
margin of that size the on-die share is large, which is why it is held as a
limit of its own for each level and each instance.

The drop across the package, the board and the chip's supply network, the
regulator's tolerance, the test guardband and ageing are outside the block
and are the chip's to budget, beside the 18.9 mV.


Not analysed
------------

* Dynamic drop and the decoupling that the decap fill gives.
* Electromigration of the straps and vias.
* Power and drop in scan shift and capture.
* Power at the TT and FF corners, where leakage is higher.
