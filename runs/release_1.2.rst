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
the spare groups changed. No attempt to lower it was made, and the miss stands in ``signoff/pending``.

The change
----------

The patch ``eco/drained/metal.tcl`` names 13 taps of the base, 27 spare cells in five groups and
three joined pins (``reg_irq`` and ``reg_rdata[5]`` D inputs, and ``status[4]`` SI). The stage
``flow/eco/metal.tcl`` makes the connections, frees the wires of the 52 touched nets, and routes them
again by incremental global routing and detailed routing. No cell is added, moved, removed or
resized.

The taps were found on the final netlist of the base, not on its synthesis. The first patch tapped the
idle condition at the synthesized ``AND5`` gate ``_32171_``, which setup repair had rebuilt in the
clock tree stage. ``eco/drained/find_taps.py`` simulates the base's final netlist and the patched
synthesis together on 65,536 register values and lists each base net whose values equal the idle
condition, the two word decodes or the clearing-write enable. A base layout rebuilt with another
cluster changed the tap's name again, which shows that the patch belongs to one base.

The second patch placed the gates by type and ran back and forth between groups 40 um apart. The
enable's path from ``reg_access`` passed five such hops and the change timed at -42.7 ps, and with the
interrupt's last gates 33 um from ``reg_irq`` at -56.8 ps. The patch now keeps each register with its
own logic in the group nearest its inputs, and only the last one or two gates of the late
``reg_irq`` and ``reg_rdata[5]`` inputs beside those registers. On the flow's extraction the change
then timed at +22.5 ps setup and +7.0 ps hold, against +22.4 and +7.0 ps for the base.

Equivalence against the patched RTL, as the base's proofs are made, gave no answer (exit 2): the
spare flops, under spare names and holding complements, left the reference's registers unpaired. The
change's final netlist is compared with the synthesis of the patched RTL instead, and that proof
passes (``make equiv-drained-final``, EQUIVALENT, exit 0). A copy of the change's DEF with one spare
cell moved by a site was seen to fail ``scripts/eco_diff.py`` (``moved 1``, FAIL).
