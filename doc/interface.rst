Margarite-MUD interface
=======================

Margarite-MUD (module ``mud_top``) detects eight layers from 64 receive antennas
for one 60 MHz carrier. You feed it frequency-domain antenna samples and
per-bundle channel estimates on two AXI4-Stream inputs, and it returns the
detected symbols with per-layer gains on one AXI4-Stream output. Software
configures it over APB. MBIST is started from APB or from the IEEE 1149.1 TAP.
This page gives everything that can be seen at the ports and registers. The
algorithm and number formats are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 1.4 GHz core clock. Every stream port is synchronous to it.
   * - ``rst_core_n``
     - in
     - Active-low reset of the ``clk_core`` domain. Asserted asynchronously,
       released through a synchronizer. Minimum low time: 16 ``clk_core`` cycles.
   * - ``pclk``
     - in
     - 100 MHz APB clock, asynchronous to ``clk_core``.
   * - ``presetn``
     - in
     - Active-low reset of the ``pclk`` domain. Asserted asynchronously,
       released through a synchronizer. Minimum low time: 4 ``pclk`` cycles.
   * - ``tck``
     - in
     - 50 MHz test clock, asynchronous to the other two.
   * - ``trst_n``
     - in
     - Active-low TAP reset. Asserted and released directly (no synchronizer).
       Minimum low time: 1 ``tck`` cycle.

Antenna samples
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_smp_tdata``
     - 192
     - in
     - Eight complex samples. Sample ``k`` occupies bits ``24k+23:24k``, with
       the real part in ``24k+11:24k`` and the imaginary part in
       ``24k+23:24k+12``, both 12-bit two's complement.
   * - ``s_axis_smp_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``s_axis_smp_tready``
     - 1
     - out
     - Beat accepted when high together with ``tvalid``.
   * - ``s_axis_smp_tlast``
     - 1
     - in
     - High on the last beat (beat 7) of every subcarrier.

A subcarrier is eight beats. Beat ``b`` holds antennas ``8b`` to ``8b+7``, so
beats ``2c`` and ``2c+1`` belong to cluster ``c``. Subcarriers arrive in
ascending order within an OFDM symbol, symbols in ascending order within a slot,
and slots one after another with no gap or header. The detector counts beats,
subcarriers and symbols itself from the slot configuration (``SLOT_CFG``).
A ``tlast`` on any other beat, or a missing ``tlast`` on beat 7, sets
``STATUS.SMP_LAST_ERR`` when the beat passes from the detector's four-beat
input buffer to the clusters. That can be long after the beat was accepted,
while the clusters wait for a bundle's inverse, and is always before that
subcarrier's output beats. The beat is still used in the position that the
detector's own count gives it.

Channel estimates
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_chn_tdata``
     - 128
     - in
     - Header beat or four complex channel coefficients.
   * - ``s_axis_chn_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``s_axis_chn_tready``
     - 1
     - out
     - Beat accepted when high together with ``tvalid``.
   * - ``s_axis_chn_tlast``
     - 1
     - in
     - High on the last beat (beat 128) of every bundle.

A bundle is 129 beats: one header beat, then 128 coefficient beats. Bundles of a
slot arrive in ascending bundle index, and the first bundle of slot ``n+1``
follows the last bundle of slot ``n``.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``31:0``
     - ``NOISE_VAR``
     - Noise variance per complex sample, unsigned, 8 fractional bits, in
       sample LSB squared.
   * - ``37:32``
     - ``BUNDLE``
     - Bundle index within the slot. A value other than the expected one sets
       ``STATUS.CHN_INDEX_ERR``; the expected index is used.
   * - ``127:38``
     - reserved
     - Ignored.

Coefficient beat ``k`` (``k`` = 0 to 127, counted after the header) holds layer
``u = k / 16`` and antennas ``4(k mod 16)`` to ``4(k mod 16)+3``. Coefficient
``j`` of the beat occupies bits ``32j+31:32j``: real part in ``32j+15:32j``,
imaginary part in ``32j+31:32j+16``, both 16-bit two's complement. A coefficient
``H`` stands for a channel gain of ``H / 256`` sample LSBs per unit of the
transmitted symbol. A ``tlast`` on any beat other than beat 128, or a missing
``tlast`` on beat 128, sets ``STATUS.CHN_LAST_ERR``. The beat is still used in
the position that the detector's own count gives it. Because the detector
frames the stream by its own count of beats and bundles, a sender that has
lost the framing leaves the detector in a begun slot, so ``DRAINED`` stays
clear, ``SLOT_CFG`` is refused and an MBIST request stays pending until the
count reaches the end of a slot or ``rst_core_n`` is applied.

Detected symbols
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_axis_sym_tdata``
     - 256
     - out
     - Eight symbol estimates of one layer with the layer's gain.
   * - ``m_axis_sym_tvalid``
     - 1
     - out
     - Beat valid. Once high it stays high, with stable data, until accepted.
   * - ``m_axis_sym_tready``
     - 1
     - in
     - Demapper ready.
   * - ``m_axis_sym_tlast``
     - 1
     - out
     - High on the last beat of every OFDM symbol.

.. list-table:: Output beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``191:0``
     - ``SYMBOLS``
     - Estimate ``i`` (subcarrier ``8g+i`` of the bundle) in bits
       ``24i+23:24i``: real part in ``24i+11:24i``, imaginary part in
       ``24i+23:24i+12``, 12-bit two's complement with 8 fractional bits, in
       units of the transmitted symbol.
   * - ``207:192``
     - ``GAIN``
     - Layer gain ``d/(d+sigma^2)``, unsigned, 16 fractional bits, saturated
       at ``0xFFFF``.
   * - ``210:208``
     - ``LAYER``
     - Layer ``u``.
   * - ``213:211``
     - ``GROUP``
     - Group ``g`` of eight subcarriers within the bundle (0 to 5).
   * - ``219:214``
     - ``BUNDLE``
     - Bundle index within the slot.
   * - ``223:220``
     - ``SYMBOL``
     - OFDM symbol index within the slot.
   * - ``255:224``
     - reserved
     - Zero.

Beats leave bundle by bundle in the order of the input. Within a bundle of one
symbol they go layer by layer, and within a layer by group, so a full bundle is
48 beats and the half-full last bundle of a 60 MHz carrier is 24.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``paddr``
     - 12
     - in
     - Byte address; bits 1:0 are ignored.
   * - ``psel``, ``penable``, ``pwrite``
     - 1
     - in
     - APB control.
   * - ``pwdata``
     - 32
     - in
     - Write data.
   * - ``prdata``
     - 32
     - out
     - Read data, valid with ``pready``.
   * - ``pready``
     - 1
     - out
     - Access complete. Every access takes the ``clk_core`` handshake and
       completes in 5 to 9 ``pclk`` cycles while the core is out of reset,
       counted from the setup phase to the cycle in which ``pready`` is high,
       both included.
   * - ``pslverr``
     - 1
     - out
     - Error response, valid with ``pready``.
   * - ``irq``
     - 1
     - out
     - Level interrupt, registered on ``pclk``. It is unknown until
       ``presetn`` and ``rst_core_n`` have both been applied with their
       clocks running, so mask it until then.

Hold-offs
---------

An input stream is held off (``tready`` low) in the cases below. The sender
must keep the refused beat and everything after it. The specification derives
the buffering that this asks of each sender (section *Buffering asked of the
senders*): up to 18 bundles (2,322 beats) of the next slot's channel, and about
35 subcarriers (280 beats) of samples while a bundle's inverse is formed.

.. list-table::
   :header-rows: 1

   * - Stream
     - Held off while
   * - both
     - ``rst_core_n`` is low or its release has not yet reached the logic,
       ``DET_EN`` is zero, or MBIST is running
   * - channel
     - the next beat is a header and no physical bundle slot is free
   * - channel
     - the next beat is the first header of a slot and an MBIST request is
       pending
   * - samples
     - the clusters' sample buffers hold two subcarriers that wait for their
       bundle's inverse or for room in the output buffer

``m_axis_sym_tvalid`` waits only for ``m_axis_sym_tready``. Once high it stays
high, with stable data, until the beat is accepted or ``rst_core_n`` is
asserted.

After ``rst_core_n`` both senders must drop any pending beat and restart at the
first beat of the same slot, the sample sender at the slot's first subcarrier
and the channel sender at the slot's first header, and software must write the
registers again. A sender that is not restarted this way gets its beats
counted from the slot's start.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write of one to a ``STATUS`` bit, and hardware setting it in the
       same cycle
     - The bit stays set.
   * - APB write of one to ``STATUS.DRAINED``, and the detector becoming
       idle in the same cycle
     - ``DRAINED`` stays set, as the other bits do.
   * - APB write of ``RHO`` or ``GAMMA``, and a channel header accepted while
       the write crosses into ``clk_core``
     - The bundle takes either the old or the new value, and uses that one
       value for its inverse, ``s_b``, solves and dual updates. Later
       headers take the new value.
   * - APB write of ``SLOT_CFG``, and traffic
     - The write is refused with ``pslverr`` and has no effect while
       ``DET_EN`` is one, while any physical slot is in use, or while a slot
       has begun and not finished (its first bundles have arrived and its
       later ones have not).
   * - MBIST request, and traffic
     - Every slot whose channel has begun to arrive is finished. The next
       slot's first header is refused, and MBIST starts only when the
       detector is idle, with no slot begun and not finished, all 64
       physical slots free and the output buffer empty. Both input
       streams are held off while it runs. Detection then resumes with the
       held beats, and no accepted data is lost.
   * - MBIST requested from the TAP, and a TAP reset or an instruction change
     - The TAP run is aborted. A run started from APB is not.
   * - Channel writes, the inversion engine's reads and the matched filter,
       on the channel memory
     - The matched filter owns 8 cycles of each 20-cycle frame. Channel writes
       take the other 12 first and the inversion engine's reads the rest. The
       order changes only when a bundle's inverse is ready, never a result.
   * - The inversion engine's writes and the local solves, on the inverse memory
     - The solves own 12 cycles of each frame, and the engine writes in the
       other 8. A bundle is issued only after its inverse is written.
   * - An APB access, and ``rst_core_n``
     - An access that the core has not taken waits with ``pready`` low and is
       performed after the reset. A write that the core had taken is lost with
       the reset of the registers; read data of such an access is undefined.
   * - An APB access, and ``presetn``
     - The access takes effect fully or not at all, and gets no ``pready``.
       The core takes no access from the moment ``presetn`` is asserted until
       the ``pclk`` domain has left reset, so the resets can be released in
       any order, at power-up too.

Registers
---------

Every register is 32 bits wide. An access to an address that is not listed, or
a write to a read-only register, completes with ``pslverr`` high, has no effect
and reads zero. Bits that the table does not name are ignored on writes and read
as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4D554401``
     - Block identifier.
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - 0: ``DET_EN``, detection enabled. While it is zero both input streams
       are held off.
   * - ``0x008``
     - ``SLOT_CFG``
     - RW
     - ``0x000E0798``
     - 11:0 ``SUBCARRIERS`` per symbol, a multiple of 24 from 24 to 3072;
       19:16 ``SYMBOLS`` per slot, 1 to 14. A write while ``DET_EN`` is one,
       while ``FREE_SLOTS`` is below 64 or a slot has begun and not
       finished, or with a value out of range, gets ``pslverr`` and no
       effect.
   * - ``0x00C``
     - ``RHO``
     - RW
     - ``0x00100100``
     - 11:0 mantissa, 20:16 exponent. ``rho = mantissa * 2^(exponent-16)`` in
       sample LSB squared. Taken at each accepted channel header.
   * - ``0x010``
     - ``GAMMA``
     - RW
     - ``0x00000080``
     - 7:0, ``gamma = GAMMA / 128``. Taken at each accepted channel header.
   * - ``0x014``
     - ``STATUS``
     - RW1C
     - 0
     - 0 ``SMP_LAST_ERR``, 1 ``CHN_LAST_ERR``, 2 ``CHN_INDEX_ERR``,
       3 ``MBIST_DONE``, 4 ``MBIST_FAIL``, 5 ``DRAINED``.
       Writing one clears a bit. A bit that hardware sets in the cycle of a
       clearing write stays set.
   * - ``0x018``
     - ``IRQ_EN``
     - RW
     - 0
     - 5:0, one enable per ``STATUS`` bit. ``irq``
       is high while any enabled ``STATUS`` bit is set.
   * - ``0x01C``
     - ``MBIST_CTRL``
     - WO
     - 0
     - 0 ``START``: writing one requests MBIST. Reads zero without error.
   * - ``0x020``
     - ``MBIST_STATUS``
     - RO
     - 0
     - 0 ``PENDING`` (requested, waiting for idle), 1 ``BUSY``, 2 ``DONE``,
       3 ``FAIL``, 14:8 first failing memory (0 to 78). ``FAIL`` and the memory
       number read zero until ``DONE`` is set.
   * - ``0x024``
     - ``SLOT_COUNT``
     - RO
     - 0
     - 15:0 slots completely sent on ``m_axis_sym``, wrapping.
   * - ``0x028``
     - ``FREE_SLOTS``
     - RO
     - 64
     - 6:0 free physical bundle slots.

``DRAINED`` is set in the cycle in which the detector becomes idle, which is
when every physical slot is free, the channel stream is at the first header
of a slot (so no slot has begun and not finished), and nothing is held in the
channel path, the issue control, the gain unit or the output buffer. This is
the condition that lets MBIST start and, with ``DET_EN`` zero, lets
``SLOT_CFG`` take a write. Samples that wait for the next slot's channel do
not keep the detector busy. The idle state from reset sets nothing. With
``IRQ_EN.DRAINED`` set, ``irq`` rises within 10 ``pclk`` cycles of the drain's
last output beat.

Memory numbering for ``MBIST_STATUS``: cluster ``c`` has memories ``18c`` to
``18c+17`` (channel 0 to 5, inverse 6 to 8, state 9 to 17), and the top has 72
to 77 for the output buffer and 78 for the gain memory.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tck``, ``trst_n``
     - in
     - Test clock and reset (see above).
   * - ``tms``, ``tdi``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - Launched on the rising edge of ``tck`` (see the integration notes).

The instruction register is 4 bits long and captures ``0101``. The
instructions (``IDCODE`` after reset, ``MBIST_CTRL``, ``MBIST_STATUS`` and
``BYPASS`` for every other code) and their data registers are given in
*Margarite-MUD test access*, section TAP, which is part of this interface.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. Zero in functional operation.
   * - ``test_mode``
     - 1
     - in
     - Test mode. Zero in functional operation.
   * - ``scan_in``
     - 38
     - in
     - Chain inputs. Chains 0 to 31 are the clusters' (8 each, cluster ``c``
       has ``8c`` to ``8c+7``), 32 to 35 the top's ``clk_core`` chains, 36 the
       ``pclk`` chain and 37 the ``tck`` chain.
   * - ``scan_out``
     - 38
     - out
     - Chain outputs.

Cluster partition
-----------------

``mud_cluster`` is hardened once and placed four times (``u_cluster0`` to
``u_cluster3``). Every port is registered inside the cluster at its edge, and
every port is on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``
     - 1
     - in
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, from the top's reset synchronizer.
   * - ``smp_valid``
     - 1
     - in
     - Sample beat for this cluster.
   * - ``smp_half``
     - 1
     - in
     - 0 for antennas 0 to 7 of the cluster, 1 for 8 to 15.
   * - ``smp_data``
     - 192
     - in
     - Eight samples, packed as on ``s_axis_smp_tdata``.
   * - ``chn_valid``
     - 1
     - in
     - Channel beat for this cluster.
   * - ``chn_header``
     - 1
     - in
     - The beat opens bundle slot ``chn_slot``; ``cfg_rho`` and ``cfg_gamma``
       are valid and ``chn_data`` is ignored.
   * - ``chn_slot``
     - 6
     - in
     - Physical bundle slot.
   * - ``chn_layer``
     - 3
     - in
     - Layer of the coefficient beat.
   * - ``chn_quarter``
     - 2
     - in
     - Antennas ``4q`` to ``4q+3`` of the cluster.
   * - ``chn_data``
     - 128
     - in
     - Four coefficients, packed as on ``s_axis_chn_tdata``.
   * - ``cfg_rho``
     - 17
     - in
     - Snapshot of ``RHO`` for the opened slot: exponent in 16:12, mantissa in 11:0.
   * - ``cfg_gamma``
     - 8
     - in
     - Snapshot of ``GAMMA`` for the opened slot.
   * - ``seq_frame``
     - 1
     - in
     - First cycle of a 20-cycle frame.
   * - ``seq_issue``
     - 1
     - in
     - With ``seq_frame``: a new subcarrier starts its matched filter in this frame.
   * - ``seq_tag``
     - 6
     - in
     - In-flight index of the issued subcarrier.
   * - ``seq_slot``
     - 6
     - in
     - Physical bundle slot of the issued subcarrier.
   * - ``cns_o_valid``
     - 1
     - out
     - Two local values ``w`` of one solve.
   * - ``cns_o_tag``
     - 6
     - out
     - In-flight index.
   * - ``cns_o_solve``
     - 2
     - out
     - Solve number, 1 to 3.
   * - ``cns_o_pair``
     - 2
     - out
     - Layers ``2p`` and ``2p+1``.
   * - ``cns_o_data``
     - 64
     - out
     - ``w`` of layer ``2p`` in 31:0 and of ``2p+1`` in 63:32; each value has
       its real part in the low 16 bits, 16-bit two's complement with 8
       fractional bits.
   * - ``cns_i_valid``, ``cns_i_tag``, ``cns_i_solve``, ``cns_i_pair``
     - 1, 6, 2, 2
     - in
     - Consensus ``z`` returned by the fusion node, labelled as ``cns_o``.
       Solve 3's consensus is not returned.
   * - ``cns_i_data``
     - 48
     - in
     - ``z`` of layer ``2p`` in 23:0 and ``2p+1`` in 47:24, packed as a
       sample, 12-bit two's complement with 8 fractional bits.
   * - ``dia_valid``
     - 1
     - out
     - One Gram diagonal.
   * - ``dia_slot``
     - 6
     - out
     - Physical bundle slot.
   * - ``dia_layer``
     - 3
     - out
     - Layer.
   * - ``dia_data``
     - 32
     - out
     - ``G[u,u]`` of this cluster in sample LSB squared, unsigned, 8 fractional
       bits, saturated.
   * - ``dia_done``
     - 1
     - out
     - The inverse of slot ``dia_done_slot`` is written.
   * - ``dia_done_slot``
     - 6
     - out
     - Physical bundle slot.
   * - ``bist_start``
     - 1
     - in
     - Start March C- on the cluster's 18 memories (pulse).
   * - ``bist_abort``
     - 1
     - in
     - Stop MBIST and return the memories to the datapath (pulse).
   * - ``bist_busy``
     - 1
     - out
     - MBIST running.
   * - ``bist_done``
     - 1
     - out
     - MBIST finished since the last start (held).
   * - ``bist_fail``
     - 1
     - out
     - A memory failed since the last start (held).
   * - ``bist_fail_mem``
     - 5
     - out
     - First failing memory of the cluster (0 to 17).
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - The cluster's eight chains.

In the rules below, a port's value is the one taken at a rising edge of
``clk_core``, and edge ``n + k`` is the ``k``-th edge after edge ``n``.

MBIST handshake
~~~~~~~~~~~~~~~

The top starts and aborts the cluster's engine with one-cycle pulses, and the
cluster answers on ``bist_busy``, ``bist_done``, ``bist_fail`` and
``bist_fail_mem``. A run takes exactly 5,127 cycles from its start to its
result (see the specification, section *Cluster MBIST timing*).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - At edge ``n``
     - Then
   * - ``bist_start`` high, ``bist_abort`` low and no run in progress
     - The start is taken. At edge ``n + 3`` ``bist_busy`` rises, and
       ``bist_done`` and ``bist_fail`` are low.
   * - a start taken, with no abort or reset after it
     - ``bist_busy`` stays high to edge ``n + 5126``. At edge ``n + 5127``
       it is low and ``bist_done`` is high, in the same edge.
   * - ``bist_abort`` high during a run, at least three edges before its
       result
     - At edge ``n + 3`` ``bist_busy`` is low, and ``bist_done`` stays low.
   * - ``bist_start`` high together with ``bist_abort``, or while a run is in
       progress
     - Nothing. A run is in progress at edge ``n`` when ``bist_busy`` is high
       at edge ``n + 2``.
   * - ``rst_n`` low
     - From edge ``n + 2`` ``bist_busy``, ``bist_done`` and ``bist_fail``
       are low, until a start is taken. A start at an edge where ``rst_n``
       is low, or at the first edge where it is high again, is not taken.

``bist_done`` is never high while ``bist_busy`` is high. ``bist_fail`` rises
only at an edge that follows one with ``bist_busy`` high, which includes the
edge at which the result appears. While ``bist_fail`` is high,
``bist_fail_mem`` names one memory (0 to 17) and does not change.
``bist_done``, ``bist_fail`` and ``bist_fail_mem`` then hold until the next
start is taken.

Bundle schedule
~~~~~~~~~~~~~~~

The inversion engine takes one bundle at a time. It gives the bundle's eight
Gram diagonals on ``dia_valid`` in layer order, 0 to 7, all with the bundle's
slot on ``dia_slot``, and then one ``dia_done`` with the same slot on
``dia_done_slot``. The first diagonal of the next bundle comes at least
15 cycles after that ``dia_done``.

The time from a bundle's first diagonal (edge ``d``) to its ``dia_done``
depends on the memory cycles that the engine gets (see the specification,
section *Inversion schedule*):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - ``dia_done`` at edge
   * - ``seq_frame`` low at every edge from ``d - 19`` to the ``dia_done``
     - ``d + 548 + w``, where ``w`` is at least 0 and at most the number of
       coefficient beats with ``chn_quarter`` 3 (channel rows completed)
       from edge ``d - 10`` to the edge before the ``dia_done``
   * - any other
     - at most ``d + 750``

Frames run back to back in detection, and the time then also depends on
where the bundle falls in the frames.

``dia_valid`` and ``dia_done`` are low from the second edge at which
``rst_n`` is low until the reset ends, and a bundle cut by the reset gives
no ``dia_done``.
