First full pass
===============

Both levels now go from synthesis through an ECO stage to a final database, a netlist and a GDS that
KLayout merges from the kit's cell layouts (``make final``), and the hand-off views come from ``make
views``. The sign-off command ran whole on each level, in both modes and at every corner. This record
gives the runs that decided something, in the order they ran. Times are wall-clock on the build machine.

Cluster, first whole run
------------------------

Commit fd4c8ca, before the matched-filter shift change and the layout fixes below, at ``-j 3`` (70
minutes; two earlier attempts at ``-j 8`` and ``-j 6`` were killed by the machine running out of memory
while other jobs ran). The verdict was FAIL:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] ...: test_mode
   FAIL  electrical   fail slew/func/SS: 57 pins over; worst u_vector_unit.gamma_1[7]$_DFF_P_/SE 0.3461 ns (at most 0.32)
                      fail port_buffers: 17 ports meet logic with no buffer or pad between: bist_abort, ...
   OPEN  slack        fail setup/func/SS: -0.003523 ns ... 6 of 50787 endpoints miss
                      fail hold/shift/SS: -0.048803 ns (at least 0), scan_in[6] to cns_i_data_q[47]$_DFF_P_/SI
   FAIL  coverage     fail branches: 86.735 % (at least 90), 425 of 490 covered
   ERROR power        error run: power.workload is plusargs, or one of the bench's runs
   OPEN  ir           fail drop/VDD: 0.83381 % (at most 0.8), 5.25 mV at clkbuf_leaf_211_clk_core (249.642, 188.19)
   FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught

DRC, LVS, routing, equivalence, the RTL proof, crossings, clocks and gate simulation passed. The causes
and fixes:

* ``test_mode`` is a port of the interface that no logic reads, because reset and clock-gate control use
  ``scan_en`` alone. It is listed under ``[[allow]]`` with that reason.
* The scan-enable tree was too weak and 17 ports had no buffer. Placement now buffers every port,
  ``scan_en`` and ``test_mode`` get their first buffer by ``insert_buffer``, and their trees are
  repaired with the case analysis lifted.
* The shift-mode hold misses were at the first flop of each chain. The functional SDC declared a full
  false path from ``scan_in``, which hid these paths from hold repair, so it now excludes setup only.
* Setup at the input ports: the port registers sat up to 95 um from their pins. Placement now moves each
  port register and its buffers to its pin. An ECO stage repairs the last setup, hold and limit misses on
  the routed database.
* The power check names the workload run exactly as the bench lists it.
* The cluster's design description listed only the workload run, so coverage and mutants saw one run.
  It now lists every bench run, and new runs cover specified behaviour that was not exercised.
* IR drop: four BUFx12 leaf buffers of the register files' clock pins sat at a row end beside a memory
  and drew their current through the few M2 to M5 via stacks there. The sign-off solver, rerun on the same
  netlist and power with M5 straps at 1.8 um in place of 2.7 um, read 0.716%, so the cluster's M5 pitch
  is now 1.8 um.

Cluster, second whole run
-------------------------

Commit bd3253e, with the new matched-filter shift (99,759 cells) and the fixes above, at ``-j 6`` (48
minutes). 25 checks passed, among them slack (setup +4.4 ps, hold +3.4 ps, every mode and corner), IR
drop (0.693%, 4.37 mV, against 0.8%), DRC, LVS, routing, coverage (99.6% of lines, 99.2% of branches)
and electrical. Two failed:

.. code-block:: text

   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  gatesim      fail synth/test=mbist,case=slots,verilator+quiet: fails from seed1, seed2, seed3, ones:
                      BENCH FAIL mbist: MBIST_STATUS 00000004 with a fault, expected DONE, FAIL and memory 31

The gate-level MBIST run failed because sign-off flattens the netlist and names the hierarchy below the
cluster as one instance with a ``u_`` prefix (``u_g_state[1].u_dual.u_rf``), so the bench's fault
package injected no fault. The package now matches those names too, and ``signoff run --only gatesim``
on the same netlists passed all 20 items. The surviving mutants are covered in *Verification*.

Top level, first whole run
--------------------------

Commit a35aa61, on the second cluster run's layout, at ``-j 6`` (63 minutes). 22 checks passed, among
them slack (setup +13.2 ps, hold +6.9 ps), routing, mutants, coverage, clocks and power (508.9 mW).
The failures:

.. code-block:: text

   FAIL  lvs          fail gds/cells: u_cluster2 (mud_cluster) is not at its place in the GDS, ...
                      only the GDS has a mud_cluster at 364.122 0.000 um
   FAIL  drc          2 of 65 items passed (ACTIVE.FIN.EX.1: 28265, ACTIVE.S.2A: 34325, ...)
   FAIL  gatesim      %Error: mud_inv_engine.sv:571: Assertion failed in mud_tb.dut.u_u_cluster2.u_inv_engine
   OPEN  crossings    1956 crossings with no [[crossing]] entry: u_apb_bridge.acknowledge (clk_core) to ...
   OPEN  ir           fail drop/VDD: 2.4973 % (at most 1.6), 15.7 mV at u_cluster1 (136.08, 304.84)
   FAIL  structure    17 unread inputs not listed under [[allow]]: paddr[0], paddr[1], pwdata[12], ...
   FAIL  levels       build/signoff/mud_cluster/report.json says FAIL

* The GDS merge placed the two mirrored east clusters about their placement point, 272 um west of their
  place, because KLayout's DEF reader took the block's abstract as having no size. The clusters then lay
  over the spine's cells, which gave the device-layer DRC markers. The merge now places every hardened
  block from the DEF, with the lower left of its placed outline on the DEF's point.
* The assertions in the clusters' RTL fired in the top-level gate simulation, which starts the clusters'
  RTL from a random or all-ones state, in the cycles before the reset reached the cluster. Each assertion
  now starts at the first reset; the flag that it uses lives outside synthesis. ``signoff run --only
  gatesim`` on the top then passed all 20 items.
* The APB handshake, the held APB access and read data, the MBIST request and status levels and the scan
  data into the clusters are now listed under ``[[crossing]]`` with their schemes and reasons.
* The byte-address bits and the write-data bits that no register implements are listed as unread, as the
  register table of the interface specification states.
* The top's drop was 2.5% against 1.6%, far above the 1.2% that the IR trial on the empty floorplan had
  estimated with estimated power. The drop is spread over the whole die, so the mesh and the straps
  below it were changed, judged by rerunning the sign-off solver script on each new layout with the same
  instance power:

  .. list-table::
     :header-rows: 1

     * - Grid
       - VDD drop
       - Router violations
     * - M5 5.4 um, M7 5.4 um, mesh 1.6 um every 8 um (run above)
       - 2.50%
       - 0
     * - mesh 2.0 um every 6.2 um
       - 1.95%
       - 0 (2 with the mesh at offset 1 um, outside the die)
     * - M5 1.8 um, M7 2.7 um, mesh 2.0 um every 5.0 um
       - 1.25%
       - 436 (M8 spacing of 0.5 um is below the 1.0 um wide-metal rule)
     * - M5 1.8 um, M7 2.7 um, mesh 2.0 um every 6.2 um (taken)
       - 1.44%
       - 0

  2.0 um is the widest M8 and M9 strap that the technology allows.

Project checks
--------------

On the final databases of commit 45982d6 (top before the grid change):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make netlist-sims``
     - all 38 chains flush from the top's ports through four cluster netlists; no control output is
       unknown after the resets at their minimum lengths in either release order; MBIST reports
       injected faults over APB and the TAP; the TAP reads IDCODE straight after ``trst_n`` and behind a
       second device, and aborts MBIST on a TAP reset
   * - ``make flat-timing``
     - passes in both modes at SS and FF; worst between registers +7.7 ps setup (func, SS) and +7.0 ps
       hold (FF); clk_core reaches the top's registers at 446 ps and the clusters' at 467 ps on average
       at SS
   * - ``make slvt-share``
     - cluster 17.7% of 126,243 cells, top 16.3% of 42,804
   * - ``make consensus-latency``
     - 9 registers, 8 cycles, for every pair of clusters
   * - ``make ir-instances``
     - 0.717% to 0.757% on VDD for the four clusters, each with its own activity (layout of 00:52, before
       the M5 change); maps in ``ir_u_cluster0.png`` to ``ir_u_cluster3.png``
   * - ``make equiv``
     - both netlists of both levels proved equal to the RTL

The four-state reset run first failed on the netlist: with every reset at its minimum and
``rst_core_n`` released first, the core sampled the APB bridge's request before ``presetn`` had cleared
it. The core now takes requests only once a synchronized copy of the APB reset synchronizer's release is
high, and the run passes.

Not run
-------

The whole runs that follow these fixes are in *Runs*, section *Last whole runs*. The top's IR drop after
the grid change rests on the solver script alone until then.
