Bit-accurate model and test cases
=================================

The Python model in ``model/`` computes, bit for bit, every beat that the
detector sends on ``m_axis_sym`` for a given set of register writes, channel
beats and sample beats. The testbench compares the design with it, and the
test cases in ``tests/cases/`` are written by it. The arithmetic follows
*Detection algorithm and number formats* and the stream formats follow
*Margarite-MUD interface*. Where the two documents leave a choice, the model's
choice is listed under `Interpretations`_.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/cluster.py``
     - Cluster arithmetic: channel storage, inversion, matched filter, ``q``,
       local solve and dual update
   * - ``model/top.py``
     - Top arithmetic (bundle scale ``s_b``, layer gains, fusion node) and the
       packing of sample, channel and output beats
   * - ``model/detector.py``
     - The whole detector at transaction level, and a checker for case folders
   * - ``model/reference.py``
     - Floating-point ADMM and MMSE references, and the error figures below
   * - ``model/gen_cases.py``
     - Generator of the test cases

The bit-accurate parts use only the Python standard library (3.11 or later).
``model/reference.py`` also needs NumPy.

Running the model
-----------------

Run every command from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``python3 -m model.gen_cases``
     - Writes every case into ``tests/cases/`` (about 5 s). Name cases to
       write only those, and give ``--out DIR`` to write elsewhere. It prints
       the saturation counts of ``edges`` and the shifts ``t`` of
       ``zero_rho``.
   * - ``python3 -m model.detector tests/cases/basic ...``
     - Reads each case folder, runs the model on its inputs and compares the
       result with its ``sym.hex``. It ends with ``N passed, M failed``.
   * - ``python3 -m model.reference``
     - Prints the error figures of this document (about 30 s). Give
       ``--part layers`` for the table of layers far apart alone.

The generator uses fixed seeds and the standard library's random numbers, so
it rewrites the committed files byte for byte. After a change to the model,
regenerate the cases and commit them with the change.

From Python you can drive the model directly. ``detector.run_case(regs, chn,
smp)`` takes the three input lists in the form that ``detector.read_case``
returns and gives the expected output beats as ``(tlast, tdata)`` pairs, with
the status flags. ``detector.Bundle`` holds one loaded bundle, and its
``detect`` method runs the three solves of one subcarrier. Give ``detect`` a
list as ``trace`` to receive ``x``, ``w``, ``z`` and ``lambda`` of every solve
and every cluster, for comparison with the consensus ports.

How the model runs a case
-------------------------

Register writes are applied in order before the channel beat whose number
they carry. The channel stream is then cut into slots. The ``SLOT_CFG`` value
in force at the first header of a slot sets its number of bundles (the
subcarriers divided by 48, rounded up) and symbols. At every header the model
takes ``RHO`` and ``GAMMA`` as they stand. That snapshot stays with the bundle
for its inverse, its ``s_b``, the ``q`` terms and the dual updates of every
subcarrier in it, whatever is written later.

For each bundle and cluster the model stores each layer's 16 coefficients
with their shift ``s_u``, forms the matched-filter shift ``t``, inverts the
bundle and takes the Gram diagonals. The
top then sums the four clusters' diagonals per layer and forms ``s_b`` and the
eight gains from the header's ``NOISE_VAR``.

The sample stream is read slot by slot, symbol by symbol and subcarrier by
subcarrier. For each subcarrier every cluster runs its matched filter and
three local solves. After each solve the fusion node forms ``z`` from the four
``w``, and after solves 1 and 2 every cluster updates its duals with that
``z``. The third ``z`` is the detected vector.

Output beats follow *Margarite-MUD interface*, section Detected symbols:
symbol by symbol, bundle by bundle, layer by layer and group by group, with
``tlast`` on the last beat of every symbol. A bundle of a symbol is emitted
only when all its subcarriers have arrived.

The model reports ``SMP_LAST_ERR``, ``CHN_LAST_ERR`` and ``CHN_INDEX_ERR``
with the numbers of the beats that raised them, and goes on as the detector
does. It does not model timing, back-pressure, the physical bundle slots,
resets, MBIST, ``SLOT_COUNT`` or ``FREE_SLOTS``.

Case files
----------

Each case is a folder ``tests/cases/<name>/`` with four files that
``$readmemh`` reads. Every file opens with a ``//`` comment that names the
generator, then entry 0 gives the number of entries that follow, padded to
the width of an entry. Entries are lower-case hexadecimal, one a line.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - Entry
   * - ``regs.hex``
     - 16
     - ``{chn_index[19:0], addr[11:0], data[31:0]}``. The APB write completes
       before channel beat ``chn_index`` is sent (0 is before any traffic).
   * - ``chn.hex``
     - 33
     - ``{3'b000, tlast, tdata[127:0]}``, channel beats in order
   * - ``smp.hex``
     - 49
     - ``{3'b000, tlast, tdata[191:0]}``, sample beats in order
   * - ``sym.hex``
     - 65
     - ``{3'b000, tlast, tdata[255:0]}``, expected output beats in order

Every case writes ``SLOT_CFG``, ``RHO``, ``GAMMA`` and then ``CTRL.DET_EN`` at
channel beat 0. ``SLOT_CFG`` comes first because a write to it while
``DET_EN`` is one has no effect. Unless a case says otherwise, channels are
Rayleigh, drawn afresh for every bundle of every slot, with the deviation
given per real part in coefficient units (``H``, in which 256 is one sample
LSB per symbol unit). ``rho`` is a tenth of a cluster's mean Gram diagonal,
which gave the lowest error after three solves in the floating-point ADMM,
and ``GAMMA`` is 128 (``gamma`` of one). SNR is per antenna and per layer,
``E|h|^2 / sigma^2``.

.. list-table::
   :header-rows: 1

   * - Case
     - Slot
     - Contents
     - Size
   * - ``basic``
     - 96 subcarriers (2 bundles), 2 symbols, 2 slots
     - 16-QAM, SNR 20 dB, deviation 8000
     - 197 kB
   * - ``slots``
     - 144 subcarriers (3 bundles), 2 symbols, 3 slots
     - 64-QAM, SNR 25 dB, deviation 8000
     - 443 kB
   * - ``full41``
     - 1944 subcarriers (41 bundles, the last half full), 1 symbol, 1 slot
     - 256-QAM, SNR 30 dB, coefficients drawn evenly over the whole 16-bit
       range, for the sustained run and its power window (1944 subcarriers,
       38,880 cycles at 20 cycles each)
     - 1.09 MB
   * - ``scales``
     - 192 subcarriers (4 bundles), 1 symbol, 1 slot
     - Bundles with scales far apart, listed below
     - 108 kB
   * - ``rho_change``
     - 144 subcarriers (3 bundles), 2 symbols, 2 slots
     - 256-QAM, SNR 30 dB, deviation 8000, with ``RHO`` and ``GAMMA``
       changed during slot 1 as described below
     - 295 kB
   * - ``edges``
     - 192 subcarriers (4 bundles), 1 symbol, 1 slot
     - Channel columns below 16 and full-scale samples on a sparse channel,
       so that every saturation of the solve is reached, listed below
     - 108 kB
   * - ``zero_rho``
     - 96 subcarriers (2 bundles), 1 symbol, 1 slot
     - 16-QAM, no noise, deviation 450 (largest coefficient near 1,500),
       ``RHO`` of ``0x001F0000``
     - 54 kB
   * - ``columns``
     - 4 bundles, 1 symbol, 1 slot
     - each column's largest part at one of the 32 part positions in both
       signs, as a power of two or one below it, so that the layer shifts
       cover -10 to 5
     - 108 kB
   * - ``ahead``
     - 66 slots of one bundle (24 subcarriers)
     - every slot with its own channel scale, ``RHO`` and ``GAMMA``, for a
       channel sent ahead of all samples until no physical slot is free
     - 1.0 MB

All nine cases take 3.4 MB.

In ``scales`` each bundle has a ``RHO`` of its own, written before its header.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Channel
     - ``RHO``
     - Exponents ``E`` of clusters 0 to 3
   * - 0
     - Rayleigh, deviation 9000 scaled by 2^0, 2^-3, 2^-6 and 2^-9 in clusters
       0 to 3, SNR 30 dB against the strongest cluster
     - ``0x000E0FB2``
     - 33, 35, 40, 46
   * - 1
     - As bundle 0 with the cluster scales reversed, so every cluster's scale
       moves by 2^3 or 2^9 from bundle 0
     - ``0x000E0FB2``
     - 46, 40, 35, 32
   * - 2
     - Eight layers on the Walsh codes of length 16 times ``1+j``, orthogonal
       in every cluster. Layer 0 has amplitude 32753 and layer 1 has 1158,
       so their Gram diagonals are 800 to 1 (29 dB). Layers 2 to 7 lie
       between. Every layer-0 symbol has the real level +13 or -13.
       ``NOISE_VAR`` is zero.
     - ``0x000E0A3B``, equal to layer 1's Gram diagonal in one cluster
     - 36 in every cluster
   * - 3
     - As bundle 2 with layers 2 to 7 set to zero, so their gains are zero
       and their outputs are zero
     - ``0x000E0A3B``
     - 37 in every cluster

In ``rho_change`` ``RHO`` is multiplied by four in the middle of slot 1's
bundle 1 (channel beat 580) and ``GAMMA`` goes from 128 to 96 at the header of
slot 1's bundle 2 (channel beat 645). Bundles 0 and 1 of slot 1 therefore keep
the old values and bundle 2 takes both new ones. The generator checks that
the late writes change bundle 2 of slot 1 in both symbols and nothing else.

In ``edges`` the first two bundles test the storage shift of weak columns
and the last two drive the arithmetic to its limits. ``RHO`` and ``GAMMA``
are written before the header of bundle 2.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Channel and samples
     - ``RHO``, ``GAMMA``, ``NOISE_VAR``
   * - 0
     - Every column's largest ``|Re|`` or ``|Im|`` is ``(u + c) mod 8`` for
       layer ``u`` of cluster ``c``, so every cluster has one zero column and
       shifts ``s_u`` from -10 to -8. 16-QAM samples with noise.
     - ``0x00000CCD`` (0.05), 128, 0.1
   * - 1
     - Layers 0 to 3 as bundle 0 with largest magnitudes 0, 1, 3 and 7,
       layers 4 to 7 Rayleigh with deviation 8000.
     - As bundle 0
   * - 2
     - Layer ``u`` only on antennas ``u`` (real) and ``u+8`` (imaginary) of
       every cluster, with levels 2047, -2048, 4095 and -4096. Full-scale
       samples (2047 or -2048) that push ``x`` towards a chosen corner: in
       every third subcarrier the same corner in all clusters, in the next
       the opposite corner in clusters 2 and 3, and in the third a corner of
       its own in each cluster and layer.
     - ``0x00090800`` (16), 255, 16
   * - 3
     - As bundle 2 with levels 32767, -32768, -32767 and 2047, taken by
       ``u div 2`` in every cluster, so that stored coefficients saturate,
       ``s_u`` reaches 5 and layers 6 and 7 are 2^5 below the others in every
       cluster.
     - As bundle 2

``NOISE_VAR`` equal to ``rho`` puts ``s_b`` near 0.8 * 2^16, so ``z`` stays
inside its range in solve 1 and crosses it in solve 2, once the duals have
grown with ``GAMMA`` near 2. Full-scale samples that the channel cannot
explain saturate ``m''`` long before ``x``, because ``t`` follows the channel.
``x`` and ``z`` therefore reach their limits on layers 6 and 7 of bundle 3,
which are weak in every cluster and so keep 5 more bits of ``m''`` range. One
is even and one odd, so both halves of the vector unit's pairs and of the
fusion node's are driven to the limits.
The generator counts every saturation of the model's run and fails unless
each quantity below saturates in both directions.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Positive
     - Negative
   * - stored coefficient ``H'``
     - 32
     - 0
   * - matched filter ``m''``
     - 3,049
     - 3,095
   * - ``q``
     - 1,678
     - 1,702
   * - ``x``
     - 1,525
     - 1,367
   * - ``x`` beyond twice its range
     - 1,310
     - 1,135
   * - ``z``
     - 82
     - 62
   * - ``lambda``
     - 2,258
     - 2,214

The line for ``x`` beyond twice its range counts the values that the vector
unit's first rounding stage must saturate itself, because its 14-bit half
value would otherwise wrap.

In ``zero_rho`` the mantissa of ``RHO`` is zero and its exponent is 31, so
``rho`` is zero. A ``rho`` term of ``t`` taken from the exponent alone would be
``15 - s_max``, and the generator fails unless that exceeds every cluster's
``t``, so the case catches a term taken for a zero mantissa.

Error figures
-------------

``python3 -m model.reference`` detects 24 random Rayleigh bundles of 48
subcarriers (9,216 symbols) at each point, with the bit-accurate model, with
the same ADMM in floating point and with an exact MMSE solve. All three get
the same quantized samples, coefficients, ``NOISE_VAR``, ``RHO`` and
``GAMMA``. The fixed-point error is the mean squared difference between the
model's ``z`` and the floating-point ADMM's, relative to the mean symbol
energy. EVM is taken against the sent symbols after each estimate is divided
by its layer gain, and the symbol error rate (SER) slices the same scaled
estimates.

.. list-table::
   :header-rows: 1

   * - Modulation
     - SNR (dB)
     - Deviation
     - Fixed-point error (dB)
     - EVM fixed, float ADMM, MMSE (dB)
     - SER fixed, float ADMM, MMSE
   * - QPSK
     - -5
     - 8000
     - -50.3
     - -11.9, -11.9, -12.6
     - 1.1e-4, 1.1e-4, 0
   * - QPSK
     - 0
     - 8000
     - -49.5
     - -16.7, -16.7, -17.6
     - 0, 0, 0
   * - 16-QAM
     - 0
     - 8000
     - -49.4
     - -16.7, -16.7, -17.6
     - 4.5e-3, 4.5e-3, 1.8e-3
   * - 16-QAM
     - 5
     - 8000
     - -49.1
     - -21.6, -21.6, -22.6
     - 0, 0, 0
   * - 64-QAM
     - 5
     - 8000
     - -49.0
     - -21.6, -21.6, -22.6
     - 1.6e-2, 1.6e-2, 7.8e-3
   * - 64-QAM
     - 10
     - 8000
     - -49.0
     - -26.5, -26.5, -27.6
     - 0, 0, 0
   * - 256-QAM
     - 10
     - 8000
     - -48.9
     - -26.5, -26.5, -27.6
     - 3.9e-2, 4.0e-2, 1.8e-2
   * - 256-QAM
     - 15
     - 8000
     - -49.0
     - -31.1, -31.2, -32.5
     - 2.2e-4, 1.1e-4, 0
   * - 256-QAM
     - 20
     - 8000
     - -48.9
     - -35.1, -35.3, -37.5
     - 0, 0, 0
   * - 256-QAM
     - 30
     - 8000
     - -48.9
     - -39.4, -39.8, -47.2
     - 0, 0, 0
   * - 256-QAM
     - 30
     - 4000
     - -48.9
     - -39.2, -39.5, -46.2
     - 0, 0, 0
   * - 256-QAM
     - 30
     - 12000
     - -50.1
     - -39.5, -39.9, -47.3
     - 0, 0, 0

The fixed-point error is about -49 dB at every SNR, and most of it is the
rounding of the matched filter's output ``m''``. Its shift ``t`` follows the
row bound of the Gram matrix, so the error does not depend on the channel's
level, apart from the steps of that bound (-50.1 dB at a deviation of 12000).
At 15 dB SNR 256-QAM has an SER of 2.2e-4 against 1.1e-4 in the
floating-point ADMM, and at 30 dB it loses 0.4 dB of EVM.

On the ``scales`` case the figures are taken per bundle, and for bundles 2 and
3 also for the strong layer 0 and the weak layer 1 alone.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Fixed-point error (dB)
     - EVM fixed, float ADMM, MMSE (dB)
     - SER fixed, float ADMM, MMSE
   * - 0
     - -48.4
     - -25.2, -25.2, -39.3
     - 1.1e-1, 1.1e-1, 0
   * - 1
     - -46.6
     - -24.7, -24.7, -39.1
     - 1.2e-1, 1.2e-1, 0
   * - 2
     - -38.6
     - -27.6, -27.9, -39.9
     - 7.0e-2, 8.3e-2, 0
   * - 2, layer 0
     - -54.3
     - -52.6, -61.5, -61.5
     - 0, 0, 0
   * - 2, layer 1
     - -31.3
     - -18.7, -19.0, -32.0
     - 5.6e-1, 6.7e-1, 0
   * - 3
     - -34.7
     - -21.4, -21.3, -29.2
     - 2.9e-1, 3.2e-1, 2.1e-2
   * - 3, layer 0
     - -57.2
     - -53.1, -57.2, -57.2
     - 0, 0, 0
   * - 3, layer 1
     - -31.7
     - -18.4, -18.3, -26.1
     - 5.8e-1, 6.5e-1, 4.2e-2

The strong layer's real level 13 (255.25 in output units) comes out as 255
or 256 in both orthogonal bundles. The
high SER elsewhere in this case is mostly the algorithm's and not the fixed
point's, as the floating-point ADMM shows. Three solves do not converge when
cluster scales are 2^9 apart under one ``rho``, and with ``rho`` equal to the
weak layer's per-cluster Gram diagonal that layer reaches only 7/8 of its
value after three solves. The weak layer's fixed-point error of about -31 dB
is again mostly the matched filter's rounding, because that layer's part of
the samples is only about 6 LSB.

Layers far apart
~~~~~~~~~~~~~~~~

``python3 -m model.reference --part layers`` detects 24 Rayleigh bundles in
which layer ``u`` lies ``29 u / 7`` dB below layer 0, scaled so that the
largest coefficient part is 30,000. Symbols are 256-QAM, the SNR is 30 dB per
antenna on layer 0, and ``rho`` is drawn 20 to 30 dB below the mean layer
power for each bundle. A layer's SNR is the inverse of the mean squared error
of its estimates after division by the layer gain. The loss is the model's
SNR below that of the floating-point ADMM. The middle column was taken with
the same command on a model that uses a fixed margin, ``t = s_max + 9``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Floating-point ADMM (dB)
     - Loss with ``t = s_max + 9`` (dB)
     - Loss with the row bound (dB)
   * - 0
     - 45.7
     - 3.2
     - 1.1
   * - 1
     - 41.4
     - 3.4
     - 0.6
   * - 2
     - 37.3
     - 4.2
     - 0.5
   * - 3
     - 33.2
     - 4.1
     - 0.3
   * - 4
     - 29.1
     - 3.9
     - 0.4
   * - 5
     - 24.9
     - 3.8
     - 0.2
   * - 6
     - 19.6
     - 2.7
     - 0.2
   * - 7
     - 12.1
     - 1.1
     - 0.2

The row bound gives these channels a ``t`` mostly three below ``s_max + 9``,
and the loss of every layer falls below 1.2 dB. Layer 0 keeps a loss of
about 1 dB because its floating-point SNR of 45.7 dB lies near the
fixed-point error of -49 dB.

The command's second line repeats the run with cluster 3 2^9 weaker than the
others under the same ``rho``. Layers 6 and 7 then lose 3.5 and 2.3 dB (4.6
and 2.8 dB with the fixed margin), and the other layers lose nothing. This
loss does not come from ``m''``: the ``rho`` term of ``q`` saturates in
cluster 3 (5,752 of its 36,864 values of ``q``), because
``rho`` is far above that cluster's weak layers.

Interpretations
---------------

The model settles the following points, which the interface and number
format documents leave open.

.. list-table::
   :header-rows: 1

   * - Point
     - Model
   * - ``SLOT_CFG`` changed between slots (with ``DET_EN`` cleared and set)
     - The value in force at a slot's first channel header applies to that
       slot's channel and samples.
   * - ``s_b`` with ``NOISE_VAR`` zero
     - ``floor(2^18 / 4) = 65536`` saturates to 65535, so ``z`` is
       1.5e-5 low.
   * - Gain of a layer with zero channel and zero ``NOISE_VAR``
     - Zero, as the number formats state for ``d_u + sigma^2`` zero.
