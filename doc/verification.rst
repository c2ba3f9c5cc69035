Verification
============

The top-level testbench (``tb/mud_tb.sv``, module ``mud_tb``) drives
``mud_top`` only through its ports and checks it against the bit-accurate
model. It was written from *Margarite-MUD interface* and the specification,
not from the RTL. Every output beat is compared in order, all 256 bits and
``tlast``, with the beats that the model wrote for the same case, so a wrong
symbol, gain, index field or ordering fails the run at the beat where it first
appears.

Testbench
---------

The bench holds one instance of the design (``dut``) and five agents, one
module each.

.. list-table::
   :header-rows: 1

   * - Module
     - Port
     - Function
   * - ``mud_tb_stream_source``
     - ``s_axis_smp``, ``s_axis_chn``
     - Sends the case's beats, with random stall bursts, pacing at a fixed
       rate, a stop position, changed beats for protocol errors, and a restart
       at any beat. Counts the cycles in which an offered beat waits.
   * - ``mud_tb_stream_sink``
     - ``m_axis_sym``
     - Drives ``tready`` with random stall bursts or a hold, compares every
       accepted beat with the expected one, and checks that an offered beat
       stays valid and stable until it is accepted. Records each beat's
       acceptance time.
   * - ``mud_tb_apb_master``
     - APB
     - One access at a time, with a time-out, and a drop of the bus when
       ``presetn`` is asserted. Its outputs change 1 ns after the ``pclk``
       edge, because a change made by a task at the edge itself reaches the
       design's registers at that same edge in Verilator.
   * - ``mud_tb_tap_driver``
     - TAP
     - Moves TMS and TDI at the falling edge of ``tck`` and reads TDO before
       the rising edge that samples it, as the chip's TAP network does.

``clk_core`` runs at the period given by ``+period_ns`` (0.714 ns), ``pclk``
at 10 ns and ``tck`` at 20 ns, with start phases that depend on ``+seed``. The
``clk_core`` phase is an odd number of picoseconds and the others are even, so
no rising edge of ``clk_core`` meets one of the other clocks, and no crossing
depends on the simulator's order of events.

Monitors run through every test. The stream readies and
``m_axis_sym_tvalid`` must be low after the second ``clk_core`` edge of
``rst_core_n``, ``pready`` and ``irq`` after the third ``pclk`` edge of
``presetn``, and both readies must stay low while ``CTRL.DET_EN`` is zero.
Every APB access out of reset must take 5 to 9 ``pclk`` cycles. Once each
reset has been applied, no stream control output, ``pready`` or ``irq`` may
be unknown in the four-state simulator. A watchdog
ends the run when no beat and no APB access has completed for 40,000
``clk_core`` cycles (400,000 while MBIST is polled), or at a fixed simulated
time for each test.

Cluster bench and monitors
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level bench cannot see the cluster's ports without reaching inside
the design, so the MBIST handshake and the bundle schedule of
*Margarite-MUD interface*, section *Cluster partition*, are checked in a
bench of their own, ``tb/mud_cluster_tb.sv`` (module ``mud_cluster_tb``),
whose design is one ``mud_cluster``. It drives only the channel and MBIST
ports and holds the others at zero. Two monitors, written from the interface
and connected to the cluster's ports, raise ``$error`` at the first edge that
breaks a rule. Both start at the first edge at which ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Monitor
     - What it holds the ports to
   * - ``mud_cluster_mbist_monitor``
     - The MBIST handshake. It keeps its own record of the run that each
       ``bist_start`` and ``bist_abort`` give, and compares ``bist_busy`` and
       ``bist_done`` with it at every edge: ``bist_busy`` 3 edges after a
       start or an abort, the result exactly 5,127 edges after the start,
       and both outputs low from the second edge of a reset. It also checks
       that ``bist_fail`` rises only in a run and is cleared by the next
       start, and that ``bist_fail_mem`` holds while ``bist_fail`` is high.
   * - ``mud_cluster_bundle_monitor``
     - The bundle schedule. The eight diagonals of each bundle in layer
       order and with one slot, one ``dia_done`` for that slot after them,
       at least 15 cycles from a ``dia_done`` to the next first diagonal,
       and at most 750 cycles from the first diagonal to ``dia_done``. For a
       bundle during which no frame runs, ``dia_done`` must come 548 cycles
       after the first diagonal, plus at most one cycle for each channel
       row completed from 10 cycles before it.

The bench sends seven bundles: two one at a time, four back to back while
the engine is busy, and one after a reset. It runs MBIST to its end twice in a
row, aborts runs in mid-run, in the cycle after the start and with the
start, starts again during a run, which must be ignored, and cuts a run with
``rst_n``. It ends with ``BENCH PASS`` in about 16 us of simulated time.

The bench sends no frames, so the exact bundle time is checked only with
the memories free. With frames running the monitor would check only the
750-cycle bound, which is weak, because the time then depends on the frame
phase. The monitors were also run bound to the four clusters of the
top-level bench, where every one of the ten runs passed, but that binding
reaches inside the design and is not kept.

The bench runs in sign-off as an extra bench of the cluster partition,
listed in ``signoff/mud_cluster.toml``. Sign-off counts an extra bench in the
``bench`` and ``mutants`` checks of an ordinary run but not in a release run,
so the release's draw scores without it (17 of 20 in control logic, with 104
and 106 surviving there). The draw below was made with a configuration that
includes ``signoff/mud_cluster.toml`` and adds the same entry:

.. code-block:: toml

   [[extra_bench]]
   top = "mud_cluster_tb"
   files = ["tb/mud_cluster_mbist_monitor.sv", "tb/mud_cluster_bundle_monitor.sv", "tb/mud_cluster_tb.sv"]
   plusargs = ["+verilator+quiet"]
   timescale = "1ns/1ps"

Each monitor was seen to fail once. The two faults in ``tests/faults/``
(deliberate test faults, never applied to the design) were applied by hand
to a scratch copy of the RTL, each selected there by a plusarg, and the
cluster bench built on it failed with each monitor's message:

.. code-block:: text

   mud_cluster_tb.u_mbist_monitor: bist_done is 1, the handshake gives 0 (run from edge 3825 to 8949, aborted 0)
   mud_cluster_tb.u_bundle_monitor: slot 0 takes 568 cycles from its first diagonal to dia_done with no frame running and 0 channel rows written, 548 to 548 expected

The same copy with neither plusarg passed the cluster bench, and with the
monitors bound in the top-level bench it passed all ten runs and failed in
the same two ways (``test=mbist`` and ``test=normal``).

Test cases
~~~~~~~~~~

A run reads one case from ``tests/cases/NAME/``, which the model generates
(see *Bit-accurate model and test cases*). The four files are read with
``$readmemh``, and the first entry of each is the count of entries that
follow.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
     - Use
   * - ``regs.hex``
     - ``{position[19:0], address[11:0], data[31:0]}``
     - APB write, completed before channel beat ``position`` is sent
       (0: before any traffic)
   * - ``chn.hex``
     - ``{3'b000, tlast, tdata[127:0]}``
     - channel beats
   * - ``smp.hex``
     - ``{3'b000, tlast, tdata[191:0]}``
     - sample beats
   * - ``sym.hex``
     - ``{3'b000, tlast, tdata[255:0]}``
     - expected output beats, in order

The slot shape comes from the case's own ``SLOT_CFG`` write, and the bench
checks that the three streams hold whole slots of it. A run can name several
cases (``+case=basic,scales``), which it runs one after another, with
``DET_EN`` cleared and the registers written again between them. Slots are
independent, so a test that needs more traffic sends a case's slots again, and
expects the same beats again (``+repeat=N`` sends the whole case N times).

Runs
----

Each run ends with ``BENCH PASS``, or ``BENCH FAIL`` and the first error, as
its last line. The plusargs below are the bench's runs for sign-off, which adds
``+period_ns`` to each. Every entry also carries ``+verilator+quiet``, so that
Verilator prints no summary after the verdict.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Plusargs
     - What the run does
     - Answers
   * - ``+test=normal +case=basic,scales,edges,zero_rho,columns``
     - Register reset values, ``ID`` at a byte address with bits 1:0 set,
       and case ``basic``: two slots of two bundles and two symbols with
       every stream free, then ``STATUS``, ``SLOT_COUNT``, ``FREE_SLOTS`` and
       ``irq``. Between cases ``DET_EN`` is cleared and ``SLOT_CFG`` written
       again. Case ``scales`` has channel scales more than 2^8 apart between
       clusters and between bundles, and layers with Gram diagonals 800 to 1.
       Case ``edges`` has channel columns whose largest part is below 16,
       including a zero column in every cluster, and full-scale samples on a
       sparse channel that saturate ``m''``, ``q``, ``x``, ``z`` and
       ``lambda`` in both directions, with ``x`` beyond twice its range. Case
       ``zero_rho`` has a ``RHO`` with a zero mantissa and an exponent of 31.
       Case ``columns`` has each column's largest part at every one of the
       32 part positions in both signs, as a power of two or one below it,
       so that every layer shift from -10 to 5 is found from a single part.
     - R7, S3
   * - ``+test=normal +case=rho_change``
     - ``RHO`` and ``GAMMA`` written before a chosen header of the next slot,
       with earlier bundles of that slot already loaded.
     - S2
   * - ``+test=stalls +case=slots +seed=1``
     - Random stall bursts on all three streams (up to 40, 60 and 50 cycles)
       over three slots.
     - R1
   * - ``+test=stalls +case=rho_change +seed=2``
     - The same with other stall probabilities, while ``RHO`` and ``GAMMA``
       change between headers.
     - R1, S2
   * - ``+test=holds +case=slots,ahead``
     - The sample stream stopped three beats into a subcarrier after bundle 1,
       where bundles 0 and 1 must come out during the stop, and at the end of
       slot 0, where the whole slot must come out. Then ``m_axis_sym_tready``
       held low for 6,000 cycles from 20 beats before the end of slot 1, with
       slot 2's channel sent during the hold and ``FREE_SLOTS`` read against
       the bundles loaded and the bundles sent. Last, ``rst_core_n`` while an
       output beat waits for ``m_axis_sym_tready``, after which ``CTRL``,
       ``SLOT_COUNT`` and ``FREE_SLOTS`` read their reset values and slot 0 is
       sent again and checked from its first beat. Case ``ahead`` follows:
       66 slots of one bundle (24 subcarriers), each with its own channel
       scale, ``RHO`` and ``GAMMA``. Its channel is sent before any sample,
       so the 65th header must be held off with all 64 physical slots taken
       and ``FREE_SLOTS`` reading 0. The samples then follow, and every
       output beat is checked.
     - R1, R3
   * - ``+test=radio +case=full41 +repeat=2``
     - Two 41-bundle slots, with samples paced at one subcarrier per
       25.72 cycles across the boundary. The second slot's channel is sent
       once the first sample of the first slot has been accepted, so it is
       held off after 23 bundles, where ``FREE_SLOTS`` must read as the
       bundles loaded and sent give. Prints ``slot_overhead_cycles``.
     - R2, R3
   * - ``+test=resets +case=slots +verilator+rand+reset+2 +verilator+seed+5``
     - From a random state, all three resets together at their minimum
       lengths, with an APB access, a TAP shift and stream beats offered from
       the first cycle after each. Then in mid-traffic: ``presetn`` alone in
       each of 12 ``pclk`` cycles of a read, ``trst_n`` alone cutting an
       IDCODE shift at three points and followed at once by an IDCODE read,
       ``rst_core_n`` alone in each of 12 ``pclk`` cycles of a read with the
       next slot partly loaded, ``rst_core_n`` in each of four ``tck`` cycles
       after a TAP MBIST request (which must be dropped), and all three
       together. After each ``rst_core_n`` the registers are written again
       and both senders restart at the first beat of the slot.
     - R6, S4, S5
   * - ``+test=errors +case=basic``
     - APB errors (unmapped addresses, writes to read-only registers,
       ``SLOT_CFG`` out of range and while enabled), then a wrong ``tlast`` in
       both directions on the samples, an early ``tlast`` on the channel and a
       wrong bundle index, with the outputs still checked. ``STATUS`` write
       one to clear, ``IRQ_EN`` and ``irq``, and ``presetn`` alone while
       ``irq`` is high, after which ``irq`` must return. ``DET_EN`` cleared
       with one bundle of slot 1 loaded, where no beat may be accepted,
       ``FREE_SLOTS`` must read 63 and a valid ``SLOT_CFG`` write is refused.
       Reserved header bits in slot 1. Once the case has ended, ``SLOT_CFG``
       is changed with ``DET_EN`` cleared to the shape of case ``slots``,
       whose first slot is sent and checked.
     -
   * - ``+test=mbist +case=slots``
     - IDCODE, the instruction register's capture and BYPASS over the TAP,
       and IDCODE again through Pause-IR and Pause-DR.
       MBIST requested over APB at half of slot 0 with slot 1 loaded, with
       ``PENDING`` read at once, no stream moving between two reads that
       see ``BUSY``, and ``DONE``, ``STATUS.MBIST_DONE`` and ``irq`` at the
       end, after a TAP request made during detection has been dropped by
       ``trst_n``. Then runs started from the TAP and cut while busy by
       ``trst_n`` and by loading IDCODE, which must leave ``PENDING``,
       ``BUSY`` and ``DONE`` low within 1 us, and ``trst_n`` at 15 times
       from 8 to 36 ns after the Update-DR of a TAP request, after which no
       run may be pending, busy or done. Six runs with memory faults follow
       (see *Memory faults*). ``rst_core_n`` then ends a busy run, with a TAP
       request made during the reset that must read as waiting and be
       dropped when the core leaves reset, and every register must read its
       reset value. A run from the TAP, with ``MBIST_CTRL`` loaded again
       while busy, must end without ``FAIL``. Slot 0 is sent again and
       checked, while the TAP takes Capture-IR and Capture-DR straight to
       Exit1, selects BYPASS with EXTEST, SAMPLE and an unused code, and
       keeps TDO low in Run-Test/Idle.
     - R4, R6, S1
   * - ``+test=workload +case=full41``
     - One 41-bundle slot of full-scale random data, with every stream
       free. Prints ``subcarrier_cycles`` and the peak window.
     - R2

The locked bench holds the ten runs above. The project's own tests of the top
are kept as a patch to a copy of it. ``tests/bench/mud_tb.patch`` adds their
tests, ``tests/bench/runs.txt`` gives their plusargs, and ``make
bench-sources`` applies both to a copy in the build folder. The top's
sign-off reads that copy, so it runs the runs below with the ten above. The
patch also has every run expect ``STATUS.DRAINED`` set once its traffic has
drained, and ``IRQ_EN`` to hold six bits.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Plusargs
     - What the run does
     - Answers
   * - ``+test=drained +case=ahead``
     - Nothing set at reset, or by ``rst_core_n`` on an idle detector, with
       every ``IRQ_EN`` bit set. Two slots with the channel sent ahead, in
       which ``STATUS`` must never show ``DRAINED``, and then ``irq`` within
       10 ``pclk`` cycles of the last output beat. ``irq`` with and without
       ``IRQ_EN.DRAINED`` and after the clear, and ``SLOT_CFG`` written
       with ``DET_EN`` cleared after the drain. Reads of ``STATUS`` against
       the release of a slot's last output beat find the ``clk_core`` cycle
       of the set, where a clearing write one cycle later must clear the bit
       and one in that cycle must leave it set. Last, ``rst_core_n`` in
       mid-slot must set nothing.
     - Q4, D1
   * - ``+test=idle_tlast_status +case=zero_rho,ahead``
     - Three tests in turn, with a ``clk_core`` reset between them, because
       the bench takes at most 12 runs. ``begun_slot`` on ``zero_rho`` (one
       slot of two bundles and one symbol): bundle 0 is detected and sent
       with bundle 1's channel held back, so that all 64 physical slots are
       free while the slot has begun. ``STATUS`` must read 0 and ``irq`` stay
       low, a ``SLOT_CFG`` write with ``DET_EN`` cleared must get ``pslverr``
       and leave the register unchanged, and an MBIST request must read
       ``PENDING`` on every read until bundle 1's late channel has been
       detected and its 48 beats, checked against the case, have left. Then
       ``DRAINED`` and ``irq`` must follow within 10 ``pclk`` cycles, MBIST
       must run and pass, and ``SLOT_CFG`` must take the new value.
       ``chn_tlast`` on ``ahead``: a bundle with ``tlast`` low on every beat
       and, in the next slot, one with ``tlast`` also on beat 60 must each set
       ``STATUS.CHN_LAST_ERR`` and ``irq``, with every output beat checked.
       ``tap_status_reset``: with a stuck cell in memory 21, four failing
       runs from APB, polled on the TAP, each followed by ``rst_core_n`` of
       16 cycles at an offset of -42, -28, -14 or 0 ns from the Capture-DR
       edge of a poll. Every capture must be the failing result (``DONE``,
       ``FAIL``, memory 21) or the reset state, the result must not come back
       once the reset state has been seen, and captures during the runs must
       never show a result without ``DONE`` or ``DONE`` with ``PENDING`` or
       ``BUSY``. Last, a start over the TAP after a failed run, captured after
       a two-bit instruction scan, must not show the last run's ``DONE``
       with bit 11 clear.
     - M1, M2

Memory faults
~~~~~~~~~~~~~

The ``mbist`` run sets each fault through the macro models' fault package,
whose ``second_target`` gives the same cell fault to a second memory. Each
faulted run must show ``BUSY`` before ``DONE``, ``DONE`` cleared by the
request, no result before ``DONE``, and then ``FAIL`` with the expected
memory on APB and on the TAP, and ``STATUS.MBIST_FAIL``. A run started over
APB is disturbed while busy by ``trst_n``, an IDCODE load and ``presetn``,
none of which may stop it, and its failure must raise ``irq`` through
``IRQ_EN.MBIST_FAIL``.

.. list-table::
   :header-rows: 1

   * - Memories faulted
     - Fault
     - Started from
     - Expected
   * - 31 (cluster 1, state memory 4)
     - stuck at 1
     - APB
     - 31
   * - 76 (output buffer 4)
     - coupling, rising aggressor
     - TAP
     - 76
   * - 4 and 2 (cluster 0, channel memories)
     - stuck at 0, same cell
     - APB
     - 2, the lower of two that fail in one cycle
   * - 54 and 43 (cluster 3 channel 0, cluster 2 inverse 1)
     - stuck at 1
     - TAP
     - 43, the lower cluster
   * - 78 and 71 (gain memory, cluster 3 state memory 8)
     - stuck at 0
     - APB
     - 71, the clusters before the top
   * - 78 (gain memory)
     - coupling, falling aggressor
     - TAP
     - 78

Figures
-------

The bench prints the figures of the slot goal, and the power window, as
``FIGURE`` lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measure
   * - ``subcarrier_cycles``
     - ``workload``
     - Mean issue interval over the full-rate window: the ``clk_core``
       cycles from the first output beat of bundle 1 to the first output beat
       of bundle 40, divided by the 1,848 subcarriers issued between the last
       subcarrier of bundle 1 (96th) and the last of the slot (1,944th). A
       bundle's first beat leaves a fixed time after its last subcarrier is
       issued, so the difference is set by the issue interval alone. The run
       fails if the window is shorter than 30,000 cycles.
   * - ``slot_overhead_cycles``
     - ``radio``
     - The largest, over every slot after the first, of the cycles in which a
       paced sample beat was offered and refused for longer than one frame
       (20 cycles) at a stretch, counted whole. Shorter waits are the frame's
       own alignment. The first slot is left out, because its wait for the
       first inverse after reset is not a slot boundary.
   * - ``peak_start_ns``, ``peak_end_ns``
     - ``workload``
     - The power window, 30,000 ``clk_core`` cycles from the first output
       beat of bundle 1, inside full-rate detection. The sign-off power
       settings name these two figures.

Resets
------

The reset run follows the reset rules of the specification. Each reset is
held low for exactly its minimum length (16 ``clk_core``, 4 ``pclk`` and
1 ``tck`` cycles), from a quarter period after an edge of its own clock.
``trst_n`` therefore rises 15 ns before the next rising edge of ``tck``.

After ``rst_core_n``, the registers are back at their reset values, and both
senders restart at the first beat of the slot that the sample sender was in,
with the output checked from that slot's first beat. The beats offered in the
first cycle after the reset must wait until ``DET_EN`` is set again. A read
that ``rst_core_n`` cut must complete, and its data is not checked, because
the specification leaves it unspecified. After ``presetn``, an access started
in the first ``pclk`` cycle must return ``CTRL`` unchanged.

MBIST status crossing
---------------------

The bench's simulation gives each synchronizer of the MBIST status crossing
the same delay, so it cannot show the case in which the request and
acknowledge paths are skewed against each other and against the word.
``make status-crossing`` covers that case with a formal check of the
crossing (``tests/formal/``). It runs the real ``mud_tap`` and
``mud_tap_status`` against a model of the core's status that steps through
the controller's legal words (idle, pending, busy, done with a pass or one of
two failing memories, aborts and ``rst_core_n`` at any edge), with
``trst_n``, TMS and TDI free. Each synchronizer's first stage may keep its
old value for up to 5 extra edges, and each bit of the word that the TAP
samples may be the current value or the one at the previous ``tck`` edge.
The clocks are free apart from at least 8 ``clk_core`` edges between two
``tck`` edges (28 in the design). The property is that the TAP's copy and
the captured view are always legal words and that each new value is a word
that the core's status held since the last one, so ``FAIL`` and the memory
number always belong to the ``DONE`` they are shown with. The target runs
an unbounded proof, a bounded run of 140 steps and a cover run that must
reach a failing result taken, a take after a TAP reset and one after a core
reset in mid-poll, and word bits changing at a ``tck`` edge.
``make status-crossing-previous`` runs the same check on the TAP of commit
334ce5c, which had a synchronizer for each status level, and passes only if
the check finds a counterexample.

The check does not cover bit 11 and its stale flag, the instruction and
data register sequences or TDO, and it proves nothing for a synchronizer
that holds its old value for 6 or more extra edges: then a TAP reset, which
drops the request for one ``tck`` cycle, can end before the core has dropped
its acknowledge. In the design the core drops it within 3 ``clk_core``
cycles of the 28 in a ``tck`` cycle.

Results on the RTL
------------------

All ten runs were run on the RTL in Verilator (``--binary --timing``) and
in the four-state simulator. Every output beat matched the model in both, and
every run ended with ``BENCH PASS`` and exit status zero in the four-state
simulator. Cases ``columns`` and ``ahead`` have been run in Verilator only.
The times are wall-clock seconds of the Verilator runs made one after
another, 22.7 s together against the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Verilator
     - Four-state
     - Figures
   * - ``test=normal,case=basic,scales,edges,zero_rho,columns``
     - 1.4
     - pass
     - pass (without ``columns``)
     -
   * - ``test=normal,case=rho_change``
     - 0.6
     - pass
     - pass
     -
   * - ``test=stalls,case=slots,seed=1``
     - 1.8
     - pass
     - pass
     -
   * - ``test=stalls,case=rho_change,seed=2``
     - 1.8
     - pass
     - pass
     -
   * - ``test=holds,case=slots,ahead``
     - 3.8
     - pass
     - pass (without ``ahead``)
     - ``FREE_SLOTS`` 60 during the hold, and 0 with the channel of
       ``ahead`` held off at beat 8,256
   * - ``test=radio,case=full41,repeat=2``
     - 4.0
     - pass
     - pass
     - ``slot_overhead_cycles`` 0, channel held off at beat 9,030 with
       ``FREE_SLOTS`` 0
   * - ``test=resets,case=slots``
     - 2.4
     - pass
     - pass
     -
   * - ``test=errors,case=basic``
     - 0.9
     - pass
     - pass
     - ``FREE_SLOTS`` 63 with ``DET_EN`` cleared
   * - ``test=mbist,case=slots``
     - 4.4
     - pass
     - pass
     - MBIST busy after slots 0 and 1, with slot 2's header refused,
       ``BUSY`` low 263 ns after ``trst_n`` and 103 ns after an IDCODE load
   * - ``test=workload,case=full41``
     - 1.7
     - pass
     - pass
     - ``subcarrier_cycles`` 20.028, window 2,362 ns to 23,782 ns

The slot goal is then 0 + 27,216 x 20.028 = 545,082 cycles against
700,000. The radio run's slots have one symbol each. Their boundary is the
same as that of a 14-symbol slot, because in both the current slot's bundles
are freed only in its last symbol, so a longer run would add cycles and no new
case.

The reset run also passes from other random starts (``+verilator+seed+6``
and ``7``). In the four-state simulator the assertions of the channel writer,
the slot queue and the beat FIFO are held off until their reset is known.

Results on the final netlists
-----------------------------

``make netlist-sims`` runs MBIST, the TAP, the resets and a scan flush on the
final netlists in the four-state simulator, and measures the scan share of
both netlists. *Netlist simulations* gives each run's checks. Every run
passed on the netlists of the last whole runs, built from commit 350de58,
with the benches of commit a7f1e9c.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Target
     - What it covers
     - Pass lines
   * - ``netlist-scan``
     - All 38 chains flushed from the top's ports at the shift mode's 5 ns,
       which the bench measures on its shift clock.
     - ``38 chains flushed``, ``SCAN PASS``
   * - ``scan-share``
     - Scanned flops over all flops at both levels. The ten unscanned flops
       (the first two stages of both reset synchronizers and six TAP flops,
       all with asynchronous resets) each match a listed reason.
     - 100.000% in ``mud_cluster``, 99.887% in ``mud_top``, 99.991% over the
       whole design, ``scan share: pass``
   * - ``netlist-mbist``
     - Clean runs from APB and from the TAP, and a fault in each memory type
       and each cluster (memories 3, 31, 43, 70, 76 and 78), with the rules
       for two failing memories, each reported on APB and on the TAP. The
       stream readies stay low while busy.
     - ``NETLIST PASS mbist``
   * - ``netlist-mbist-map``
     - A stuck cell in each of the 79 memories in turn, each reported with
       its own number on both interfaces and placed in exactly the macro that
       the number names.
     - ``79 memories reported with their own numbers``, ``NETLIST PASS
       mbist_map``
   * - ``netlist-tap``
     - IDCODE from the first ``tck`` edge after ``trst_n``, every instruction
       code with its register length and capture, the pause states, IDCODE
       through a two-device chain with ``tdo`` launched at the rising edge,
       a TAP-started run aborted by ``trst_n``, by Test-Logic-Reset from TMS
       and by loading IDCODE, and requests that wait in ``PENDING`` while a
       channel bundle is loaded until each of these, or ``rst_core_n``,
       drops them.
     - ``NETLIST PASS tap``
   * - ``netlist-reset``
     - No control output unknown after the resets at their minimum lengths,
       on the RTL and on the netlists in both release orders.
     - ``NETLIST PASS reset``

The netlist runs have no delays, so they say nothing on timing.

Not covered
-----------

* A clearing write to ``STATUS`` in the cycle in which the hardware sets the
  same bit, except for ``DRAINED``, which run ``drained`` covers.
* A channel header accepted in the few cycles in which an MBIST request
  reaches the core, so that ``det_idle`` falls during the eight cycles of
  settling and MBIST must wait again.
* Memory faults in the other 71 memories on the RTL. The eight faulted
  memories cover every cluster engine and both memory groups of the top
  engine, all four memory models, both fault kinds and the three rules for
  the first failing memory. On the final netlists every memory is faulted in
  turn (see *Results on the final netlists*).

Coverage
--------

The sign-off coverage check runs the bench's runs with line and branch
coverage: at the top level the ten locked runs and the project's two, and it
counts all of the RTL. The cluster partition (``designs/mud_cluster.json``)
lists the ten locked runs and counts the instance ``u_cluster0``. Each level takes about 3 minutes with four cores.
CI runs both:

.. code-block:: sh

   signoff run signoff/mud_top.toml -j 4 --only coverage --out build/signoff/coverage_top
   signoff run signoff/mud_cluster.toml -j 4 --only coverage --out build/signoff/coverage_cluster

.. list-table::
   :header-rows: 1

   * - Level
     - Lines (%)
     - Branches (%)
     - Bar (%)
   * - ``mud_top``
     - 99.4
     - 99.0
     - 90
   * - ``mud_cluster``
     - 99.6
     - 99.2
     - 90

No run reaches the branches below (line numbers of the current RTL). The
numeric limits need cases from the model that reach them, and the rest
cannot be reached from the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Place
     - Why no run reaches it
   * - ``mud_inv_divider.sv:64``
     - A pivot below the divider's range, which needs a layer with a zero
       Gram diagonal together with a zero ``rho``.
   * - ``mud_inv_engine.sv:66``
     - A Gram part scaled up by 2^0 to 2^14 in ``scale_part``. In every case
       the parts are either scaled down or scaled up by more than 2^14.
   * - ``mud_inv_engine.sv:1082``
     - An inverse whose largest part leaves a negative exponent.
   * - ``mud_inv_engine.sv:1188``, ``mud_out_buffer.sv:277``
     - A pivot row waiting for its reciprocal or for a pending write, and a
       gain read refused in the cycle of a gain write. Both are interlocks
       that the timing of every run avoids.
   * - ``mud_top_mbist.sv:178``
     - ``det_idle`` falling while MBIST settles (see *Not covered*).
   * - ``mud_apb_bridge.sv:85``, ``mud_gain_unit.sv:271``,
       ``mud_out_buffer.sv:321``, ``mud_apb_regs.sv:102``
     - Default arms for state codes that are never assigned, and for a
       remainder of three, which the division by three never leaves.

Mutants that no run can catch
-----------------------------

The sign-off mutation check draws one-bit changes in the RTL. The changes
below survive every run, and none of them can change a port in any legal
run, so no test is added for them. The numbers are those of the default draw
at commit 39f77bd, in which the runs catch 27 of the 30 mutants drawn over all
modules and 17 of the 20 in control logic. The draw includes enables of the
top's clock gates (for example the descriptor gate of the output buffer, which
a run catches), and none of them survives. A mutant of a gate's test enable is
set aside by the check, because ``scan_en`` is held low in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why the ports never show it
   * - 5
     - ``mud_frame_seq.sv``: ``filter_layer`` read from stage 1 of the
       matched-filter label pipeline instead of stage 9
     - At 16 lanes, the count of the sign-off runs, ``phase`` steps once a
       cycle through the frame. The label of a valid matched-filter output
       comes from a cycle with ``phase`` below 8, and stage 1 holds the label
       of the cycle eight later in the same frame, whose ``phase`` has the
       same three low bits. The vector unit reads the label only with
       ``filter_valid``. The lane-count runs do not include this mutant.
   * - 6
     - ``mud_gain_unit.sv``: ``gain_done`` stuck at one
     - Issue waits for the inverse of all four clusters as well. The Gram
       diagonals leave each engine at least 380 cycles before its inverse,
       and the gain unit writes the bundle's gains within about 250 cycles
       of the last one, so the gains are always ready first.
   * - 21
     - ``mud_slot_list.sv``: reset value of ``free_slot``
     - The register takes the lowest free slot in the first cycle after
       reset, and no header is accepted until an APB write sets ``DET_EN``.
       Physical slot numbers are not visible at the ports.
   * - 90
     - ``mud_cluster_mbist.sv``: ``rf_done`` dropped from the done term
     - ``rf_finished`` holds the same event. The 64-word register files
       finish long before the 256-word SRAMs, so the term is already set.
   * - 102
     - ``mud_inv_divider.sv``: ``triple`` loaded in every cycle, not only
       in ``SETUP``
     - ``triple`` is read only in ``STEP``, and ``divisor`` changes only at a
       start, which always passes through ``SETUP`` again.
   * - 106
     - ``mud_out_buffer.sv``: ``sym_valid`` falls on ``m_axis_sym_tready``
       while ``port_reset_n`` is low
     - ``port_reset_n`` leads the output buffer's reset by two cycles, and in
       those cycles ``m_axis_sym_tvalid`` is already low. What the false
       acceptance changes is cleared by the reset two cycles later, and only
       an APB read cut by ``rst_core_n``, whose data is unspecified, could
       see it.

The cluster partition has a draw of its own over the cluster's modules, with
the runs seen through ``u_cluster0``, and the cluster bench (see `Cluster
bench and monitors`_) run as an extra bench. For that draw at commit 888ce90
the runs catch 28 of the 30 mutants drawn over all modules and 19 of the 20
in control logic (17 of the 20 with the top-level bench alone, which is the
figure that binds at a release, because an extra bench does not count
there). Three of the catches are hangs. The cluster bench catches mutant 104 (``done`` set in every
running cycle of the cluster MBIST engine) and mutant 106 (``first_index``
not cleared on leaving ``DRAIN`` in the inversion engine), which survived
every run of the top-level bench, by the messages of its two monitors. Case ``columns`` catches a stuck bit in the channel writer's
magnitude of one coefficient part, which only a column whose largest part is
that part, at a negative power of two of 2^10 or more, can show. Case
``ahead`` catches an inverted clock enable of physical slot 53's bundle
parameters, which only a run with 54 bundles loaded at once, each with
parameters of its own, can show. The changes below survive.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no test catches it
   * - 12
     - ``mud_round_shift.sv`` in the rounding of the ``rho`` term of ``q``:
       left-shift clamp of 16 taken as 24
     - The clamp acts only for a left shift above 16, which needs an exponent
       of 16 or more in the ``rho`` term of ``q``. The matched-filter shift
       ``t`` holds that exponent at ``15 - bitlen(RHO_MANT)`` or below (see
       *Detection algorithm and number formats*, section Local solve), and
       with a zero mantissa the product is zero.
   * - 20
     - ``mud_rf_64x64.sv``: write clock of a dual register file inverted
     - The write moves to the falling edge, half a cycle early, with the
       same registered address and data. The bench simulates without delays,
       and no entry is read in the cycle in which it is written, so only the
       timing of the write changes.
   * - 109
     - ``mud_rf_64x64.sv``: write enable of operand register file 1 stuck
       at one
     - Every cycle writes the held ``q`` word to the tag that the solve slot
       named 30 cycles earlier, the delay of the real write. A row gets such
       a write outside its own updates only before its first update, after
       its last read, or between an update and the next read with no other
       ``q`` collected in between, where the word is the row's own. Solve 1
       takes its operand from ``q_hold``, not from this memory. In MBIST the
       extra write goes to the address read in the same cycle, the read
       returns the old word, and the element's own write of the same value
       follows. After the last read-only element the memory is written again
       before any read.

Floorplan check
---------------

``make check`` runs ``scripts/check_floorplan.tcl`` on each level's routed
DEF, or its placed one before routing. Besides utilization, pin sides, macro
placement, the PLL keep-out, the supply and signal layers and the scan
chains, it finds every channel: a gap across which a macro or block edge
faces another one, or the core edge, and which is narrower than the core in
that direction. It prints each channel with its width, length, rows and
placed cells (taps, fill and decap are not counted). It fails when a channel
over 12 um holds no placed cell, when a channel without rows is over 12 um and
when a channel with rows is under 14 um. It also fails a row segment without a
tap cell. The end caps are the kit's tap cell too, so they count as taps,
because the segments that ``cut_rows`` leaves beside a macro often get no tap
of the checkerboard.

On the placed top of release 1.0 the check fails the two 10.5 um lanes
between the output buffer and the east clusters, which then had rows (856
and 735 cells):

.. code-block:: text

   channel u_out_buffer.g_ram[2].u_ram.u_ram to u_cluster2, 10.50 um wide, 42.00 um long: 156 rows, 856 cells
   channel u_out_buffer.g_ram[5].u_ram.u_ram to u_cluster2, 10.50 um wide, 42.00 um long: 155 rows, 735 cells
   FAIL: channels with rows at least 14 um wide (2 narrower: {u_out_buffer.g_ram[2].u_ram.u_ram to u_cluster2, 10.50 um wide, 42.00 um long, 156 rows} {u_out_buffer.g_ram[5].u_ram.u_ram to u_cluster2, 10.50 um wide, 42.00 um long, 155 rows})
   pass: 1810 row segments, each with a tap (0 without: )
   floorplan check: 1 failed

Each of the lanes' row segments held an end cap at either end but no tap of
the checkerboard. The top's floorplan now removes the lanes' 335 row
segments, so the lanes only route. The die, the clusters, the memories and
the pin edges are unchanged. On the placed top of commit c033191, built
with the cluster of release 1.0, both levels pass:

.. code-block:: text

   channel u_out_buffer.g_ram[2].u_ram.u_ram to u_cluster2, 10.50 um wide, 42.00 um long: 0 rows, 0 cells
   channel u_out_buffer.g_ram[5].u_ram.u_ram to u_cluster2, 10.50 um wide, 42.00 um long: 0 rows, 0 cells
   pass: channels without rows at most 12 um (widest 10.50 um; 0 wider: )
   pass: channels with rows at least 14 um wide (0 narrower: )
   pass: 1475 row segments, each with a tap (0 without: )
   floorplan check: all passed

The placer puts the cells that the lanes held elsewhere in the spine. The
top's placed setup slack fell from +56.1 ps (release 1.0) to +26.0 ps, and
its hold slack from +2.1 to +1.7 ps. That layout was not taken beyond
placement, so its routed timing is not yet known.

The tap rule was seen to fail on a copy of that placed DEF with the two end
caps of one row segment removed
(``FAIL: 1475 row segments, each with a tap (1 without: {274.212-289.440 at y 120.150})``).
The channel rules were seen to fail on a copy of the top's ``5_route.def`` in
which every logic cell of the two mid-height channels was moved into the
spine, with the rows left in place. You run the check by hand from the
project's root with the environment that ``make check`` gives the top
(``make -n -o place check`` prints it), with ``FLOW_BUILD`` set to the folder
of the copy, which also holds the top's ``bumps.txt``:

.. code-block:: sh

   FLOW_LEVEL=mud_top FLOW_BUILD=$COPY ... openroad -no_splash -exit scripts/check_floorplan.tcl

.. code-block:: text

   channel u_cluster0 to u_cluster1, 19.42 um wide, 272.16 um long: 56 rows, 0 cells
   channel u_cluster2 to u_cluster3, 19.42 um wide, 272.16 um long: 56 rows, 0 cells
   FAIL: 27 channels, every one over 12 um holds placed cells (2 empty: {u_cluster0 to u_cluster1, 19.42 um wide, 272.16 um long} {u_cluster2 to u_cluster3, 19.42 um wide, 272.16 um long})
   pass: channels without rows at most 12 um (widest 10.00 um; 0 wider: )
   floorplan check: 1 failed

With the rows at the height of those channels removed too, the second rule
fails as well (``FAIL: channels without rows at most 12 um (widest 20.02 um;
4 wider: ...)``), because the band between the output buffer and the gain
memory loses its rows with them.

The check does not judge the short row segments that stay in the output
buffer's pin channels above, between and below its two rows of memories
(22 segments of 6 um, each with its end caps), because they lie outside the
gaps between facing memories.

Flat timing
-----------

``make flat-timing`` times the whole detector flat: the top's final netlist
with the four cluster instances linked from the cluster's final netlist, each
level with its own extracted parasitics, in both modes at SS and FF. It reads
the top's SDC of each mode behind the built tree, so the port budgets are the
sign-off's. The SDC counts each budget from the register nearest the mean
clock arrival (early and late averaged) of the registers that the clock
reaches when it is read. Each mode and corner therefore runs twice, once for
each reference:

.. list-table::
   :header-rows: 1

   * - Reference
     - Registers in the mean
     - Who counts from it
   * - ``flat``
     - both levels' (8,722 top and 99,796 cluster registers on ``clk_core``)
     - the chip's clock tree, which balances against every register
   * - ``top``
     - the top's own
     - the top's sign-off

For the ``top`` reference the script cuts ``clk_core`` at the root buffer
inside each cluster while the SDC is read, and joins it again before timing.
It fails if a cluster register is still clocked at that point, or, for the
``flat`` reference, if none is. Every path from an input that is not a clock
and every path to an output is judged for setup and hold, and any negative
slack fails. Each session prints its reference arrival and the worst port
path of each check. The ``flat`` session also judges the paths between
registers as before, sorted into those across levels and those within one.

``FLAT_BUILD`` names another build folder whose final layouts are timed (it
is only read, and the netlists and SPEF are written under your own build
folder), and ``FLAT_SDC_DIR`` another folder of the two top SDC files.

On the layouts of release 1.0 (the closure run of commit a67ab82) the check
fails. Nine channel-stream inputs miss their budget against the mean over
both levels, while sign-off, which counts from the top's own mean, passes
them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Reference arrival, flat / top
     - Port setup, flat / top
     - Port hold, flat / top
     - Between registers, setup / hold
   * - func SS
     - 521.8 / 506.6 ps
     - **-5.7** / +12.0 ps (``s_axis_chn_tvalid``)
     - +46.1 / +46.1 ps (``paddr[7]``)
     - +25.3 / +15.0 ps
   * - func FF
     - 342.0 / 323.3 ps
     - +120.2 / +140.8 ps
     - +9.7 (``m_axis_sym_tdata[54]``) / +15.6 ps
     - +231.1 / +6.5 ps
   * - shift SS
     - 521.8 / 506.6 ps
     - +3043.6 / +3005.3 ps
     - +46.1 / +46.1 ps
     - +96.5 / +15.0 ps
   * - shift FF
     - 342.0 / 323.3 ps
     - +3510.7 / +3493.8 ps
     - +9.7 / +15.6 ps
     - +359.8 / +6.5 ps

.. code-block:: text

   FAIL: func_SS setup at ports against the flat mean: worst -5.7 ps from s_axis_chn_tvalid to u_antenna_dist.chn_port_base[11]$_SDFFE_PP0P_/D, 9 failing endpoints
   pass: func_SS setup at ports against the top mean: worst 12.0 ps from s_axis_chn_tvalid to u_antenna_dist.chn_port_base[11]$_SDFFE_PP0P_/D, 0 failing endpoints
   flat timing: FAIL

The two means differ by 15.2 ps at SS, and the failing paths lose 17.7 ps
between the two references. The miss is listed in ``signoff/pending``, and
*Margarite-MUD integration notes*, section Port budgets, gives the budget that
the block meets against that reference.

The port rule was seen to fail on a copy of the func SDC with the channel
stream's input budget raised from 355 to 380 ps (``FLAT_SDC_DIR`` on the copy,
the same layouts), against the top's own mean:
``FAIL: func_SS setup at ports against the top mean: worst -13.0 ps from
s_axis_chn_tvalid to u_antenna_dist.chn_port_base[11]$_SDFFE_PP0P_/D, 23
failing endpoints``.

Running the bench
-----------------

Build the bench with Verilator from the project's root, with the RTL, the
macro models in ``tb/macros`` and the bench files, and ``mud_tb`` as the top:

.. code-block:: sh

   verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module mud_tb \
       -Mdir build/bench -o mud_tb FILES
   build/bench/mud_tb +test=normal +case=basic +period_ns=0.714

Run it from the project's root, so that it finds ``tests/cases``. Errors are
printed as they occur with the simulated time in ns, and an output mismatch
gives the beat's position, the expected and the seen fields and every symbol
that differs. The bench also runs in the four-state simulator with the same
plusargs.

List the macro models' fault package (``tb/macros/mud_macro_fault_pkg.sv``)
before the other files. The reset run's random start state relies on
Verilator's default ``--x-initial unique``, which its plusarg
``+verilator+rand+reset+2`` turns into random values.
