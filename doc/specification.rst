Margarite-MUD specification
===========================

Margarite-MUD detects the eight uplink layers of one 60 MHz carrier at 30 kHz
subcarrier spacing from 64 receive antennas. The radio unit's baseband chip
carries two detectors, one for each carrier. Detection uses decentralized
ADMM. Four identical cluster partitions of 16 antennas each keep the channel,
the inverse and the duals of their own antennas, and a top level in a
north-south spine between them distributes the antennas, fuses the four local
results into a consensus and orders the detected vectors for the demapper. The
block is built in ASAP7 for 1.4 GHz and has about 320,000 placed cells and 79
SRAM macros.

What you see at the ports and registers is given in *Margarite-MUD
interface*. Every number format, rounding and saturation is given in
*Detection algorithm and number formats*, and the bit-accurate model in
``model/`` is the reference for both. This document gives the design behind
them, its floorplan, power grid and clocking, and the sizes and margins that
they rest on.


Detection
---------

Within a four-RB bundle (48 subcarriers) the channel is taken as constant.
For cluster ``c`` with channel slice ``H_c`` (16 antennas by 8 layers),
antenna vector ``y_c``, ADMM penalty ``rho`` and dual step ``gamma``, a
subcarrier is detected in six steps:

#. Once per slot and bundle, the cluster forms ``G_c = H_c^H H_c`` and stores
   ``B_c = (G_c + rho I)^-1``.
#. Matched filter: ``m_c = H_c^H y_c``.
#. Local solve ``k`` (``k`` = 1, 2, 3):
   ``x_c = B_c (m_c + rho (z - lambda_c))``, with ``z`` and ``lambda_c`` zero
   before the first solve.
#. The cluster sends ``w_c = x_c + lambda_c`` to the fusion node, which
   returns ``z = s_b * (w_0 + w_1 + w_2 + w_3)`` with
   ``s_b = 1 / (4 + sigma_b^2 / rho)`` from the bundle's noise variance.
#. Dual update after solves 1 and 2: ``lambda_c = lambda_c + gamma (x_c - z)``.
#. The third ``z`` is the detected vector. It leaves with the bundle's layer
   gains ``g_u = d_u / (d_u + sigma_b^2)``, where ``d_u`` is the sum over the
   clusters of ``G_c[u,u]``.

Each cluster stores every layer's column of the channel with a shift ``s_u``
of its own, kept per cluster, physical bundle slot and layer, and the inverse
with one exponent ``E`` per cluster and physical bundle slot. The matched
filter's output is scaled by one shift ``t`` per cluster and physical bundle
slot, set by the slot's strongest layer and ``rho``. A weak layer therefore
keeps its precision beside a strong one, and ``w_c`` reaches the fusion node
in symbol units without an exponent.

Every value ``rho``, ``gamma`` and ``sigma_b^2`` that a bundle uses is the one
taken when that bundle's header was accepted (see `Bundle slots`_).


Data flow
---------

A bundle's channel arrives as one header beat and 128 coefficient beats. The
issue control takes a free physical bundle slot (0 to 63) for it, and takes
``RHO``, ``GAMMA`` and the header's noise variance for that slot. The antenna
distribution sends each coefficient beat to the cluster that owns its four
antennas. The cluster's channel writer finds each layer's shift, rounds the
column to 12+12 bits and writes one 384-bit row per layer into the channel
memory. Once the eighth row of a bundle is written, the inversion engine forms
the Gram matrix, adds ``rho``, inverts it and writes four inverse rows, the
exponent and the matched-filter shift ``t``, which it sets from the largest
weighted row sum of the Gram matrix. It sends the eight Gram diagonals to the gain unit, which sums the
four clusters' diagonals and writes ``s_b`` and the eight gains into the gain
memory. The bundle is ready when all four clusters have reported its inverse
written and its bundle values are in the gain memory.

A subcarrier arrives as eight sample beats, and beats ``2c`` and ``2c+1`` go
to cluster ``c``. The issue control issues a subcarrier at the start of a
frame once its eight beats are held in the clusters, its bundle is ready and a
row of the output buffer is reserved for it. The four clusters then run the
matched filter and three local solves on it in a fixed schedule (see
`Frame`_). After each solve every cluster sends ``w`` to the fusion node, two
layers a cycle. The fusion node sums the four, scales by ``s_b``, rounds and
broadcasts ``z`` back after solves 1 and 2, and writes the third ``z`` into
the output buffer. The output buffer sends each bundle of a symbol layer by
layer, with the layer's gain, and frees the bundle's physical slot after the
last beat of the slot's last symbol that uses it.

Detection is the same for every bundle, so the data flow above has no special
case for the half-full last bundle of a 60 MHz carrier, which has three groups
of eight subcarriers instead of six.


Units
-----

.. list-table:: Cluster units (``mud_cluster``)
   :header-rows: 1

   * - Unit
     - Function
   * - lane array
     - ``LANES`` complex multipliers (16 planned), the matched-filter adder
       tree and the two 8-input solve trees.
   * - inversion engine
     - Gram matrix (576 complex products) and the regularized 8x8 Hermitian
       inverse of one bundle, with one reciprocal unit, in at most 750 cycles.
   * - vector unit
     - Forms ``m + rho (z - lambda)`` and updates ``lambda``, two complex
       values a cycle.
   * - frame sequencer
     - Runs the frame (20 cycles at 16 lanes) and arbitrates the memory
       ports.
   * - channel writer
     - Per-layer shift, rounding and row assembly of the channel beats.
   * - sample buffer
     - Holds the sample beats of the cluster's 16 antennas until issue.
   * - cluster MBIST
     - March C- on the cluster's 18 memories.

.. list-table:: Top units (``mud_top``)
   :header-rows: 1

   * - Unit
     - Function
   * - antenna distribution
     - Stream input registers and skid buffers, broadcast of beats to the
       clusters.
   * - issue control
     - Bundle-slot mapping and free list, subcarrier issue, output-space
       reservation, the idle state for MBIST.
   * - fusion node
     - Four-way sum, bundle scale, rounding and broadcast of ``z``.
   * - gain unit
     - Sums the Gram diagonals, computes ``s_b`` and ``g_u``, writes the gain
       memory.
   * - output buffer
     - Double buffer that orders each bundle layer by layer for the demapper.
   * - APB registers
     - Configuration, status and interrupt in ``clk_core``, behind a
       request-acknowledge bridge from ``pclk``.
   * - top MBIST
     - March C- on the seven top memories, start, abort and status of the
       four cluster engines, and the answer to the TAP's status polls.
   * - TAP
     - IEEE 1149.1 controller with BYPASS, IDCODE and the MBIST data
       registers, and a copy of the MBIST status that it polls.

The behaviour of the top units in detail is given in *Top-level units*, and
MBIST, the TAP, the APB bridge and the resets of ``pclk`` and ``tck`` in
*Margarite-MUD test access*.


Memories
--------

The block has 79 SRAM macros, 18 in each cluster and 7 at the top. Each macro
sits behind a wrapper that holds its MBIST multiplexers. Read data appears one
cycle after the read and is registered again before use.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - channel slices
     - ``fakeram_256x128``
     - 6 per cluster
     - Two banks of three. Three macros side by side form a 384-bit row of
       16 coefficients of 12+12 bits. One row per layer, 8 rows a bundle,
       64 bundle slots.
   * - local inverses
     - ``fakeram_256x128``
     - 3 per cluster
     - 384-bit rows. Row ``r`` holds rows ``2r`` and ``2r+1`` of ``B``,
       4 rows a bundle, 64 bundle slots.
   * - matched filter, duals, estimates
     - ``fakeregfile_64x64``
     - 9 per cluster
     - Three groups of three, each group a 192-bit row of 8 values of 12+12
       bits, one row per in-flight tag (64). Both ports on ``clk_core``.
   * - output double buffer
     - ``fakeram_256x64``
     - 6 at top
     - Two halves of three, each half 256 rows of 192 bits, one detected
       vector a row. 480 rows are used, as ten regions of 48, one for each
       bundle of a symbol.
   * - bundle values
     - ``fakeram7_64x256``
     - 1 at top
     - One row per bundle slot: ``s_b``, the eight gains and the noise
       variance.

That is 4 x 18 + 7 = 79 macros. The MBIST numbering of ``MBIST_STATUS`` is
given in *Margarite-MUD interface*.

The inverse rows have no spare bits, so each cluster keeps the shifts of its
bundle slots in register arrays. For each of the 64 bundle slots they hold
``E`` (0 to 63, 6 bits), the matched-filter shift ``t`` (-1 to 31, 6 bits),
the eight layer shifts ``s_u`` (-10 to 5, kept in 5 bits each), ``rho``
(17 bits) and ``gamma`` (8 bits), which is 77 bits a slot and 4,928 flip-flops
a cluster. The top keeps each slot's ``s_b``, formed when the slot's header
is accepted from the ``rho`` taken with it, in the gain memory.

The kit's Liberty for these macros is typical-only, so their timing carries a
10% derate and every timing or power figure that rests on them is an
estimate.

.. list-table:: Macro sizes from the kit's abstracts
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1

Every one of them has its signal pins on M4 along its west edge (the edge of
its height) and its supply straps on M4 across its full width. A cluster's
macros cover 9 x 1,404.5 + 9 x 234.1 = 14,747 um2 and the top's cover
6 x 702.2 + 1,556.1 = 5,770 um2.


Frame
-----

A lane is one complex multiplier, and a memory row holds 16 coefficients, so
at 16 lanes one row feeds every lane in one cycle. The matched filter reads one
channel row per layer and gives one output a cycle for 8 cycles. A local solve
reads one inverse row a cycle, which holds two rows of ``B``, and its two
8-input trees give two outputs a cycle for 4 cycles. One subcarrier therefore
takes 8 + 3 x 4 = 20 cycles, and detection runs in fixed 20-cycle frames. The
assignment of the frame's cycles to the matched filter and the three solves is
given in *Detection algorithm and number formats* (section Frame). The memory
ports follow from it:

.. list-table::
   :header-rows: 1

   * - Frame cycles
     - Lane array
     - Channel memory
     - Inverse memory
   * - 0 to 7
     - matched filter of the subcarrier issued in this frame
     - read by the matched filter
     - written by the inversion engine
   * - 8 to 19
     - solves 1, 2 and 3 of three older subcarriers
     - written by the channel writer, read by the inversion engine
     - read by the solves

Frames run back to back during detection whether or not a subcarrier is
issued. A frame without an issue leaves its matched-filter cycles empty and
still runs the solves of the older subcarriers, so the last subcarriers of a
slot drain without a new one behind them. A subcarrier issued in frame ``f``
has its last solve in frame ``f+5`` and leaves the clusters with the end of
that frame.

A subcarrier's solve ``k+1`` starts 44 cycles after its solve ``k`` (two frames
and four cycles). In those 44 cycles the four pairs of ``x`` leave the lane
array over 4 cycles, ``w`` crosses the consensus loop (at most 10 cycles, 8
planned), and the vector unit updates ``lambda`` and forms the next ``q``.
These steps are estimated at about 26 of the 44 cycles, which leaves about 18
cycles of margin for the solve and vector-unit pipelines. The matched filter's
outputs have 28 cycles until solve 1.

A subcarrier is in the clusters for six frames and in the fusion node and
output path for a few cycles more, so about eight subcarriers are in flight.
Their state lives in the 64-row register files, indexed by the tag (the issue
count modulo 64), which leaves room for the spacing to grow.

Lane count
~~~~~~~~~~

The number of lanes is the parameter ``LANES`` of ``mud_cluster``. It is 16
as planned, and the requirements accept 8 to 18. Elaboration stops with an
error for any other value. The top instantiates the cluster without an
override, so you choose another count by defining the macro ``MUD_LANES``
(for example ``MUD_LANES=8``), which the parameter takes as its default.
``make lanes-bench`` runs the top-level bench at 8, 12, 16 and 18 lanes in
this way.

A memory row always holds 16 coefficients. With fewer lanes, the lane array
takes each row in ``PASSES = ceil(16 / LANES)`` passes, one a cycle. In pass
``k`` lane ``j`` multiplies the coefficient at row position
``k x LANES + j``, and a lane whose position lies past 15 adds nothing. The
products are added by row position in the same two 8-position trees as at 16
lanes, and the trees' sums are carried over the passes of a row. Each
matched-filter output and each solve pair therefore leaves the array once
every ``PASSES`` cycles, with the same value bit for bit as at 16 lanes,
because the same products are added. Every step of the frame (a cycle of the
table above) lasts ``PASSES`` cycles, so a frame takes ``20 x PASSES``
cycles.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``PASSES``
     - Lanes built
     - Frame cycles
     - Slot cycles without overhead
   * - 8 to 15
     - 2
     - ``LANES``
     - 40
     - 1,088,640
   * - 16
     - 1
     - 16
     - 20
     - 544,320
   * - 17 and 18
     - 1
     - 16
     - 20
     - 544,320

At 17 and 18 lanes, a lane past the sixteenth would never get a coefficient.
Those lanes are not built, and the cluster is the 16-lane one.

The matched filter and the solves read their row again in every pass of a
step. The channel memory is then free for the channel writer and the
inversion engine in 12 x ``PASSES`` cycles of a frame, and the inverse memory
for the engine's writes in 8 x ``PASSES``. Only the last pass of a step hands
its token to the vector unit, which therefore works unchanged at every lane
count. The consensus of solve ``k`` has 88 cycles instead of 44 before solve
``k+1`` starts. One margin shrinks with two passes. Solve 1 takes its operand
from the held matched-filter vector ``q_hold``, which the next subcarrier's
matched filter replaces. At one pass the lanes read it for the last time in
frame cycle 14 and it is replaced in cycle 20. At two passes these are cycles
26 and 28.

The top must start frames at the cluster's frame length. The issue control
takes it from the same macro, ``20 x ceil(16 / MUD_LANES)`` cycles, and 20
cycles when the macro is not defined. The fusion node and the output buffer
follow the valid and pair labels of the consensus and need no change at any
lane count. The antenna distribution counts a sample-buffer entry as free 20
cycles after its issue, while the cluster releases it 11 cycles after the
issue at one pass and 19 at two, so that count stays behind the cluster at
both frame lengths. *Runs*, section *Lane counts*, gives the runs at each
count.


Bundle slots
------------

The channel, inverse, shift and bundle-value memories hold 64 physical bundle
slots, and a 60 MHz carrier uses 41 bundles a slot. When a channel header is
accepted, the issue control takes a physical slot from its free list for that
bundle and records for it the slot's noise variance, ``RHO`` and ``GAMMA``.
Those values are used for that bundle's inverse, ``s_b``, solves and dual
updates, in every symbol of the slot. A write to ``RHO`` or ``GAMMA`` therefore
takes effect at the next header accepted after the write, and never changes a
bundle whose header came before it. A header accepted while the write crosses
from ``pclk`` to ``clk_core`` takes either the old or the new value, and the
whole bundle uses that one value.

``SLOT_CFG`` can change only while ``DET_EN`` is zero and the detector is
idle (``det_idle``), which is when every physical slot is free and no slot has
begun and not finished, so no slot is ever framed by two values. Free slots
alone are not enough, because with one-symbol slots a bundle's physical slot
is freed as soon as its own output has left, and all 64 can be free while the
slot's later bundles have not arrived. A write at any other time gets
``pslverr`` and has no effect.

``STATUS.DRAINED`` lets firmware wait on ``irq`` for the detector to drain
before it changes ``SLOT_CFG``. The register block keeps the previous cycle's
value of ``det_idle``, the same condition that lets MBIST start (see
`Memory test`_), and sets ``DRAINED`` in the cycle in which ``det_idle``
rises. The kept value resets to one, because the detector is idle from reset
on, so reset sets nothing. As for the other ``STATUS`` bits, a set in the
cycle of a clearing write wins, and ``IRQ_EN`` bit 5 enables the bit on
``irq``.

With 41 bundles a slot, 23 bundles of the next slot can be loaded and
inverted while the current slot is detected. A physical slot is freed only
after the output buffer has sent the last beat that uses it, which is in the
slot's last symbol, so a bundle's gains stay valid while its vectors wait for
the demapper. The remaining 18 bundles of the next slot are then accepted one
by one as the current slot's bundles are freed. A subcarrier is issued only
once its bundle is ready, so in steady state detection does not wait at a slot
boundary. After reset, the first subcarrier waits for one header, 128
coefficient beats and one inversion, about 900 cycles.

``FREE_SLOTS`` gives the number of free physical slots. ``SLOT_CFG`` allows
up to 3,072 subcarriers, which is 64 bundles a slot. A slot of ``n`` bundles
leaves ``64 - n`` bundles of the next slot to be loaded ahead, so at 64 bundles
nothing of the next slot is loaded before the current slot's last symbol, and
detection waits at every slot boundary.

Hold-offs
~~~~~~~~~

Each input stream is held off (``tready`` low) in the cases below. The sender
must keep the refused beat and what follows it, and the buffering this asks
of the sender is derived in `Sizes and margins`_.

.. list-table::
   :header-rows: 1

   * - Stream
     - Held off while
   * - both
     - the clock domain is in reset, ``DET_EN`` is zero, or MBIST is running
   * - channel
     - no physical bundle slot is free, at a header
   * - channel
     - an MBIST request is pending, at the first header of a slot (see
       `Memory test`_)
   * - samples
     - the sample buffers are full, because issue waits for the bundle's
       channel and inverse or for space in the output buffer

The output stream waits only for the demapper. Once ``tvalid`` is high it
stays high with stable data until the beat is accepted, except when
``rst_core_n`` is asserted.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 0.714 ns (1.4 GHz)
     - datapath, memories, APB registers, MBIST engines, both streams
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB bridge, ``irq``
   * - ``tck``
     - 20 ns (50 MHz)
     - TAP

The three clocks are asynchronous to each other. ``clk_core`` enters at the
north edge beside the PLL keep-out, and ``pclk`` and ``tck`` on the west edge
with the ports they serve.

Every crossing uses one of three schemes, each behind a wrapper:

* a two-flop synchronizer for a single level (``mud_sync2``),
* a request-acknowledge handshake with four phases for APB accesses, MBIST
  commands and the MBIST status, in which the data is stable before its
  request or acknowledge is synchronized,
* status that is stable before the level that qualifies it is synchronized
  (``STATUS`` to ``irq``).

``tck`` starts each transfer of the MBIST status. The core loads the whole
status word (``PENDING``, ``BUSY``, ``DONE``, ``FAIL`` and the memory number)
in the edge that raises its acknowledge and holds it until the next request,
so the TAP never takes a mix of two states.

Clock gates are wrapped ICGs (``mud_clock_gate``) whose test enable is
``scan_en``. A clock gate must be enabled while its domain is in reset, so that
the synchronous reset reaches the flip-flops behind it.

Clock gates at the top
~~~~~~~~~~~~~~~~~~~~~~

A register bank of the top that loads in fewer than half the cycles of a
full-rate frame (20 ``clk_core`` cycles at 16 lanes) sits behind a clock gate.
Its enable is the bank's load condition over every reader of the bank, so the
gain unit's memory read register loads after a read by the unit itself or by
the output buffer. An enable is formed from registers through a few gates and
never from a port or a crossing, because the gate's clock pin lies upstream of
the bank and its enable path loses that branch's insertion delay. A queue or a
register set with wide entries has a gate on each entry. A table of narrow
entries has one gate and keeps its write decode, because 64 gates would draw
more clock power than the rows that they stop.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Flip-flops
     - Loads on
     - Clock gates
   * - Antenna distribution
     - sample port register
     - 193
     - every cycle
     - none
   * - 
     - channel port register
     - 137
     - every cycle
     - none
   * - 
     - sample buffer, 4 entries
     - 772
     - a push into the entry
     - one an entry
   * - 
     - sample bus to the clusters (``smp_data``)
     - 192
     - a beat sent to a cluster
     - one
   * - 
     - channel beat to the clusters
     - 139
     - a channel beat
     - one
   * - 
     - header fields and expected bundle
     - 104
     - a header beat
     - one
   * - Issue control
     - bundle-to-slot ring
     - 384
     - a header
     - one for the ring
   * - 
     - slot readiness
     - 320
     - a header, an inverse done or a bundle's gains done
     - one
   * - 
     - subcarrier position and issue labels
     - 65
     - an issue
     - one
   * - 
     - region descriptor
     - 19
     - the first issue of a bundle
     - one
   * - Slot free list
     - free map and count
     - 71
     - a header or a slot release
     - one
   * - Fusion node
     - slot of each tag
     - 384
     - an issue
     - one for the table
   * - 
     - sum, scale and round pipeline
     - 1,066
     - cluster results in 12 of the 20 cycles
     - none
   * - Gain unit
     - diagonal queues, 4 x 8 entries
     - 1,096
     - a push into the entry
     - one an entry
   * - 
     - header job
     - 84
     - a header
     - one
   * - 
     - pair sums
     - 75
     - a queue pop
     - one
   * - 
     - diagonal sums, 8 layers
     - 272
     - the pair of the layer
     - one a layer
   * - 
     - job slot
     - 6
     - a pair
     - one
   * - 
     - divider operands
     - 93
     - the start of a division
     - one
   * - 
     - divisor
     - 49
     - the start of a division
     - one
   * - 
     - remainder and quotient bits
     - 64
     - the start or a step of a division
     - one
   * - 
     - scale table and the job's scale
     - 1,040
     - a bundle scale
     - one for the table
   * - 
     - gains, 8 layers
     - 128
     - the gain of the layer
     - one a layer
   * - 
     - finished slot
     - 6
     - the gain-row write
     - one
   * - 
     - memory read register (``row_data``)
     - 176
     - the cycle after a read by the unit or by the output buffer
     - one
   * - 
     - noise variance and scale of the job
     - 48
     - the unit's own read
     - one
   * - Output buffer
     - region descriptors, 10
     - 190
     - reservation of the region
     - one a region
   * - 
     - row of a vector, 4 pairs
     - 192
     - a pair of solve 3
     - one a pair
   * - 
     - gains of the bundle
     - 128
     - the gain row
     - one
   * - 
     - read data
     - 192
     - a row read
     - one
   * - 
     - beat symbols, 8 rows
     - 192
     - the row of the position
     - one a row
   * - 
     - output register
     - 266
     - a beat loaded while ``m_axis_sym_tvalid`` is low
     - one
   * - Datapath units
     - counters, pointers, state, valid flags
     - 284
     - most cycles, or a few flip-flops
     - none
   * - Test and registers
     - MBIST controller, APB registers and bridge, TAP, reset stages
     - 415
     - see below
     - none

The synthesis of commit 39f77bd has 96 clock gates ahead of 6,747 of the
top's 8,842 flip-flops (76%, *Runs*, section Clock gating at the top).

The output register loads a beat only while it is empty, so
``m_axis_sym_tready`` reaches the valid flip-flop alone and never a gate's
enable, and beats leave at most one every two cycles. ``reg_rdata`` must hold
its value through a core reset, which a gate enabled in reset would not allow.
The memory test controller (179 flip-flops, about 0.25 mW at peak) is idle in
detection and the configuration registers load only on APB writes, but both
are left ungated, against the rule above. That is a known miss of small
power, listed in *Margarite-MUD integration notes*.

Every gate is enabled in reset, so a bank without a reset takes its input in
each cycle of a reset. No such bank is read before it loads again. At the
ports only ``m_axis_sym_tdata`` and ``m_axis_sym_tlast`` show it, while
``m_axis_sym_tvalid`` is low.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - all three at 5 ns (200 MHz)

Both modes are signed off. Every flip-flop is a scan flip-flop except the
asynchronously reset flip-flops of the reset synchronizers and of the TAP
controller's state, because no ASAP7 scan flip-flop has an asynchronous reset.
The two further flip-flops after each reset synchronizer are scan flip-flops,
so in test the reset that the logic sees is loaded through the chains like any
other state. The 38 chains are listed in *Margarite-MUD interface*. Every
cluster chain and every top ``clk_core`` chain stays on ``clk_core``, and the
``pclk`` and ``tck`` flip-flops have a chain each, so no chain crosses a clock
domain.

The order of the flip-flops on a chain is free, since a tester learns it from
the final netlist. The layout takes each chain's share of flip-flops by
location after global placement and orders it again once the clock tree is
built: depth first through the tree, the subtree with the later mean clock
arrival first at each branch, and by nearest neighbour within a leaf. Almost
every shift hop then stays within one leaf or between neighbouring leaves,
which needs no hold buffer.

Resets
~~~~~~

Each reset is active low and belongs to one clock domain. ``rst_core_n`` and
``presetn`` are asserted asynchronously and released through a synchronizer
(``mud_reset_sync``) in their own domain. The synchronizer's output then passes
two further flip-flops without asynchronous reset before any logic uses it,
because the asynchronous assertion would otherwise reach synchronously reset
flip-flops at an arbitrary time. Without them a ``tvalid``, a ``tready``,
``pready`` or a clock-gate enable could go metastable on the cycle that the
reset arrives. Every other flip-flop with a reset has a synchronous one.

``trst_n`` resets and releases the TAP controller's state flip-flops directly.
IEEE 1149.1 lets the test system move TMS from the first rising edge of
``tck`` after TRST* rises, and a synchronizer would drop those first TMS
values. The TAP's other flip-flops are reset synchronously while the
controller is in Test-Logic-Reset.

After the synchronizer's two further flip-flops the ``clk_core`` reset passes
through two register stages to the top's logic and two to each cluster (port
``rst_n``). Each cluster registers ``rst_n`` once more before its flip-flops,
so the clusters leave reset one cycle after the top. The cluster's input
registers add the same stage to everything that the top sends, so the
clusters miss nothing in that cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Keeps running
     - Minimum low time
   * - ``rst_core_n``
     - every ``clk_core`` flip-flop of the top and the clusters: streams,
       issue control, free list, fusion node, output buffer, registers,
       MBIST engines and the ``clk_core`` sides of the crossings
     - the APB bridge's ``pclk`` side, ``irq``'s register and the TAP
     - 16 ``clk_core`` cycles, with ``clk_core`` running
   * - ``presetn``
     - the APB bridge's ``pclk`` side and ``irq``
     - every register and all of detection, the TAP
     - 4 ``pclk`` cycles, with ``pclk`` running
   * - ``trst_n``
     - the TAP controller at once, then the instruction register (to IDCODE)
       and the TAP's data registers
     - detection, the registers, the APB bridge and an MBIST run started from
       APB
     - 1 ``tck`` cycle

The memories have no reset. Their contents are unknown after power-up and
are never read before they are written, because every physical slot is free
after reset.

Reset of ``clk_core`` alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^

After ``rst_core_n`` is asserted, every ``clk_core`` flip-flop of the top is
reset on the fifth edge and every one in the clusters on the sixth (see
below). Both stream readies and ``m_axis_sym_tvalid`` are gated with the
synchronizer's output and are low after the second edge. A beat
that either input accepted before then is discarded with the rest of the
domain's state. Every output vector that the demapper had
not accepted is lost, and ``m_axis_sym_tvalid`` may fall without its beat
being accepted, which AXI4-Stream allows during reset.

Both stream senders must drop their pending beats when ``rst_core_n`` is
asserted, and restart at the first beat of one slot: the sample sender with
that slot's first subcarrier and the channel sender with that slot's first
header. The detector's counts start from zero at that slot, and it has no
other way to find a slot boundary. Software must write the configuration
again, because ``CTRL``, ``SLOT_CFG``, ``RHO``, ``GAMMA``, ``IRQ_EN`` and
``STATUS`` return to their reset values and both streams stay held off until
``DET_EN`` is set.

An MBIST run in progress ends without a result, and a TAP request for MBIST
that is still raised when the domain leaves reset is acknowledged and
dropped. An APB access that the ``clk_core`` side had taken before the reset
completes, a write being undone by the reset and a read returning an
unspecified value. An access that it had not taken, or that starts while the
domain is in reset, holds ``pready`` low until the domain has left reset, and
is then performed on the registers as the reset left them. The access time
in *Margarite-MUD interface* holds only while ``clk_core`` runs out of
reset.

The minimum of 16 cycles is derived as follows. The asynchronous assertion
clears the synchronizer at once. The two further flip-flops take 2 edges, the
distribution stages 2 and the synchronous reset 1, so every flip-flop of the
top is reset on the fifth edge. The cluster's reset register adds 1, so every
flip-flop of the clusters is reset on the sixth edge, with 10 cycles to spare.
After ``rst_core_n`` rises, the synchronizer, the two further flip-flops and
the distribution keep the top in reset for 6 more edges and the clusters for
7, so the release adds to the length and never shortens it. Every clock gate
is enabled in reset, so gated flip-flops see the same edges. The crossings to
``pclk`` and ``tck`` are four-phase handshakes whose ``clk_core`` side goes to
idle (acknowledge low) in reset, except the answer to the TAP's status polls.
That answer has no reset at all, so it goes on answering through a core reset
with the reset state, and a reset never changes the word while the TAP may be
taking it. The handshakes need no edge of the other clock during the reset,
because the other side acts on the level that it finds afterwards.

Reset of ``pclk`` alone
^^^^^^^^^^^^^^^^^^^^^^^

``presetn`` resets only the APB bridge's ``pclk`` side and ``irq``. The
registers are in ``clk_core`` and keep their values, and detection goes on.
``pready`` and ``irq`` are low after the third ``pclk`` edge that follows the
assertion, and ``irq`` stays low until six ``pclk`` cycles after the release.
An access cut off by ``presetn`` has taken effect in full if the ``clk_core``
side had already taken it, and not at all otherwise. Software cannot tell
which, so it must repeat the access. The bridge's ``pclk`` side starts a new
request only after it has seen the acknowledge low, so a stale acknowledge
delays the first access after ``presetn`` rather than completing it.

The minimum of 4 cycles covers the 3 edges that reach every ``pclk``
flip-flop (2 further flip-flops and the synchronous reset). The request falls
on the third edge, and the ``clk_core`` side sees it through its two-flop
synchronizer and drops its acknowledge about 4 ``clk_core`` cycles (3 ns)
later, still inside the fourth ``pclk`` cycle. The handshake is therefore idle
before the ``pclk`` side leaves reset, which takes 4 more edges after
``presetn`` rises. If ``clk_core`` is stopped or in reset at that time, the
first access waits until it runs, as above.

Reset of ``tck`` alone
^^^^^^^^^^^^^^^^^^^^^^

``trst_n`` puts the TAP controller in Test-Logic-Reset and drops its MBIST
request as soon as it is asserted, and the instruction register takes IDCODE
at the first ``tck`` edge. An MBIST run that was started from the TAP is
aborted, because the controller's Test-Logic-Reset state reaches ``clk_core``
as a synchronized level. A run started from APB and the published MBIST result
are not affected, nor are detection and the registers. The TAP's copy of the
MBIST status is cleared to zero, and the TAP polls the core again once the
controller has left Test-Logic-Reset.

The minimum of 1 cycle (20 ns) is enough because the controller's flip-flops
are reset without a clock. The TAP's other flip-flops are reset on the first
rising edge of ``tck`` at which the controller is in Test-Logic-Reset, and the
controller is still in that state at the first rising edge after ``trst_n``
rises, whatever TMS is. The abort level reaches ``clk_core`` within 3 cycles
(2.1 ns). It stays asserted after ``trst_n`` rises because the instruction is
then IDCODE, and loading the MBIST instruction again takes more than four
``tck`` cycles. ``trst_n`` must rise at least 10 ns before a rising edge of
``tck``, the same budget as TMS.

Resets together
^^^^^^^^^^^^^^^

The resets may be asserted and released in any order and at any time. The
rules above hold for each domain whatever the others do. After all three, the
block is in the state that the reset values in *Margarite-MUD interface*
describe, with every physical slot free and the output buffer empty.


Memory test
-----------

MBIST runs March C- on all 79 memories: the top engine on its seven, and the
four cluster engines on their 18 each, started and aborted together by the top
engine. It is requested from APB (``MBIST_CTRL.START``) or from the TAP. MBIST
overwrites the channels, inverses and gains of every physical slot and the
output buffer, so it starts only when nothing in them is still needed:

#. After a request, the detector finishes every slot whose channel has begun
   to arrive, and refuses the first header of the next slot. Samples of the
   slots being finished are still accepted.
#. MBIST starts when the detector is idle (``det_idle``): no slot has begun
   and not finished, all 64 physical slots are free and the output buffer is
   empty. From the request to the start, ``MBIST_STATUS.PENDING`` is set.
#. While MBIST runs, both stream readies are low and no subcarrier is issued.
#. When it finishes or is aborted, the memories return to the datapath and the
   refused header is accepted as usual. Every slot is free at that point, so
   no memory content from before MBIST is used.

The issue control reports idle when the slots and the output buffer are in
that state, and the top MBIST engine starts once the detector has stayed idle
for 8 cycles with the streams held. The run takes about 5,150 ``clk_core``
cycles (3.7 us).

While ``DET_EN`` is zero the streams are held off and a started slot cannot
finish, so a request stays pending until ``DET_EN`` is set again and the slot
is done. A request made while a run is pending or busy is ignored.

A run is aborted by ``rst_core_n``. A run started from the TAP is also
aborted, or dropped while pending, when the TAP leaves the MBIST instructions
or enters Test-Logic-Reset. An aborted run leaves ``DONE`` low, and the
published result stays that of the last completed run. The instructions, data
registers and status are given in *Margarite-MUD test access*.

Cluster MBIST timing
~~~~~~~~~~~~~~~~~~~~

A cluster engine's run is as long as March C- on its 256-word SRAMs, because
the 64-word register files finish first. Every operation takes one cycle, so
the two backgrounds take 2 x 10 x 256 = 5,120 cycles. The last reads are
compared in the next 3 cycles, and the input and output port registers, the
start and the result register add 4, so a run takes 5,127 cycles from the
edge that takes ``bist_start`` to the edge at which ``bist_done`` is seen.
A pulse on ``bist_start`` or ``bist_abort`` takes 3 cycles to reach
``bist_busy``, one for each port register and one for the engine's own
state. An abort ends the run in the same cycle in which it would have
finished, so only an abort that reaches the engine after the result has no
effect. The reset reaches the outputs in 2 cycles, through the cluster's
reset register. The rules that follow at the cluster's ports are given in
*Margarite-MUD interface*, section *MBIST handshake*.


Sizes and margins
-----------------

Every figure in this section is derived from the requirements and the kit's
abstracts. None is measured yet. Figures that rest on the SRAM models are
estimates, because those models are typical-only.

Throughput
~~~~~~~~~~

A 60 MHz carrier at 30 kHz spacing has 162 RBs, which is 1,944 subcarriers in
41 bundles (the last one half full). A 0.5 ms slot has 14 symbols, so a slot
carries 1,944 x 14 = 27,216 subcarrier vectors in 0.5 ms x 1.4 GHz = 700,000
cycles. At 20 cycles each, detection takes 544,320 cycles, 78% of the slot.
The radio delivers one subcarrier every 700,000 / 27,216 = 25.7 cycles on
average. The output buffer sends a beat in about 11 cycles, so a bundle of a
symbol (48 beats) leaves in about 528 of the 960 cycles that its detection
takes.

The slot goal is the specification's:

``slot_overhead_cycles + 27,216 x subcarrier_cycles <= 700,000``

``subcarrier_cycles`` is the mean issue interval over the sustained run's
full-rate window, and ``slot_overhead_cycles`` counts the cycles of a slot in
which ready samples wait for a bundle's inverse, in a run that crosses a slot
boundary. Both come from the testbench's ``FIGURE`` lines of those names. At
20 cycles a subcarrier the goal leaves 700,000 - 544,320 = 155,680 cycles for
the overhead. With no overhead it allows up to 25.7 cycles a subcarrier.

A full-rate subcarrier takes one frame, so a slot takes
``slot_overhead_cycles + 27,216 x 20 x PASSES`` cycles (see `Lane count`_).
Even with no overhead the goal needs a frame of at most 25 cycles, which only
one pass gives, that is 16 to 18 lanes. At 8 to 15 lanes a frame takes 40
cycles and a slot at least 1,088,640 cycles, 388,640 over the goal. Sixteen
lanes are therefore kept as the planned value. Seventeen and eighteen give
the same cluster, because the lanes past the sixteenth are not built.

Inversion
~~~~~~~~~

The inversion engine takes at most 750 cycles a bundle, 41 x 750 = 30,750
cycles a slot (4.4% of it). Detection spends 48 x 20 = 960 cycles on one
bundle of a symbol, so once the first bundle of a slot is ready the engine
stays ahead of detection by at least 210 cycles a bundle, even when a slot's
channel arrives just in time.

Inversion schedule
~~~~~~~~~~~~~~~~~~

The phases of a bundle are given in *Detection algorithm and number
formats*, section Engine schedule, for an engine that shares the memories
with detection at full rate. When no frame runs, the engine gets every
channel and inverse memory cycle except those of the channel writer, and
the bundle's time at the cluster's ports is fixed:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Phase
     - Cycles
     - Reason
   * - start to the first diagonal on ``dia_valid``
     - 15
     - first row read in the cycle after the start, 3 cycles to data, its
       products, the accumulator and the output register
   * - start to the last Gram element
     - 184
     - 43 row reads, one every 4 cycles, because each of the two row
       buffers holds a row for 8 cycles (read, 3 cycles to data, 4 cycles of
       products)
   * - sweep
     - 297
     - 8 pivots of 36 operations (288), and 9 cycles to drain the sweep
       pipeline and form the exponent
   * - 4 inverse rows and ``dia_done``
     - 82
     - 16 mantissas, 3 pipeline cycles and 1 write for each row, then the
       done register and the port register
   * - first diagonal to ``dia_done``
     - 548
     - 184 + 297 + 82 - 15

A channel row that the writer writes while the engine reads takes one
channel cycle, so it can delay the bundle by at most one cycle. The writer
writes a row within 10 cycles of its last beat while no frame runs. A frame
holds the channel memory for its first 8 cycles and the inverse memory for
the other 12, so once 20 cycles have passed since the last ``seq_frame`` the
engine is free of detection. The rules at the cluster's ports are given in
*Margarite-MUD interface*, section *Bundle schedule*.

Buffering asked of the senders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel sender that sends the next slot as soon as it has it is held off
after 23 bundles of a 41-bundle slot, until the current slot's last symbol
frees the first physical slot. It must keep the other 18 bundles
(18 x 129 = 2,322 beats, 297 kbit) until then. They are accepted one by one,
one bundle for every bundle of the last symbol that is sent, about every
1,234 cycles at the radio rate.

A sample sender waits while a bundle's channel is not ready. After the first
header of a slot has been accepted, that wait is at most one bundle's
coefficient beats and one inversion, about 900 cycles, in which the radio
delivers 900 / 25.7 = 35 subcarriers (280 beats, 54 kbit). Any later
channel delay adds to the wait at the same rate. A backlog drains at the
difference between 1/20 and 1/25.7 subcarriers a cycle, which takes 3.5 times
as long as the wait that built it. A demapper that stalls
``m_axis_sym_tready`` holds the samples off, once the output buffer is full,
for as long as the stall.

Outline
~~~~~~~

The plan started from 72,000 cells a cluster at 0.14 um2 a cell, which gave a
cluster of about 235 x 168 um and a die of about 562 x 356 um. The first
syntheses at full size replaced those figures. In the run recorded in
*Runs*, section *Layout after the timing fixes*, a cluster synthesizes to
95,789 cells (24,299 registers) and the top to 33,185. The cluster's excess
lies mostly outside the lanes: the inversion engine holds 5,923 registers and
the slot parameters 77 bits for each of the 64 physical slots (4,928 flops).
Eight lanes would come nearer 72,000 cells (87,656 in *Runs*, section *Lane
counts*) but miss the carrier's throughput, so the planned size is corrected
to about 96,000 cells a cluster and 33,000 at the top, about 416,000 in all.
The matched-filter shift of the review of the changes (C1) adds about 3,500
cells, to 99,777. The bounded head select of the channel writer's queue (review
finding F1) then removes 606, and a cluster now synthesizes to 99,171 cells
(24,931 registers). The outline, fixed at the RTL freeze, is unchanged.

The floorplan derives the outline from the netlist. It counts every flip-flop
as the scan flip-flop that replaces it, adds the 14,747 um2 of memories, and
sizes the core for 63% utilization (cells and macros over the core) at 1.45
times as wide as tall, rounded up to 5.4 um (20 rows). The cluster's core is
then 270.0 x 189.0 um and its outline 272.2 x 191.2 um. The die is two
cluster columns and the spine between them:

* width: 272.2 + 92 + 272.2 = 636.3 um, where the spine is the keep-out's
  80 um plus 6 um on each side,
* height: 191.2 + 19.4 + 191.2 = 401.8 um, with a 19.44 um channel
  (72 rows) at mid-height that lines up with the clusters' supply pins,
* area: about 0.26 mm2, at 1.58:1.

Cells against the sign-off limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's cell limits are 144,000 for a cluster and 60,000 at the
top, twice the first estimates, and synthesis may use 1.5 times the planned
size. Sign-off fits about 110,000 synthesized cells in one level on the build
machine, which is the tighter bound: a cluster of about 100,000 cells is under
it. A cluster that grows above it takes a lower lane count, as the
requirements allow. No logic is added or removed to reach a size.

Power and IR drop
~~~~~~~~~~~~~~~~~

SRAM power is the requirements' full-access estimate for every instance at
all times: 3.0 mW per 256x128, 2.0 mW per 256x64 or 64x64 and 4.0 mW per
64x256.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Power (estimate)
   * - cluster
     - 9 x 256x128, 9 x 64x64
     - 9 x 3.0 + 9 x 2.0 = 45 mW
   * - top
     - 6 x 256x64, 1 x 64x256
     - 6 x 2.0 + 4.0 = 16 mW
   * - block
     - 79
     - 4 x 45 + 16 = 196 mW

The kit's macro views charge 1.345 pJ on every clock edge of every size
(7.5 mW for one register file at 1.4 GHz), which would add to these figures.
The flow and sign-off therefore read run-time copies of the macro Liberty
files without internal power, made by a committed script, and set the
estimates above as the macros' power.

Static IR drop may be at most 3% per rail at 1.25 times peak-workload power,
in each cluster instance and at the top. The drops of the two levels add, so
the 3% is shared between them. The shares, the limits at peak that sign-off
applies, the measured power and drops, and how the on-die share sits within
the part's Vmin guardband are given in *Margarite-MUD power and IR drop*.

Cells by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 28% of the cells of each level may be SLVT. The count is made on the
final netlist of each level.


Timing budgets
--------------

Every target holds at SS (0.63 V, 100 C), with hold also at FF, 5% OCV and
uncertainties of 20 ps for setup and 8 ps for hold. The port budgets are the
specification's. The table gives what is left inside the block at 1.4 GHz
after the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``s_axis_smp_*`` in
     - ``clk_core``
     - 285 ps
     - 409 ps
   * - ``s_axis_chn_*`` in
     - ``clk_core``
     - 355 ps
     - 339 ps
   * - every stream output, ``m_axis_sym_tready`` in
     - ``clk_core``
     - 320 ps
     - 374 ps
   * - APB
     - ``pclk``
     - 5 ns
     - 4.98 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns
     - 9.98 ns
   * - ``irq``
     - ``pclk``
     - 320 ps
     - 9.66 ns
   * - ``rst_core_n``, ``presetn``, ``trst_n`` (recovery and removal)
     - their own
     - 355 ps
     - the period less 375 ps
   * - every port in shift mode
     - every clock at 5 ns
     - 1 ns
     - 3.98 ns

Every stream port has a register at the die edge, and the readies and
``m_axis_sym_tvalid`` pass one gate with the reset after it. ``irq`` is
registered on ``pclk`` and takes the specification's budget for ports without
one of their own, 320 ps out, against ``pclk``. ``scan_out`` is timed in shift
mode. In func mode it carries a false path, because ``scan_en`` is zero and
the chains carry nothing to the port.

TDO is launched on the rising edge of ``tck`` and timed against the next
rising edge with the full 10 ns outside. IEEE 1149.1 has a device's TDO change
on the falling edge, but at 50 MHz a falling-edge launch leaves nothing inside
the 10 ns budget. The TAP is embedded in the baseband chip, whose TAP network
samples TDO on the next rising edge, so the shift protocol is unchanged. The
integration notes state this deviation.

Cluster ports
~~~~~~~~~~~~~

Every cluster port is registered inside the cluster at its edge, and the
cluster's own constraints leave 70% of the period outside each port:
0.7 x 714 = 500 ps outside and 214 ps inside, of which 20 ps go to
uncertainty. The 500 ps outside carry the top's wire and its register's
launch or capture. Flat timing across both levels is checked by a project
script, which also judges every top port against the mean clock arrival over
the registers of both levels (see *Verification*, section Flat timing).

Consensus loop
~~~~~~~~~~~~~~

The loop from a cluster's output register through the fusion node to its
input register may take at most 10 cycles. It has nine registers, so a value
takes 8 cycles from the first to the last:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Where
   * - 0
     - cluster output register (``cns_o``)
     - cluster edge
   * - 1
     - spine register
     - spine, beside the cluster's pins
   * - 2
     - fusion adder, pairs of clusters
     - die centre
   * - 3
     - fusion adder, four-way sum
     - die centre
   * - 4
     - partial products with ``s_b``
     - die centre
   * - 5
     - product with ``s_b``
     - die centre
   * - 6
     - round and saturate
     - die centre
   * - 7
     - broadcast register (``cns_i``)
     - spine, beside the cluster's pins
   * - 8
     - cluster input register
     - cluster edge

The product with ``s_b`` takes two stages, because a single 18 x 16 multiply
left no margin at placement. The two spare cycles can take a repeater register
on the longest route. The fusion node sits at the die's centre, within about
210 um of the farthest cluster pin. Only the loop's length enters the frame's 44-cycle solve spacing (see
`Frame`_), so a longer loop up to 10 cycles costs margin and no throughput.


Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - cluster
     - 272.2 x 191.2 um, derived from the netlist
   * - spine
     - about 92 um wide
   * - mid-height channels
     - 19.44 um, one in each column
   * - die
     - 636.3 x 401.8 um
   * - PLL keep-out
     - 80 x 60 um, centred on the north edge

The clusters sit in two columns, the west one in R0 and the east one mirrored
(MY), so that one layout serves all four and every cluster pin is on the edge
that faces the spine. The instances are ``u_cluster0`` (south-west),
``u_cluster1`` (north-west), ``u_cluster2`` (south-east) and ``u_cluster3``
(north-east).

The keep-out holds the chip's clock PLL, which the package places there. It
contains no cells, no straps and no bumps. The inputs enter at the spine's
south end. The fusion node is placed at the die's centre between the four
clusters, with the gain memory beside it and the output buffer east of centre.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``clk_core``, ``rst_core_n``
   * - south
     - antenna samples, channel estimates
   * - east
     - detected symbols
   * - west
     - APB, ``irq``, TAP, scan

The mid-height channels are the only east-west routes, because the clusters
block M1 to M6 and M7 runs north-south. A channel that only routes is at most
12 um wide and has no rows. A channel that must hold port registers or
repeaters (the symbols to the east edge, APB, TAP and scan to the west edge)
has rows with taps and is at least 14 um wide.

The 10.5 um lane between the output buffer's east memories and the east
clusters only routes and has no rows, as do the 10 um pin channels between
the buffer's mirrored memories. The lane carries the memories' pins, the
clusters' pins and the symbols on their way to the east edge. The 19.3 um
channel between the west clusters and the output buffer keeps its rows.

Inside a cluster the nine tall 256x128 macros stand in a row along one long
edge, in mirrored pairs whose pin edges face a shared channel. The lane array
lies between them and the spine-facing pins, and the register files sit
beside the lane array.

.. list-table:: Routing layers
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - cluster
     - M1 to M6
     - M1 to M6, pins on M6
   * - top
     - M1 to M7
     - M1 to M9, M8 and M9 for supply only


Spare cells
-----------

Both levels carry groups of spare cells from release 1.2, so that a
functional fix after the base masks can be made in metal. A group is placed
after global placement and before the clock tree, at a point of a regular
grid over the standard-cell rows, and holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``SDFHx1_ASAP7_75t_R`` flip-flops
     - 4
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``
     - 1 each
   * - ``INVx1``
     - 2
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
   * - ``BUFx2``
     - 2
   * - ``HB1xp67``, ``HB2xp67``, ``HB4xp67`` delay cells
     - 1 each
   * - ``ICGx1`` clock gate
     - 1
   * - ``TIEHIx1`` and two ``TIELOx1``
     - 3

All cells are RVT and named ``spare_gNN_<cell>``. Every input is tied, the
flip-flops' D, SI and SE low, and every output is open. The flip-flops hang
on the level's ungated ``clk_core`` tree, so a change uses them without a
clock edit and the tree that sign-off compares stays as it is. The cells are
fixed in place. The gates, buffers, delay cells, clock gate and ties are
dont_touch, and the flip-flops are not, because the tree builder refuses a
dont_touch sink.

The grid pitch is at most 40 um in both directions. A grid point over a macro
or block moves to the nearest row point within half a pitch, or is dropped,
and a group is added wherever a row point would stay more than 27 um from
every group, so that every row point lies within 30 um of a group's centre
after legalization. This gives 26 groups (572 cells) in a cluster and 49
groups (1,078 cells) at the top, where the channel rows beside the clusters
need groups of their own besides those over the spine.

Unused spare flops are on no scan chain. The floorplan and scan check and the
scan share exempt them by the prefix ``spare_`` and an exact count (104 in a
cluster, 196 at the top). The placed-cell goals count the cells other than
spares, and ``make cell-kinds`` lists the spares as a kind of their own.

A metal-only change is a patch in ``eco/`` that names each spare it uses, the
signal on each of its pins, and the base pins that move to new signals. A
signal of the base is named by the pin whose net carries it. The stage
``flow/eco/metal.tcl`` reads the base's final top database, makes the
connections, routes the touched nets again and writes the change's final
database in a build folder of its own.


Power grid
----------

A 50 um bump array covers the die, with VDD and VSS alternating in both
directions, and every bump is a feed point. M8 and M9 carry power alone and
form a wide mesh. M7 straps reach down to the clusters' M6 pins and the
spine's own grid, and inside a cluster the grid runs from M6 to the M1 rails.
The layers, pitches, vias, bump map and feed points of both levels are given
in *Margarite-MUD power grid*.

An IR trial on the empty floorplan, with the real bump array and each region's
power estimate, sizes the M8 and M9 coverage before placement. Sign-off
measures the drop of one cluster instance, and a project script runs the
other three with their own activity.


Levels and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells limit
     - IR drop limit
     - Layers
     - Other limits
   * - ``mud_cluster``
     - 144,000
     - 0.8%
     - up to M6
     - the cluster port budgets
   * - ``mud_top``
     - 60,000
     - 1.6%
     - signals up to M7, supply up to M9
     - the port budgets and the slot goal

Both levels are signed off in func and shift mode. The cluster's port budgets,
the crossings, the SRAM power settings and the measured utilization, skew,
SLVT share and consensus latency are the project's own checks.


Verification
------------

The specification and the bit-accurate model come before the RTL. The
top-level testbench is written from this specification and *Margarite-MUD
interface*, not from the RTL, and compares every output beat with the model.
Its runs and what each covers are listed in *Verification*. The sustained run
is at least 30,000 cycles of full-rate detection, and it gives the throughput
figures and the activity for peak power. MBIST with an injected memory fault,
the TAP and a scan flush through every chain are simulated on the final
netlist.
