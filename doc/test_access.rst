Margarite-MUD test access
=========================

Every one of the 79 SRAM macros sits behind a wrapper in ``rtl/common`` that
holds the macro's MBIST multiplexer. March C- memory BIST tests all of them at
once: one engine in each cluster covers the cluster's 18 memories, and the top
engine covers the seven top memories and starts and collects the four cluster
engines. You start MBIST from APB or from the IEEE 1149.1 TAP, and you read
the result from either. The TAP also gives IDCODE and BYPASS. Scan is
described in the specification.


Memory wrappers
---------------

A wrapper passes its functional port to the macro while ``bist_en`` is low and
its MBIST port while it is high. The wrappers add no register, so read data
appears on ``rdata`` one cycle after the read, straight from the macro's
output register (0.218 ns after the clock edge in the kit's typical-only
Liberty).

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Use
     - MBIST numbers
   * - ``mud_sram_256x128``
     - ``fakeram_256x128``
     - 9 per cluster
     - channel (6), inverse (3)
     - ``18c`` to ``18c+8``
   * - ``mud_rf_64x64``
     - ``fakeregfile_64x64``
     - 9 per cluster
     - matched filter, duals, estimates
     - ``18c+9`` to ``18c+17``
   * - ``mud_sram_256x64``
     - ``fakeram_256x64``
     - 6 at top
     - output double buffer
     - 72 to 77
   * - ``mud_sram_64x256``
     - ``fakeram7_64x256``
     - 1 at top
     - layer gains
     - 78

The single-port memories take one access a cycle (``ce`` with ``we`` high
writes, with ``we`` low reads), and ``rdata`` holds its value through write
and idle cycles. The register file runs both ports on ``clk`` and writes whole
words. A read and a write of the same address in one cycle return the old
word.

The kit's Verilog for these macros is a stub or has the wrong ports, so
``tb/macros`` holds simulation models of all four, with the pins of the
kit's LEF. A read of an unknown address gives X. The models take faults from
the package ``mud_macro_fault_pkg``, which a testbench sets before it starts
MBIST:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``kind``
     - ``FAULT_NONE``, ``FAULT_STUCK`` or ``FAULT_COUPLING``
   * - ``target``
     - End of the macro's instance path, for example
       ``u_cluster1.g_channel[3].u_sram.u_ram``
   * - ``second_target``
     - A second macro with the same fault, to check which failing memory is
       reported first (empty for none)
   * - ``victim_address``, ``victim_bit``, ``victim_value``
     - The faulty cell and the value that it is stuck at or forced to
   * - ``aggressor_address``, ``aggressor_rising``
     - Coupling only: a write that makes bit ``victim_bit`` of this word rise
       (or fall) forces the victim cell

``mud_clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_R`` with ``SE``
tied to its ``test_en`` input, which must be ``scan_en``. The sign-off
simulations build this cell from its Liberty state table. For the simulator
and Verilator runs of the project's own scripts you add
``tb/macros/ICGx1_ASAP7_75t_R.sv``, a model of the same latch-and-AND
function.


Running MBIST
-------------

You request a run by writing one to ``MBIST_CTRL.START`` or through the
TAP's ``MBIST_CTRL`` instruction. The run then waits in ``PENDING`` until the
issue control reports idle (``det_idle``). MBIST raises ``mbist_hold``, which
holds both stream readies low and stops issue. ``det_idle`` must then stay
high for 8 cycles, and if it falls MBIST drops the hold and waits again. Otherwise it starts all six engines together (the top's two and one in
each cluster) and sets ``BUSY``. The run takes about 5,150 ``clk_core``
cycles (3.7 us). At its end ``DONE`` is set, ``FAIL`` and the first failing
memory are published, and the hold is released.

Every memory is overwritten by the test, so ``det_idle`` must be high only
while no memory holds live data: no slot begun and not finished, every
physical bundle slot free, nothing in flight and the output buffer empty. A
request made during detection therefore stays pending until traffic stops. A
request made while another is pending or busy is ignored, and a TAP request
is then acknowledged all the same, so check ``BUSY`` and ``DONE`` before a
start over the TAP. An APB start and a TAP start in the same ``clk_core``
cycle give one run, owned by APB, which leaving the MBIST instructions does
not abort.

Each engine runs March C- twice, first with the all-zero background and then
with the all-one background. For background ``D``, ``0`` below stands for
``D`` and ``1`` for its inverse.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1
   * - M2
     - ascending
     - read 1, write 0
   * - M3
     - descending
     - read 0, write 1
   * - M4
     - descending
     - read 1, write 0
   * - M5
     - ascending
     - read 0

Every operation takes one cycle, so a 256-word memory takes 5,120 cycles and
a 64-word memory 1,280. The register files use their read and write ports in
alternate cycles, as the single-port memories do. All memories of one type in
a partition share one address and one data bit, and each has its own
comparator, which checks the read word in 16-bit slices and reports a
mismatch two cycles after the data.

The failing memory reported is the first failure in time within one engine
(the lowest number among memories that fail in the same cycle). Between
engines the lowest cluster wins, and the top memories come last. A cluster
that ends a run without reporting ``bist_done`` counts as failed at its
first memory (``18c``).

.. list-table:: Result in ``MBIST_STATUS``
   :header-rows: 1

   * - Field
     - Meaning
   * - ``PENDING``
     - Requested, waiting for ``det_idle``
   * - ``BUSY``
     - Engines running, streams held
   * - ``DONE``
     - The last run completed
   * - ``FAIL``, first failing memory
     - Result of the last completed run, shown only while ``DONE`` is one

``STATUS.MBIST_DONE`` is set when a run completes, and ``STATUS.MBIST_FAIL``
with it when the run failed. ``DONE`` is cleared when the next run is
requested.


Abort
-----

A run started from the TAP is aborted when the TAP leaves the MBIST
instructions (``MBIST_CTRL`` or ``MBIST_STATUS``) or enters
Test-Logic-Reset, which includes ``trst_n``. MBIST sees this as a level
synchronized to ``clk_core``. A pending run is dropped at once. A busy run
stops its engines, sends ``bist_abort`` to the clusters, waits until no
cluster reports ``bist_busy`` and releases the hold. An aborted run leaves
``DONE`` low, and the published result is still that of the last completed
run. A run started from APB is never aborted by the TAP.


TAP
---

The TAP controller follows IEEE 1149.1 with a 4-bit instruction register. Its
state is reset directly by ``trst_n``, without a synchronizer, so you can
send TMS from the first ``tck`` edge after ``trst_n`` rises and read IDCODE at
once: TMS 0, 1, 0, 0 reaches Shift-DR with the IDCODE captured.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - ``IDCODE`` (after reset)
     - 32-bit identification
   * - ``1000``
     - ``MBIST_CTRL``
     - 1 bit, ``START``, captures zero
   * - ``1001``
     - ``MBIST_STATUS``
     - 12 bits, capture only
   * - any other, ``1111`` among them
     - ``BYPASS``
     - 1 bit, captures zero

The IR captures ``0101``. There is no boundary-scan register, because the
detector has no pads of its own, so ``EXTEST`` and ``SAMPLE`` select BYPASS.
The IDCODE is the parameter ``IDCODE`` of ``mud_tap``, ``0x14D55001`` by
default: version 1, part number ``0x4D55`` and manufacturer field 0, which
integration sets.

To start MBIST, load ``MBIST_CTRL`` and shift a one through Update-DR. The TAP
raises its request, which stays high until the core acknowledges it, and a
start made while the previous request is still in flight is ignored. Then
load ``MBIST_STATUS`` and poll it. Both instructions keep a TAP-started run
alive.

.. list-table:: ``MBIST_STATUS`` data register (bit 0 shifts out first)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``PENDING``
   * - 1
     - ``BUSY``
   * - 2
     - ``DONE``
   * - 3
     - ``FAIL``
   * - 10:4
     - First failing memory (0 to 78)
   * - 11
     - Request still waiting for its acknowledge, or for a poll that shows
       the core's status after the start

The data register captures the TAP's own copy of the MBIST status, which the
TAP keeps up to date by polling the core for the whole status word
(``PENDING``, ``BUSY``, ``DONE``, ``FAIL`` and the memory number) under a
four-phase handshake. The TAP raises its request, the core loads the word in
the edge that raises its acknowledge, and the TAP takes the word once the
acknowledge has passed its two-flop synchronizer, then drops the request.
The word is loaded 2 to 3 ``clk_core`` cycles after the ``tck`` edge that
raised the request and is held until the next request, so it is stable when
the TAP takes it, and a capture always shows a state that the core was in.
One poll takes 6 ``tck`` cycles, so the copy follows the core within 10
``tck`` cycles (200 ns at 50 MHz). These counts hold while ``clk_core`` runs at
170 MHz or more, so that the core answers within a ``tck`` cycle; a slower
``clk_core`` adds to them. The count is of ``tck`` edges, so after a
wait with ``tck`` stopped, clock at least 10 cycles in Run-Test/Idle (for
example ``RUNTEST 10 TCK``) before the scan that captures ``MBIST_STATUS``. ``FAIL`` and the memory number show only while the copy's
``DONE`` is set.

A TAP reset (``trst_n`` or Test-Logic-Reset) clears the copy to zero. It holds
the request low for at least one ``tck`` cycle, and the core drops its
acknowledge within 3 ``clk_core`` cycles, so the next poll starts clean. Loading
``MBIST_STATUS`` and reaching its capture from Test-Logic-Reset takes at
least 11 ``tck`` edges (with a two-bit instruction scan), and the first poll
returns by the fifth. ``rst_core_n``
does not stop the polls, so the copy shows the core's reset state within the
same time as any other change. At power-up the copy is valid once
``clk_core`` has run while the TAP was in Test-Logic-Reset; before that it is
unknown, so keep the TAP in Test-Logic-Reset until ``clk_core`` runs.

After an MBIST start over the TAP, bit 11 stays set until a poll that began
after the core's acknowledge has returned. While bit 11 is clear, the copy
therefore never shows the last run's result as the new run's. A start that
the TAP ignores, because its last request still waits, changes nothing, bit
11 included.

TDO is launched on the rising edge of ``tck``, not the falling edge, and is
zero outside Shift-IR and Shift-DR. The 10 ns output budget cannot be met at
50 MHz from a falling-edge launch. The chip's TAP network samples TDO on the
next rising edge, so the shift protocol is unchanged, but a device that
follows in a chain must tolerate a TDI that changes just after the rising
edge.


Resets
------

``rst_core_n`` and ``presetn`` are asserted asynchronously and released
through ``mud_reset_sync``. Its first two flops take the asynchronous reset and
release it on the second edge, and two further flops without asynchronous
reset align the assertion to the clock as well, so no synchronous-reset
register sees it arrive mid-cycle. The synchronized reset is therefore low
for at least two cycles after any assertion, and rises four edges after the
port is released. ``trst_n`` resets the TAP controller directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - Minimum low time
   * - ``presetn``
     - The bridge returns to idle with ``pready`` and ``pslverr`` low and
       drops its request. An access that the core has already taken completes
       in the core, and one that it has not taken has no effect. Registers
       keep their values, and ``irq`` is low until six ``pclk`` cycles after
       the release.
     - 4 ``pclk`` cycles
   * - ``trst_n``
     - Test-Logic-Reset and the MBIST request dropped at once, and the IR
       back to ``IDCODE`` at the first ``tck`` edge. A TAP-started MBIST run is
       aborted. APB-started runs and the published result are not affected.
     - 1 ``tck`` cycle
   * - ``rst_core_n``
     - Registers return to their reset values and any MBIST run ends without
       a result. An APB access is held, with ``pready`` low, until the core
       leaves reset. If the core had not taken it before the reset, it is
       then performed. If it had, it completes, and a write is undone by the
       reset. A TAP request still high when the core leaves reset is
       acknowledged and dropped.
     - 16 ``clk_core`` cycles

The ``presetn`` figure covers the bridge's handshake: the request falls three
``pclk`` edges after the assertion, the core drops its acknowledge about
3 ns later, and the ``pclk`` side reads the acknowledge again only after the
release. ``trst_n`` needs no clock for the controller, and the one cycle lets
the IR, the TAP's synchronizers, its status request and its copy of the
MBIST status clear. The ``rst_core_n`` figure is set by the cluster
pipelines, and the units here need only two cycles of it.


Integration
-----------

``mud_top_mbist`` runs on ``clk_core`` and its ``rst_n`` comes from the
core's reset synchronizer. The TAP's request, select and status request
levels enter it unsynchronized. Its parameter ``STATUS_DELAY`` (16) is the number of cycles after
``cluster_start`` or ``cluster_abort`` before MBIST reads ``cluster_busy``,
so the round trip through the cluster port registers and any spine
registers must be shorter. ``det_idle`` must fall within ``HOLD_SETTLE``
(8) cycles of any beat that the streams accept.

.. list-table:: ``mud_top_mbist`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - ``clk_core`` and its synchronized reset
   * - ``apb_start``
     - 1
     - in
     - Request, one-cycle pulse from ``mud_apb_regs``
   * - ``tap_request``
     - 1
     - in
     - TAP request level (``tck`` domain)
   * - ``tap_select``
     - 1
     - in
     - TAP level: an MBIST instruction is loaded and the controller is not
       in Test-Logic-Reset (``tck`` domain)
   * - ``tap_acknowledge``
     - 1
     - out
     - Synchronized copy of ``tap_request``, back to the TAP
   * - ``tap_status_request``
     - 1
     - in
     - TAP status poll request level (``tck`` domain)
   * - ``tap_status_acknowledge``
     - 1
     - out
     - Acknowledge of the poll, back to the TAP
   * - ``tap_status``
     - 11
     - out
     - Status word ``{fail_mem[6:0], fail, done, busy, pending}``, loaded
       with the acknowledge and held until the next poll
   * - ``det_idle``
     - 1
     - in
     - Issue control idle, no memory holds live data
   * - ``mbist_hold``
     - 1
     - out
     - Hold both stream readies low and stop issue
   * - ``status_pending``, ``status_busy``, ``status_done``
     - 1
     - out
     - Registered status levels
   * - ``status_fail``
     - 1
     - out
     - Result of the last completed run
   * - ``status_fail_mem``
     - 7
     - out
     - First failing memory of the last completed run
   * - ``obuf_bist_en``, ``obuf_ce``, ``obuf_we``
     - 1
     - out
     - To ``bist_en``, ``bist_ce`` and ``bist_we`` of the six output-buffer
       wrappers
   * - ``obuf_addr``
     - 8
     - out
     - To their ``bist_addr``
   * - ``obuf_wdata``
     - 64
     - out
     - To their ``bist_wdata``
   * - ``obuf_rdata``
     - 384
     - in
     - Their ``rdata``, memory ``72+m`` in bits ``64m+63:64m``
   * - ``gain_bist_en``, ``gain_ce``, ``gain_we``
     - 1
     - out
     - To the gain-memory wrapper
   * - ``gain_addr``
     - 6
     - out
     - To its ``bist_addr``
   * - ``gain_wdata``
     - 256
     - out
     - To its ``bist_wdata``
   * - ``gain_rdata``
     - 256
     - in
     - Its ``rdata``
   * - ``cluster_start``, ``cluster_abort``
     - 1
     - out
     - Pulses to ``bist_start`` and ``bist_abort`` of all four clusters
   * - ``cluster_busy``, ``cluster_done``, ``cluster_fail``
     - 4
     - in
     - ``bist_busy``, ``bist_done`` and ``bist_fail`` of cluster ``c`` in
       bit ``c``
   * - ``cluster_fail_mem``
     - 20
     - in
     - ``bist_fail_mem`` of cluster ``c`` in bits ``5c+4:5c``

.. list-table:: ``mud_tap`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 1
     - in, ``tdo`` out
     - The TAP pins
   * - ``mbist_request``, ``mbist_select``
     - 1
     - out
     - To ``tap_request`` and ``tap_select`` of ``mud_top_mbist``
   * - ``mbist_acknowledge``
     - 1
     - in
     - From ``tap_acknowledge``
   * - ``status_request``
     - 1
     - out
     - To ``tap_status_request``
   * - ``status_acknowledge``
     - 1
     - in
     - From ``tap_status_acknowledge``
   * - ``status``
     - 11
     - in
     - From ``tap_status``

The ``clk_core`` side of the status poll is ``mud_tap_status``, inside
``mud_top_mbist``. It synchronizes the request with ``mud_sync2`` and
registers the result as the acknowledge, and it loads the word from the live
status in the edge that raises the acknowledge. Nothing in it is reset, so
the polls go on through a core reset and return the reset state, and a reset
never cuts a poll short or changes the word while the TAP may be taking it.
The acknowledge settles while the TAP is in Test-Logic-Reset.

``mud_apb_bridge`` holds the access in ``pclk`` registers and passes a
four-phase request and acknowledge through two-flop synchronizers. The core
side gives ``mud_apb_regs`` a one-cycle ``reg_access`` and takes its answer a
cycle later. An isolated access completes in 5 or 6 ``pclk`` cycles, and
back-to-back accesses in up to 9, because each waits for the previous
acknowledge to fall. ``irq`` is ``reg_irq`` through a ``pclk`` synchronizer.

.. list-table:: ``mud_apb_bridge`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pclk``, ``prst_n``
     - 1
     - in
     - APB clock and its synchronized reset
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - 12, 1, 1, 1, 32
     - in
     - APB
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - 32, 1, 1, 1
     - out
     - APB and the interrupt
   * - ``clk``, ``rst_n``
     - 1
     - in
     - ``clk_core`` and its synchronized reset
   * - ``reg_access``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 12, 32
     - out
     - Access to ``mud_apb_regs``
   * - ``reg_rdata``, ``reg_error``, ``reg_irq``
     - 32, 1, 1
     - in
     - Answer and interrupt level from ``mud_apb_regs``

.. list-table:: ``mud_apb_regs`` ports beyond the bridge's
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``det_en``
     - 1
     - out
     - ``CTRL.DET_EN``
   * - ``slot_subcarriers``, ``slot_symbols``
     - 12, 4
     - out
     - ``SLOT_CFG``
   * - ``rho``
     - 17
     - out
     - ``RHO``, exponent in 16:12, mantissa in 11:0
   * - ``gamma``
     - 8
     - out
     - ``GAMMA``
   * - ``smp_last_err``, ``chn_last_err``, ``chn_index_err``
     - 1
     - in
     - One-cycle pulses that set ``STATUS`` bits 0 to 2
   * - ``mbist_start``
     - 1
     - out
     - One-cycle pulse on a write of one to ``MBIST_CTRL.START``
   * - ``mbist_pending``, ``mbist_busy``, ``mbist_done``, ``mbist_fail``,
       ``mbist_fail_mem``
     - 1, 1, 1, 1, 7
     - in
     - From the ``status_*`` outputs of ``mud_top_mbist``
   * - ``slot_count``, ``free_slots``
     - 16, 7
     - in
     - ``SLOT_COUNT`` and ``FREE_SLOTS``
