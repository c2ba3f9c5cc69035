Margarite-MUD integration notes
===============================

Margarite-MUD (module ``mud_top``) is a hard block of 636.3 x 401.8 um that
detects the uplink layers of one 60 MHz carrier. The baseband chip carries two
instances, one for each carrier, and they share nothing but the chip's clocks,
resets, APB and TAP network. Each instance contains four placements of the
hardened cluster ``mud_cluster``, which you receive as a view of its own but
never place yourself. The ports, beat formats and registers are given in
*Margarite-MUD interface*, and the design, floorplan and budgets in
*Margarite-MUD specification*. These notes give what the chip must provide
and where the block departs from what you may expect.


Hand-off views
--------------

``make handoff`` builds every view of both levels through ``make final views``
and copies them into one folder a level, ``build/handoff/mud_top`` and
``build/handoff/mud_cluster``. ``LEVEL`` stands for the level's name.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout; the top's is merged with the clusters' GDS
   * - ``LEVEL.v``
     - the final netlist with scan chains, for timing
   * - ``LEVEL_power.v``
     - the same netlist with VDD and VSS on every cell, fill, tap and decap
       cells included, for LVS and power-aware simulation
   * - ``LEVEL.lef``
     - the abstract; ``mud_top.lef`` is the one you place
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the timing model of each corner
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, written from the final database with
       the port budgets resolved to delays
   * - ``LEVEL_grid.def``
     - the power grid: supply pins, via definitions and special nets of the
       final DEF
   * - ``mud_top_bumps.txt``
     - the top's bumps, one a line: rail, centre x and y and pad size in um
   * - ``MANIFEST.json``
     - the size and sha256 of every file, the commit and whether the
       checkout was clean, and the sign-off run that judged the level (its
       report, verdict and the GDS digest that it judged), or "not judged"

Each Liberty view is written in a session of its own with one corner loaded,
from the SDC without driving cells, so that the fast view has the fast
clock-to-output. The kit has one set of extraction rules, so the three SPEF
files of a level hold the same wires. Check the GDS digest in the manifest
against the one that the sign-off run judged before you use a folder. With
the views come the per-instance IR maps at peak workload
(``runs/ir_u_cluster0.png`` to ``runs/ir_u_cluster3.png``) and the MBIST and
TAP simulations on the final netlists (``make netlist-sims``). The SRAM macros
are the kit's ``fakeram`` abstracts, whose Liberty is typical-only, so timing
and power that rest on them are estimates.


Outline, pins and layers
------------------------

The block is a rectangle of 636.3 x 401.8 um. Its LEF gives every signal pin
on M4 (north and south edges) or M5 (east and west edges), and the VDD and VSS
pins on M8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``clk_core``, ``rst_core_n``, beside the PLL keep-out
   * - south
     - antenna samples (``s_axis_smp_*``), channel estimates (``s_axis_chn_*``)
   * - east
     - detected symbols (``m_axis_sym_*``)
   * - west
     - APB, ``irq``, TAP, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - the clusters' logic, wires and grid, and the top's logic between them
   * - M7
     - the top's signals over the clusters, north-south, and its grid
   * - M8, M9
     - power only, the top's mesh and the bump landing

Nothing of the chip may be routed over the block, because M8 and M9 carry the
block's mesh up to the bumps.

The PLL keep-out is 80 x 60 um, centred on the north edge (x = 278.1 to
358.1 um, y = 341.8 to 401.8 um). It holds no cells, straps or bumps of the
block, and you place the chip's clock PLL there. It removes one bump site, the
middle one of the north row, which would have been VSS.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Shift
     - Edge
   * - ``clk_core``
     - 1.4 GHz from the chip's PLL
     - 200 MHz
     - north, beside the PLL keep-out
   * - ``pclk``
     - 100 MHz, the APB clock
     - 200 MHz
     - west
   * - ``tck``
     - 50 MHz from the chip's TAP network
     - 200 MHz
     - west

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized. You do not need to balance them against each other.
Every stream port has a register at the die edge on ``clk_core``, and the
block's timing assumes the budgets in *Margarite-MUD specification*
(section Timing budgets). Keep your side of each port within them.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Clock during reset
   * - ``rst_core_n``
     - ``clk_core``
     - 16 ``clk_core`` cycles
     - must run
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - must run
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` cycle
     - not needed

Each reset may be asserted at any time and released in any order. The
minimum low time counts clock cycles, so at power-up you must keep
``rst_core_n`` low until the PLL has locked and ``clk_core`` has run for 16
cycles. ``trst_n`` must be asserted at power-up, because the TAP controller
has no other reset. Release it at least 10 ns before a rising edge of ``tck``,
as you would change TMS.

``presetn`` alone resets only the APB bridge's ``pclk`` side and ``irq``.
Detection and the register contents are kept. ``trst_n`` alone resets only the
TAP, and aborts an MBIST run started from the TAP.

Restart after ``rst_core_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` clears all of detection. Both stream readies and
``m_axis_sym_tvalid`` fall within two ``clk_core`` cycles of the assertion,
and beats accepted in those cycles are discarded. Output vectors that the
demapper had not accepted are lost, so the demapper must drop the partly
received symbol.

The sample sender and the channel sender must both drop their pending beats
when ``rst_core_n`` is asserted, and restart at the first beat of the same
slot: the channel sender with that slot's first header and the sample sender
with its first subcarrier. The detector finds slot boundaries only by counting
from reset. The registers are back at their reset values, so software must
write ``SLOT_CFG``, ``RHO``, ``GAMMA`` and ``IRQ_EN`` again and then set
``CTRL.DET_EN``. The streams stay held off until it does. ``RHO`` and
``GAMMA`` must by then hold the restarted slot's own values: a sender that
already offers the slot's first header has it accepted as soon as ``DET_EN``
is set, and the bundle takes the values in place at that moment
(*Margarite-MUD specification*, section Bundle slots).


Port budgets
------------

The block's timing assumes the following delays outside each port, in func
mode at SS. Your side of each port must stay within them. The table of
*Margarite-MUD specification*, section Timing budgets, also gives what is
left inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``s_axis_smp_*`` in (the FFT abuts)
     - ``clk_core``
     - 285 ps
   * - ``s_axis_chn_*`` in (the estimator is across the die)
     - ``clk_core``
     - 355 ps
   * - ``m_axis_sym_*`` out, every stream ready out, ``m_axis_sym_tready`` in
     - ``clk_core``
     - 320 ps
   * - APB
     - ``pclk``
     - 5 ns
   * - ``irq``
     - ``pclk``
     - 320 ps
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``, rising edge
     - 10 ns
   * - ``rst_core_n``, ``presetn``, ``trst_n`` (recovery and removal)
     - their own
     - 355 ps
   * - every port in shift mode
     - every clock at 200 MHz
     - 1 ns

The hold budget is zero outside every port. ``clk_core`` enters on the north
edge. Your clock tree balances against every register of the chip, so for the
block's ports it must take the mean ``clk_core`` arrival over every register
inside the block, the top's and the four clusters', as the insertion delay at
the block's clock pin. Do not use the mean over the top's own registers, from
which the block's sign-off counts its budgets. The clusters' registers are
about eleven times as many. The top's routed ECO balances its registers
against the clusters', so on the release 1.1 layouts the two means at SS are
524.2 and 522.8 ps (early and late arrivals averaged, ``make flat-timing``).
Against the mean over both levels every port budget is met in both modes at SS
and FF, with +18.5 ps on the channel-stream inputs at SS (*Verification*,
section Flat timing).

APB
---

An access takes the ``clk_core`` handshake and completes in the time that
*Margarite-MUD interface* gives, while ``clk_core`` runs out of reset. An
access that meets ``rst_core_n`` either completes, if the core had already
taken it, or waits with ``pready`` low until the core leaves reset. A write
that completes this way is undone by the reset, so software writes the
configuration after every ``rst_core_n``. ``irq`` is a level, registered on
``pclk``, and it follows ``STATUS`` and ``IRQ_EN`` a few ``pclk`` cycles late.

.. list-table:: Registers (all 32 bits; *Margarite-MUD interface*, section Registers)
   :header-rows: 1

   * - Address
     - Name
     - Use
   * - ``0x000``
     - ``ID``
     - block identifier, ``0x4D554401``
   * - ``0x004``
     - ``CTRL``
     - ``DET_EN``; both input streams are held off while it is zero
   * - ``0x008``
     - ``SLOT_CFG``
     - subcarriers per symbol and symbols per slot, written only while
       ``DET_EN`` is zero and the detector is idle
   * - ``0x00C``, ``0x010``
     - ``RHO``, ``GAMMA``
     - ADMM penalty and step, taken at each accepted channel header
   * - ``0x014``
     - ``STATUS``
     - sticky error, MBIST and drain bits, write one to clear
   * - ``0x018``
     - ``IRQ_EN``
     - one enable per ``STATUS`` bit
   * - ``0x01C``, ``0x020``
     - ``MBIST_CTRL``, ``MBIST_STATUS``
     - MBIST request and result
   * - ``0x024``, ``0x028``
     - ``SLOT_COUNT``, ``FREE_SLOTS``
     - slots sent, free bundle slots

``irq`` is high while any ``STATUS`` bit whose ``IRQ_EN`` bit is set is one,
and falls a few ``pclk`` cycles after software clears the bit. An access to an
unlisted address, or a write to a read-only register, ends with ``pslverr``.


Streams
-------

The detector can hold either input stream off, and each sender must keep the
refused beat and what follows it. The channel stream must run ahead of the
samples, because a subcarrier is detected only after its bundle's channel has
been inverted.

.. list-table::
   :header-rows: 1

   * - Sender
     - Held off
     - Buffering asked of the sender
   * - channel estimator
     - after 23 bundles of the next slot (41-bundle slots), until the current
       slot's last symbol frees a bundle, then one bundle for every bundle of
       that symbol sent, about every 1,234 cycles
     - up to 18 bundles (2,322 beats, 297 kbit), if it sends a slot as soon as
       it has it
   * - antenna samples (FFT)
     - while a bundle's channel is not yet inverted, at most about 900 cycles
       after the bundle's last channel beat, plus any lateness of the channel
     - about 35 subcarriers (280 beats, 54 kbit) for the 900 cycles, and
       the samples of the whole channel delay on top
   * - antenna samples (FFT)
     - while the output buffer is full behind a stalled demapper
     - the samples of the stall's length
   * - both
     - while ``DET_EN`` is zero, MBIST runs (about 5,150 ``clk_core`` cycles,
       3.7 us) or ``rst_core_n`` is asserted
     - the samples of the whole hold

In steady state the channel of the next slot arrives during the current slot,
and the samples are never held off at a slot boundary. Detection takes
20 cycles a subcarrier against the radio's 25.7, so a backlog drains in about
3.5 times the wait that built it. An MBIST request finishes every slot whose
channel has begun and then holds both streams for the whole run, so request
it only when you can stop the carrier.

Changing the slot format
~~~~~~~~~~~~~~~~~~~~~~~~

``SLOT_CFG`` takes a write only while ``CTRL.DET_EN`` is zero and the
detector is idle, with every physical slot free and no slot begun and not
finished, so you change the carrier's slot format between two slots, with the
detector drained. ``STATUS.DRAINED`` serves this. The bit is set in the cycle
in which the detector becomes idle after traffic, and it raises ``irq`` when
``IRQ_EN.DRAINED`` is set. The sequence is:

#. While the last slot of the old format is still being detected, write one
   to ``STATUS.DRAINED``, because an earlier drain may have left it set.
#. Stop both senders at the end of that slot: the channel sender after its
   last bundle and the sample sender after its last subcarrier.
#. Set ``IRQ_EN.DRAINED`` and wait for ``irq``, or poll ``STATUS`` until
   ``DRAINED`` reads one. ``DRAINED`` marks the change to idle, not the idle
   state, so a clear that lands after the drain leaves it at zero for good.
   If you cannot be sure that the clear came first, read ``FREE_SLOTS``
   after the senders have stopped at the end of the slot. 64 then means that
   the detector has drained already, and you need not wait.
#. Clear ``CTRL.DET_EN``, then write ``SLOT_CFG``, ``RHO`` and ``GAMMA``.
#. Set ``CTRL.DET_EN``, write one to ``STATUS.DRAINED`` to clear it, and
   start both senders with the first slot of the new format.


TDO timing
----------

``tdo`` is launched on the rising edge of ``tck``, not on the falling edge
that IEEE 1149.1 gives a device. It is timed against the next rising edge with
10 ns outside the block. The TAP is embedded, so the chip's TAP network owns
the pins, and it must sample ``tdo`` on the rising edge of ``tck`` that follows
the launch. The shift protocol and the instruction set are unchanged. If your
TAP network links the detectors' TAPs in a chain, the device after a detector
sees its TDI change just after the rising edge and must meet its hold time
there. ``tdo`` is zero outside Shift-IR and Shift-DR rather than high
impedance.


IDCODE
------

The IDCODE register reads ``0x14D55001``: version 1, part number ``0x4D55`` and
the manufacturer identity field (bits 11 to 1) left at zero. The value is the
parameter ``IDCODE`` of ``mud_tap`` and is built into the gates of the
hardened top, so the manufacturer field must be set to your JEDEC code before
the top's final synthesis, not when you place the block. The two instances
may carry the same value, because a chain tells its devices apart by
position.


MBIST
-----

March C- runs on all 79 SRAMs at once (18 in each cluster, 7 at the top), in
about 5,150 ``clk_core`` cycles (3.7 us). You request it by writing one to
``MBIST_CTRL`` over APB or through the TAP's ``MBIST_CTRL`` instruction, and
read the result in ``MBIST_STATUS`` or through the TAP's ``MBIST_STATUS``
instruction. The request waits until detection is idle (no slot begun and
not finished, every bundle slot free and the output buffer empty), and the
run then holds both input streams off and overwrites every memory. Stop the
carrier first. ``MBIST_STATUS`` gives
``DONE``, ``FAIL`` and the first failing memory (0 to 78: ``18c`` to ``18c+17``
for cluster ``c``, 72 to 78 at the top), and ``STATUS.MBIST_DONE`` and
``STATUS.MBIST_FAIL`` can raise ``irq``. A run started from the TAP is aborted
when the TAP leaves the MBIST instructions or enters Test-Logic-Reset, which
``trst_n`` forces. *Margarite-MUD test access* gives the algorithm, the
numbering and the abort.


Power
-----

The block is fed from a 50 um bump array that covers the die, with VDD and
VSS alternating in both directions. Every bump is a feed point on M9, so the
package must connect every bump site. M8 and M9 carry power only, and the
block's signals stay on M1 to M7, so the chip may route nothing over the
block.

The PLL keep-out is 80 x 60 um, centred on the north edge. It holds no cells,
straps or bumps of the block, and you place the chip's clock PLL there.

The block draws about 510 mW at its peak workload at SS, 638 mW at 1.25
times peak. The static IR limit of 3% per rail at 1.25 times peak power is the
on-die share of the part's Vmin guardband, shared between the top's grid and
the clusters'. The drop across the package and the chip's supply network is
yours and is not part of it. The power of each level, the measured drops and
what the share means for your test program are given in *Margarite-MUD power
and IR drop*, and the grid and the bump map in *Margarite-MUD power grid*.


Scan
----

The block has 38 scan chains: 32 in the clusters (8 each), 4 in the top's
``clk_core`` logic, one on ``pclk`` and one on ``tck``. No chain crosses a
clock domain. In shift mode ``scan_en`` and ``test_mode`` are high and all
three clocks run at up to 200 MHz. Every port has 1 ns outside the block in
shift mode.

The reset that the logic sees comes from two scan flip-flops after each reset
synchronizer, so the tester controls it through the chains. Hold all three
reset ports high in shift and capture. ``scan_en`` holds every clock gate
open in shift, and in capture each gate follows its enable. ``test_mode`` must
stay high through shift and capture.

.. list-table:: Chains of the final netlists
   :header-rows: 1

   * - Chains
     - Flip-flops each
   * - 0 to 31, the clusters'
     - 3,116 or 3,117
   * - 32 to 35, the top's ``clk_core`` logic
     - 2,182 or 2,183
   * - 36, ``pclk``
     - 71
   * - 37, ``tck``
     - 58

The lengths come from ``make netlist-scan`` and ``make scan-share`` on the
final netlists of release 1.3. One load of the longest chain takes 3,117
shift cycles, 15.6 us at 200 MHz. Of the 109,205 flip-flops, 108,583 are on a
chain (99.430%). The 622 that are not are the 612 unused spare flops (104 in
each of the four clusters and 196 at the top), which a metal-only change
stitches as it uses them, and ten at the top: the first two stages of the two reset
synchronizers and the TAP controller's four state flip-flops and its MBIST
request and instruction select, because each takes an asynchronous reset and
no ASAP7 scan flip-flop has one.


Known misses and weaknesses
---------------------------

These are known and stay open. Each is stated where the project documents it.

* The SRAM macros are the kit's ``fakeram`` abstracts with a typical-only
  Liberty view. Paths into and out of them carry a 10% derate at every corner,
  and their power is the requirements' full-access estimate, so every timing,
  power and drop figure that rests on them is an estimate.
* The cluster's input ports close with the least setup of the design,
  +6.3 ps at SS, against the release goal of +10 ps at every endpoint. The
  5% derate on the clock's insertion delay takes some 30 ps of each port
  path at SS and 20 ps at FF, and the hold pads that FF needs cost setup at
  SS. Six layouts were tried (*Runs*, sections *Release 1.1* and *Release
  1.2*); the goal is listed as pending.
* The cluster holds 127,126 placed cells other than spares, against the
  release goal of 125,000, because setup repair in the clock tree stage
  added more cells on the placement that the spare groups changed. Of four
  layout trials (*Runs*, section Release 1.2, Placed-cell trials), a lower
  price of area against period reaches 119,991 cells but takes the input
  ports' setup from +6.0 to +3.7 ps; the base is kept.
* Unused spare flip-flops (104 a cluster, 196 at the top) are off the scan
  chains by design. They are clocked, with D, SI and SE tied low.
* ``STATUS.DRAINED`` marks the change to idle. A clearing write that lands
  after the drain leaves it at zero, so follow the sequence under *Changing
  the slot format*. No bench run starts that sequence with the detector
  already idle.
* ``tdo`` is launched on the rising edge of ``tck`` (see TDO timing). The
  netlist simulations run without delays, so they show the edge but not the
  time, which rests on sign-off timing.
* The top's memory test controller and configuration registers are left
  ungated although they load rarely (about 0.25 mW at peak).
* The ten flip-flops listed under Scan are off the chains.
* The mutants that survive the runs at each level are listed with the reason
  why no port can show them (*Margarite-MUD verification*, section
  Mutants that no run can catch). The cluster-level bench catches cluster
  mutants 104 and 106, but sign-off does not count an extra bench in a
  release run, so the release's draw shows them as survivors.
* The sign-off mutation check gives each bench run a fixed CPU-time limit of
  10 s. The longest runs of the bench take 8.6 s (radio), 8.4 s (mbist) and
  7.7 s (holds) alone, measured in the check's own build, and the radio run
  took 11.2 to 13.3 s with 13 other copies beside it. On a busy machine a run
  with no mutant can then fail the check, and runs of mutants that would have
  survived count as caught by hanging, so the check's figures vary with the
  load (28, 27 and 28 of 30 over all modules in three runs on the same RTL
  and bench). The test command failed its mutation step once for a reason that
  its output did not keep, and passed when repeated. In the first release
  run of 1.2 the check stopped with an error at the top and on that
  release's metal-only ``STATUS.DRAINED`` layout, in the second on that
  layout, and in the third at the top with nothing else running, each on the repeat of an unmutated run, so 1.2 is not
  signed off (*Runs*, section Release 1.2). The item stands open as a tool row in the pending list, with
  a script that repeats every bench run alone as its stand-in. The locked runs cannot be shortened, so the make targets (six cores
  for the cluster's sign-off run and four for the top's, the project's
  checks after the last one) and the test
  command keep the check off a busy machine. The runs together take
  about 50 s, above the 40 s that the check's guidance gives.
* The bench's ``resets`` run passes with case ``slots``, the case of the
  sign-off runs, but fails with case ``ahead``, which gives every slot its own
  ``RHO`` and ``GAMMA``: after all three resets in mid-traffic, the output
  beats of the first bundles of the restarted slot differ from the expected
  ones by 1 to 4 in the last bits, and every later beat matches. The cause is
  in the bench, not in the detector. After that restart the bench offers the
  slot's first channel header at once and then replays the case's register
  writes in order: ``DET_EN`` with the first slot's ``RHO`` and ``GAMMA``,
  and only then the later slots' values. The header is accepted between the
  two, and the bundle takes the values in place then, as the specification's
  section Bundle slots asks. ``make restart-probe`` shows it: the locked
  bench's run fails; ``scripts/restart_values.py`` finds that the detector
  model gives exactly the seen symbols with the first slot's ``RHO`` and
  ``GAMMA`` and with no other of the 16 pairs that the registers could hold
  (the script fails on a log whose seen symbols were altered by one LSB); and
  a copy of the bench that holds the channel until the slot's values are
  written again (``tests/probes/restart_order.patch``) passes with cases
  ``ahead`` and ``slots``. The locked bench keeps the run as it is, so the
  case stays out of its sign-off runs. The integration notes (Resets) give the
  order that software must keep.
* The equivalence proof leaves out the top's scan outputs and does not prove
  shift mode. The scan flush on the final netlists covers the chains.
* Memory faults exist only in the testbench's SRAM models.
* A start over the TAP while an APB-started run is busy, or while
  ``clk_core`` is in reset, is acknowledged and dropped, so the TAP can read
  the other run's result, or an idle word, after it. Read ``BUSY`` and
  ``DONE`` before a start over the TAP (*Test access*, section Running
  MBIST).
* The TAP's copy of the MBIST status is unknown until ``clk_core`` has run
  while the TAP was in Test-Logic-Reset, and its counts in ``tck`` cycles
  hold only while ``clk_core`` runs at 170 MHz or more. Gating the polled
  word with the core's reset would remove the first condition; it is not
  done.
* The formal check of the MBIST status crossing does not cover bit 11, the
  scan sequences or TDO, and holds for synchronizers that resolve within 5
  extra edges (*Verification*, section MBIST status crossing). A stopped
  ``tck`` across the end of a run is not simulated.
* Dynamic drop, electromigration and the power of shift mode are not
  analysed (*Margarite-MUD power and IR drop*, section Not analysed).
* The lane count is 16. Fewer lanes take every row in two passes, which
  makes a frame 40 cycles long and misses the carrier. More than 16 lanes add
  nothing, because a row holds 16 coefficients (*Margarite-MUD specification*,
  section Lane count).
