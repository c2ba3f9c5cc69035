Top-level units
===============

The top level of Margarite-MUD sits in the spine between the four clusters.
It takes both input streams apart and hands each cluster its share, maps the
bundles of a slot to physical bundle slots, issues subcarriers in 20-cycle
frames, fuses the clusters' local results into the consensus, computes the
bundle scale and the layer gains, and puts the detected vectors in the order
that the demapper expects. Every unit runs on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Antenna distribution
     - ``mud_antenna_dist``
     - Input registers, sample buffer, header decode, beat routing
   * - Slot free list
     - ``mud_slot_list``
     - Free physical bundle slots, ``FREE_SLOTS``
   * - Issue control
     - ``mud_issue_ctrl``
     - Bundle-to-slot mapping, subcarrier issue, frames, output regions
   * - Fusion node
     - ``mud_fusion``
     - Four-way sum, scale by ``s_b``, round, broadcast of ``z``
   * - Gain unit
     - ``mud_gain_unit``, ``mud_gain_divider``
     - ``s_b`` and the eight ``g_u`` of each bundle, gain memory
   * - Output buffer
     - ``mud_out_buffer``
     - Double buffer of six 256x64 SRAMs, layer-by-layer output

Antenna samples
---------------

The sample port is registered and feeds a four-beat buffer. ``tready`` is
itself a register, computed one cycle ahead with room kept for the beat that
may arrive in the meantime, so the sender sees full rate while the buffer
drains. Beat ``b`` of a subcarrier goes to cluster ``b/2`` on ``smp_valid``,
with ``smp_half`` equal to ``b mod 2``. The data bus ``smp_data`` is shared by
the four clusters, and only the addressed cluster's ``smp_valid`` is high.

Each cluster holds two subcarriers. The top passes on the first beat of a
subcarrier only while fewer than two subcarriers occupy these buffers, and it
counts an entry free 20 cycles after the issue that reads it, which is after
the matched filter of that frame has finished. When the buffers are full the
four-beat buffer fills and ``tready`` falls. A subcarrier counts as held two
cycles after its last beat leaves the top, so that the cluster has written it
before the issue reaches the cluster.

The detector counts beats from the start of the stream. A ``tlast`` on a beat
other than beat 7, or a missing ``tlast`` on beat 7, pulses
``STATUS.SMP_LAST_ERR`` as the beat leaves the four-beat buffer, and the beat
is used in the position that the count gives it.

Channel estimates
-----------------

The channel port is registered and is never stalled behind the register, so
it needs no further buffer. At each header the unit takes the lowest free
physical slot from the free list, snapshots ``RHO`` and ``GAMMA``, and sends
the header to all four clusters with ``chn_header``, ``chn_slot``,
``cfg_rho`` and ``cfg_gamma``. The noise variance and the ``RHO`` snapshot go
to the gain unit, and the slot goes to the issue control's mapping.

Coefficient beat ``k`` (0 to 127 after the header) goes to cluster
``(k mod 16)/4`` with ``chn_layer = k/16`` and ``chn_quarter = k mod 4``.
The expected bundle index counts from 0 at each slot start. A ``BUNDLE`` field
that differs from it pulses ``STATUS.CHN_INDEX_ERR`` and the expected index is
used. A ``tlast`` on any beat other than beat 128, or a missing ``tlast`` on
beat 128, pulses ``STATUS.CHN_LAST_ERR``.

Hold-offs
---------

Both ``tready`` outputs are registered and follow a change of condition one
cycle later.

.. list-table::
   :header-rows: 1

   * - Stream
     - ``tready`` is low while
   * - both
     - ``DET_EN`` is zero, MBIST holds the streams (``mbist_hold``), or the
       synchronized ``clk_core`` reset is asserted
   * - samples
     - the four-beat buffer is full, which happens when two subcarriers wait
       in the clusters for their bundle's inverse and gains or for output
       space
   * - channel
     - the next beat is a header and no physical slot is free
   * - channel
     - the next beat is the first header of a slot and an MBIST request is
       pending

Issue control
-------------

The physical slots taken at each header are kept in arrival order in a
64-entry ring. The current slot's bundles start at the ring's base, and the
next slot's bundles follow them, so bundle ``b`` of the slot being detected
is in entry ``base + b``. When the last subcarrier of a slot's last symbol is
issued, the base moves on by the slot's bundle count.

A physical slot is ready when all four clusters have reported ``dia_done`` for
it and the gain unit has written its gains. Both marks are cleared when the
slot is taken at a header. The next subcarrier, in stream order, is issued
when all of the following hold:

#. its samples are held in all four clusters,
#. its bundle is mapped and the physical slot is ready,
#. for the first subcarrier of a bundle in a symbol, an output region is free
   (it is reserved at that issue),
#. MBIST does not hold the detector.

Frames start at the first issue and then run back to back. At the last cycle
of each frame the next frame starts with an issue if one is possible, and
without one while any issued subcarrier has not yet left the clusters.
Otherwise the frames stop, and the next issue starts a new frame at once.
``seq_frame`` marks cycle 0 of a frame, ``seq_issue`` comes with it, and
``seq_tag`` is the issue count modulo 64. A subcarrier has left when its
solve 3 result for layers 6 and 7 reaches the spine register.

Fusion node
-----------

The clusters run in lockstep, so the four ``cns_o`` ports carry the same
label in the same cycle, and cluster 0's label is used. The fusion node adds
the four ``w`` values in two stages, multiplies the sum by the bundle's
``s_b`` in two stages (one partial product for each byte of ``s_b``, then
their sum), rounds to nearest with ties away from zero, and saturates to 12
bits. Solves 1 and 2 go back on ``cns_i``; solve 3 goes to the output buffer.
The bundle's ``s_b`` is found from the tag through a tag-to-slot table written
at each issue.

.. list-table:: Consensus round trip
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - cluster output register (``cns_o``)
   * - 1
     - spine register
   * - 2
     - first adder stage, tag-to-slot lookup
   * - 3
     - second adder stage, ``s_b`` lookup
   * - 4
     - partial products with the two bytes of ``s_b``
   * - 5
     - sum of the partial products
   * - 6
     - round and saturate
   * - 7
     - broadcast register (``cns_i``)
   * - 8
     - cluster input register

The value leaves the cluster's output register and reaches its input register
eight cycles later, against the limit of ten.

Gain unit
---------

Each cluster's Gram diagonals enter an eight-entry queue. The unit takes one
value from every queue at once, so the four clusters must report the bundles
in the same order, which they do because each takes bundles in header order.
The four values of a layer are added in two stages to form ``d_u``.

One sequential divider computes every ratio of the form
``min(65535, floor(2^16 x / (x + y)))``, one quotient bit a cycle, 19 cycles
a ratio. ``s_b`` is the ratio with ``x = 4 rho`` and ``y = sigma^2``, both in
units of ``2^-16`` sample LSB squared, and ``g_u`` the ratio with
``x = d_u`` and ``y = sigma^2``. A zero denominator gives 65535 for ``s_b``
and 0 for a gain. ``s_b`` is computed as soon as the header arrives, and the
gains once all eight diagonals of the bundle are in.

.. list-table:: Gain memory row (one per physical slot)
   :header-rows: 1

   * - Bits
     - Content
   * - ``15:0``
     - ``s_b``
   * - ``16u+31:16u+16``
     - ``g_u``, ``u`` = 0 to 7
   * - ``175:144``
     - ``NOISE_VAR`` of the bundle
   * - ``255:176``
     - zero

The header writes ``s_b`` and the noise variance. The gain job reads the row
back, computes the eight gains and writes the whole row, and only then marks
the slot's gains ready. ``s_b`` is also kept in a 64-entry register table for
the fusion node.

Output buffer
-------------

The buffer holds 480 rows in ten regions of 48 rows, one region for each
bundle of a symbol, reserved at the bundle's first issue and used in issue
order. Row ``r`` is in half ``r / 256`` at address ``r mod 256``, and each half
is three 256x64 SRAMs side by side (memories 72 to 74 and 75 to 77). A row
holds one detected vector, layer ``u`` in bits ``24u+23:24u``.

A region is sent once all its vectors are written. For each output beat the
buffer reads the eight rows of the group and picks the layer, so a beat takes
about 11 cycles. It goes layer by layer and within a layer group by group,
with the gain read once per region from the gain memory. ``tlast`` is set on
the last beat of the last bundle of each OFDM symbol. ``tvalid`` stays high
with stable data until the demapper accepts the beat.

The demapper's ``tready`` drives only the ``tvalid`` register, which leaves
most of the cycle to the demapper's own logic. The buffer learns of the
acceptance one cycle later, when ``tvalid`` has fallen, and loads the next
beat no earlier than that, so ``tvalid`` is low for at least one cycle
between beats. At about 11 cycles a beat this costs no throughput.

One cycle after the last beat of a region is accepted the region is free
again. If the
region belongs to the last symbol of the slot, its physical slot goes back to
the free list at the same time, and if it is also the slot's last bundle,
``SLOT_COUNT`` counts the slot.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests in one cycle
     - Outcome
   * - Gain memory
     - gain unit (header write, row read, row write) and output buffer read
     - The gain unit's access goes first; the output buffer retries in the
       next cycle.
   * - Output buffer half
     - vector write and beat read in the same half
     - The write goes first; the read is repeated in the next cycle.
   * - Free list
     - a header takes a slot and the output buffer frees one
     - Both take effect and the count is unchanged.
   * - Output regions
     - a bundle reserves a region and the output buffer frees one
     - Both take effect.
   * - Cluster sample buffers
     - a subcarrier starts and an entry is freed
     - Both take effect.
   * - Divider
     - a header's ``s_b`` and a pending gain
     - ``s_b`` goes first, at the next division boundary.

Resets and MBIST
----------------

The ``clk_core`` reset passes the synchronizer and then two register stages,
one chain for the top's logic and one for each cluster. Each cluster
registers its ``rst_n`` once more, like its other inputs, so the clusters
leave reset one cycle after the top. Their input registers delay everything
that the top sends by the same cycle, so nothing is lost. Both ``tready``
outputs and ``m_axis_sym_tvalid`` are also gated with the synchronizer's
output, so they fall from the second edge after ``rst_core_n`` falls. After a reset of
``clk_core`` alone, both senders must restart at the first beat of a slot.

The top reports the detector idle (``det_idle``) while every physical slot is
free, no subcarrier is in flight, no frame runs, the gain unit is idle, the
output buffer is empty and the channel stream is at the first header of a
slot, so that no slot has begun and not finished. The same condition lets
MBIST start, sets ``STATUS.DRAINED`` when it rises and lets ``SLOT_CFG``
take a write. Samples that wait in the sample buffers for the next slot's
channel do not keep the detector busy, because those buffers are registers
and MBIST leaves them unchanged.

The TAP (``mud_tap``, on ``tck``) keeps its own copy of the MBIST status for
its ``MBIST_STATUS`` register and polls the core for it. The MBIST controller
(``mud_top_mbist``) answers each poll through ``mud_tap_status``, which loads
the whole status word in the edge that raises its acknowledge and holds it
until the next poll, so the TAP takes a word that is stable and that the
core's status held. *Margarite-MUD test access* gives the handshake, its
latency and its resets.
