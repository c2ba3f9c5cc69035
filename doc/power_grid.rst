Margarite-MUD power grid
========================

The detector has one supply pair, VDD and VSS, fed from a 50 um bump array
that covers the die. The bumps land on a mesh of wide M8 and M9 straps that
carries power alone. Narrow M7 straps run north to south over the whole die,
below the mesh, and feed both the spine's own grid and the supply pins of the
four clusters, which are the clusters' M6 straps. Inside a cluster the grid
runs from M6 through M5 to the M1 and M2 rails of the cell rows, and over each
memory to the macro's M4 supply straps.

The grids are built by ``flow/mud_cluster/pdn.tcl`` and ``flow/mud_top/pdn.tcl``,
and the bump list is written by the top's grid script. Every figure in this
document was read back from the final DEF of each level by
``scripts/grid_report.py``, on the layouts that the last whole runs judged
(*Runs*, section *Last whole runs*, commit 350de58; cluster DEF ``273e5106``,
top DEF ``24f0552d``), and agrees with the scripts. The report gives the same
lines, apart from the file names, on the signed-off layouts of commit a67ab82
(*Runs*, section *Closure*; cluster DEF ``040a3b69``, top DEF ``d07af5f9``).


Bumps and feed points
---------------------

The bumps form a 13 x 8 array on a 50 um pitch, centred on the die, with the
first column at x = 18.141 um and the first row at y = 25.880 um. Each pad is
16 x 16 um. The south-west bump is VDD, and the rails alternate in both
directions, so the nearest bumps of one rail are 70.7 um apart and each bump
feeds about 2 x 50 x 50 = 5,000 um2. Every bump is a feed point.

No bump may lie inside the 80 x 60 um PLL keep-out, which is centred on the
north edge (x = 278.141 to 358.141 um, y = 341.760 to 401.760 um). The keep-out
removes one site, the middle column of the north row, which would have been
VSS. The die therefore carries 103 bumps: 52 VDD and 51 VSS.

.. figure:: power_grid_bumps.png
   :width: 100%

   Bump map of the top level, drawn by ``scripts/grid_report.py`` from the
   final DEF and the bump list. Red pads are VDD, green pads VSS. The blue
   outlines are the four clusters and the orange box is the PLL keep-out.

For static IR analysis each bump feeds the M9 straps of its own rail that pass
under its pad, at three points along each strap (the pad's centre and 4 um
either side). A pad covers two or three straps of its rail, depending on where
it falls on the 6.2 um mesh, which gives 384 VDD and 411 VSS points in
``signoff/mud_top.sources.toml``. ``scripts/bump_sources.tcl`` writes that file
from the floorplan and fails when a bump is off the array, breaks the
alternation, lies in the keep-out or has no strap of its rail under it.

.. list-table:: Bumps and feed points over each cluster instance
   :header-rows: 1

   * - Region
     - VDD bumps
     - VSS bumps
     - VDD points
     - VSS points
   * - ``u_cluster0`` (south-west)
     - 12
     - 12
     - 90
     - 90
   * - ``u_cluster1`` (north-west)
     - 12
     - 12
     - 90
     - 90
   * - ``u_cluster2`` (south-east)
     - 12
     - 12
     - 90
     - 90
   * - ``u_cluster3`` (north-east)
     - 12
     - 12
     - 90
     - 90
   * - spine and channels
     - 4
     - 3
     - 24
     - 51

A point counts for the region that contains it. The spine holds the middle
column of bumps, and its VSS points include those of bumps in the columns
beside the spine whose pads reach over the clusters' edges.


Top grid
--------

The top's core is the whole die, so its offsets count from the die's lower or
left edge. Each offset is the centre line of the first strap, which is VSS on
every layer from M5 up. The other rail follows at the step given, and the
pitch is that of one rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Pitch, um
     - First strap, um
     - Other rail after it, um
     - Straps a rail
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - VDD at 0.270
     - 0.270
     - 633 VDD, 632 VSS, on the rows
   * - M5
     - vertical
     - 0.120
     - 1.8
     - VSS at 1.000
     - 0.192
     - 353, spine and channels
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - VSS at 2.080
     - 0.384
     - 74
   * - M7
     - vertical
     - 0.544
     - 2.7
     - VSS at 2.000
     - 1.088
     - 235, whole die
   * - M8
     - horizontal
     - 2.0
     - 6.2
     - VSS at 2.000
     - 3.100
     - 65 VSS, 64 VDD
   * - M9
     - vertical
     - 2.0
     - 6.2
     - VSS at 2.000
     - 3.100
     - 103 VSS, 102 VDD

M1 and M2 follow the cell rows of the spine and of the mid-height channels.
M5 and M6 cover the spine and the channels. An M6 strap that meets a cluster's
side ends 0.2 um short of it, clear of the cluster's M6 obstruction. Over each of the seven top SRAMs a macro grid adds M5 straps
at the same width and pitch, counted from the macro's own edge (45 a rail in
all), and connects them to the macro's M4 supply straps. The M6 tracks of the
top are those of the clusters (2.080 + k x 5.4 um), because the north clusters
sit at y = 210.576 um, which is 39 x 5.4 um. 2.0 um is the widest strap that
the technology allows on M8 and M9, and the 6.2 um pitch leaves 1.1 um between
the rails, above the 1.0 um spacing rule for wide metal. Both rails pass under
every bump pad.


Cluster grid
------------

The cluster's core lies 1.08 um inside its outline (272.16 x 191.16 um), and
its script gives the offsets from the core edge. The table gives them from the
outline's lower or left edge, as a block placement sees them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, um
     - Pitch, um
     - First strap, um
     - Other rail after it, um
     - Straps a rail
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - VSS at 1.080
     - 0.270
     - 351 VSS, 350 VDD, core width
   * - M5
     - vertical
     - 0.120
     - 1.8
     - VSS at 2.080
     - 0.192
     - 150 on the core pitch
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - VSS at 2.080
     - 0.384
     - 35, outline edge to edge

The M5 straps of the core grid are cut where a memory stands, and a macro grid
over each of the 18 memories adds straps at the same width and pitch, counted
from the macro's own edge (104 VDD and 105 VSS in all). The M5 pitch of 1.8 um
is denser than the IR trial asked for, because the register files' clock
buffers draw their current through the few via stacks beside each memory
(*Runs*, section *First full pass*). The M6 straps run the full width of the
outline and are the cluster's supply pins. M3 and M4 carry no supply straps.
The rails reach M5 through via stacks.


Where the levels meet
---------------------

The top's M7 straps cross every cluster, and wherever an M7 strap crosses a
cluster's M6 strap of the same rail, a via array joins them. The east clusters
are mirrored about the vertical axis, which keeps their M6 straps at the same
heights. The rails' strap counts differ by one because of where each
cluster's sides fall on the 2.7 um M7 pitch.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - M7 straps over it (VDD, VSS)
     - M6 to M7 via arrays (VDD, VSS)
   * - ``u_cluster0``
     - R0
     - 100, 101
     - 3,500, 3,535
   * - ``u_cluster1``
     - R0
     - 100, 101
     - 3,500, 3,535
   * - ``u_cluster2``
     - MY
     - 101, 100
     - 3,535, 3,500
   * - ``u_cluster3``
     - MY
     - 101, 100
     - 3,535, 3,500

Each count is 35 M6 straps times the M7 straps of that rail, so no crossing is
left without a via.


Vias
----

The cut pitch is the cut size plus the cut spacing. The top sets it on the
vias above M6 (``-cut_pitch``), because the default arrays there break the cut
spacing rules.

.. list-table::
   :header-rows: 1

   * - Layers
     - Level
     - Cut, nm
     - Cut pitch, nm
     - Array
     - Placed (VDD, VSS)
   * - M1 to M2
     - both
     - 18 x 18
     - 36
     - one row along each rail overlap
     - cluster 434, 439; top 906, 904
   * - M2 to M3
     - both
     - 18 x 18
     - 36
     - 1 x 3
     - cluster 32,096, 32,150; top 31,591, 31,842
   * - M3 to M4
     - both
     - 18 x 24
     - 52
     - 1 x 2
     - as M2 to M3
   * - M4 to M5
     - both
     - 24 x 24
     - 58
     - 1 x 2
     - cluster 41,137, 41,323; top 35,659, 35,910
   * - M5 to M6
     - both
     - 24 x 288
     - 58
     - 1 x 2
     - cluster 4,982, 4,998; top 4,339, 4,001, and 27 VSS vias with
       24 x 32 nm cuts
   * - M6 to M7
     - top
     - 32 x 32
     - 78
     - 4 x 7, and 4 x 3 to 4 x 5 where a VSS strap lies across a cluster's
       side
     - 17,060, 16,859
   * - M7 to M8
     - top
     - 32 x 32
     - 114
     - 18 x 5
     - 14,741, 14,975
   * - M8 to M9
     - top
     - 40 x 40
     - 114
     - 17 x 18
     - 6,390, 6,565

The M4 to M5 count is larger than the M2 to M3 count because the macro grids
join M5 to the memories' M4 straps directly.


Checking the grid
-----------------

You can print these figures for any final DEF:

.. code-block:: shell

   python3 scripts/grid_report.py build/mud_cluster/6_final.def
   python3 scripts/grid_report.py build/mud_top/6_final.def \
       --block-lef build/mud_cluster/views/mud_cluster.lef \
       --bumps build/mud_top/bumps.txt --sources signoff/mud_top.sources.toml \
       --picture doc/power_grid_bumps.png

The report gives, for each layer and rail, the direction, width, pitch, first
strap and number of straps on that pitch (with those of the macro grids
counted apart), then every via definition with its cut size, cut pitch, array
and placements, and for the top the straps and vias over each cluster and the
bumps and feed points over each region. It fails on special wiring that it
cannot read, on a via without a definition, on neighbouring bumps of one rail
and on an empty bump site outside the keep-out. The last command also redraws
the bump map above.

The hand-off folder of each level (``make handoff``) holds the grid as a DEF of
its own, ``LEVEL_grid.def``, with the supply pins, the via definitions and the
special nets of the final DEF and nothing else.

Static IR drop on this grid is covered in *Margarite-MUD power and IR drop*.
