Detection algorithm and number formats
=====================================

Each cluster ``c`` holds the channel slice ``H_c`` (16 antennas by 8 layers)
of every bundle in flight. For one subcarrier with samples ``y_c`` it computes
three local solves against the consensus ``z`` from the fusion node, and
updates its own duals ``lambda_c`` between them. All arithmetic is in integers
with fixed binary points, and the bit-accurate model in ``model/`` is the
reference for every rounding and saturation below.

Rounding is to nearest with ties away from zero (``round``), and saturation
clips to the format's range (``sat``), unless a step says otherwise.

Quantities and units
--------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Meaning
   * - sample ``y``
     - 12+12 bits, integer
     - sample LSB
   * - channel coefficient ``H``
     - 16+16 bits, integer
     - ``H/256`` sample LSB per symbol unit
   * - noise variance ``sigma^2``
     - 32 bits unsigned, 8 fractional
     - sample LSB squared
   * - ``rho``
     - 12-bit mantissa, 5-bit exponent
     - ``mant * 2^(exp-16)`` sample LSB squared
   * - ``gamma``
     - 8 bits unsigned, 7 fractional
     - dimensionless
   * - ``x``, ``lambda``, ``z``
     - 12+12 bits, 8 fractional
     - symbol unit
   * - ``w = x + lambda``
     - 16+16 bits, 8 fractional
     - symbol unit
   * - ``s_b``
     - 16 bits unsigned, 18 fractional
     - ``1 / (4 + sigma^2/rho)``
   * - gain ``g_u``
     - 16 bits unsigned, 16 fractional
     - ``d_u / (d_u + sigma^2)``
   * - Gram diagonal ``dia``
     - 32 bits unsigned, 8 fractional
     - sample LSB squared

Channel storage and per-layer normalization
-------------------------------------------

A cluster stores each layer's column of 16 coefficients with a shift ``s_u``
of its own, so that a weak layer keeps its precision next to a strong one.
With ``M`` the largest of ``|Re|`` and ``|Im|`` over the column's 16
coefficients and ``bitlen(M)`` the number of bits of ``M`` (0 for zero),
``s_u = max(bitlen(M) - 11, -10)``, and the stored value is
``H'[a,u] = sat12(round(H[a,u] * 2^-s_u))``. Left shifts are exact. ``s_u``
is kept per cluster, bundle slot and layer.

The channel in sample units is then ``H'[a,u] * 2^(s_u) / 256``. With
``D = diag(2^s_u)`` and ``G' = H'^H H'`` the local solve becomes

``x = 256 * D^-1 * A^-1 * q'``, with ``A = G' + diag(rho_u')``,
``rho_u' = rho * 2^(16 - 2 s_u)`` and ``q' = m' + 256 * rho * D^-1 * (z - lambda)``,

where ``m' = H'^H y`` is the matched filter on the stored coefficients.

Inverse
-------

The inversion engine stores ``A^-1`` as 12+12-bit mantissas ``B[u,v]`` with one
exponent ``E`` per cluster and bundle slot, so that ``A^-1 ~ B * 2^-E``. The
inverse memory row ``r`` (0 to 3) holds row ``2r`` of ``B`` in lanes 0 to 7 and
row ``2r+1`` in lanes 8 to 15. The engine also sends
``dia_u = rnd(G'[u,u], 8 - 2 s_u)`` to the top, with ``rnd`` as below. It
fills at most 30 of its 32 bits, so it never saturates.

The engine works in the steps below. Inside the engine, ``rnd(x, n)`` is
``floor((x + 2^(n-1)) / 2^n)`` for ``n > 0`` (ties toward plus infinity) and
the exact ``x * 2^-n`` for ``n <= 0``. Words of the sweep are 24-bit signed
with ``F = 15`` fractional bits, and ``satw`` clips them to ``-(2^23 - 1)`` to
``2^23 - 1``, so that a conjugate never overflows.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - Format
   * - Gram
     - ``G'[u,v]`` for ``u <= v``, exact
     - 29+29 bits signed
   * - length
     - ``L_u = max(bitlen(G'[u,u]), bitlen(RHO_MANT) + RHO_EXP - 2 s_u)``,
       the second term only when ``RHO_MANT`` is not zero
     - 6 bits unsigned
   * - scale
     - ``c_u = ceil((L_u - F) / 2)``, from -7 to 24
     - 6 bits signed
   * - scaled matrix
     - ``M[u,u] = rnd(G'[u,u], 2 c_u) + rnd(RHO_MANT, 2 s_u - RHO_EXP + 2 c_u)``,
       ``M[u,v] = rnd(G'[u,v], c_u + c_v)`` per part
     - 24+24 bits, diagonal in ``[2^13, 2^16)``
   * - reciprocal
     - ``R = floor(2^30 / d)``, or ``2^23 - 1`` when ``d <= 128``
     - 24 bits
   * - row
     - ``b_j = satw(rnd(c_j * R, F))`` per part, ``j != k``
     - 24+24 bits
   * - update
     - ``M[i,j] = satw(M[i,j] - rnd(conj(c_i) * b_j, F))`` per part
     - 24+24 bits
   * - exponent
     - ``E = 2F + 11 - max(size(part) - c_u - c_v)``, clamped to 0 to 63
     - 6 bits unsigned
   * - mantissa
     - ``B[u,v] = sat12(-rnd(M[u,v], 2F + c_u + c_v - E))`` per part
     - 12+12 bits

The scale step divides ``A`` by ``2^(c_u + c_v)``, which brings every diagonal
element between 2^13 and 2^16 and keeps every other part at most 2^15,
whatever the layer's channel power and ``rho_u'``. Because of it, layers far
apart in power or ``rho_u'`` do not share one fixed point. The two terms of
the diagonal are rounded apart, because ``L_u`` bounds both, and no wider sum
is formed. ``s_u`` lies from -10 to 5, as channel storage gives it.

The matrix is then inverted by a Hermitian sweep in place, pivot ``k`` from 0
to 7, without pivot search. Only the upper triangle is kept, and an element
below the diagonal is read as the conjugate of its mirror. For pivot ``k``,
``d`` is the real part of ``M[k,k]``, ``c_j`` is element ``(k,j)`` before the
pivot, and ``b_j`` is computed from it. The update runs over every ``i <= j``
with ``i != k`` and ``j != k``. On the diagonal (``i = j``) only the real part
is computed, and the imaginary part is set to zero. The pivot ends by writing
``b_j`` to element ``(k,j)`` and ``-R`` to ``M[k,k]``. After the last pivot
``M`` holds ``-2^(2F)`` times the inverse of the scaled matrix, so
``A^-1[u,v] = -M[u,v] * 2^(-2F - c_u - c_v)``.

For the exponent, ``size(x)`` is the bit length of ``x`` for ``x >= 0`` and
of ``-x-1`` for ``x < 0``, and parts equal to zero are skipped. With this
choice the largest part of ``B`` lies in ``[1024, 2047]`` or is -2048, unless
``E`` was clamped.

Engine schedule
~~~~~~~~~~~~~~~

The engine reads the channel rows in Gram order: the eight diagonal elements
first, each from one row, then for every layer ``u`` below 7 the row of ``u``
followed by each later row, 43 reads in all, with two rows buffered. Because
the diagonals come first, every ``c_u`` is known before the first off-diagonal
element leaves the accumulator, so the Gram elements are scaled as they are
written and the element store holds 24-bit parts only. Sixteen 13x13
multipliers form four 12x12 complex products a cycle for the Gram and one
24x24 complex product a cycle for the sweep. A pivot takes its 8 row
operations and 28 updates back to back, and the reciprocal of the next pivot
is started by the first update, which is that pivot's diagonal.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - Gram, 36 elements
     - 257
   * - sweep, 8 pivots
     - 288
   * - exponent, mantissas and 4 inverse rows
     - 90
   * - bundle, start to done
     - 637

The figures hold when the engine gets every channel-memory cycle that the
matched filter leaves free except one channel write in 16 cycles, and every
inverse-memory cycle that the solves leave free. The Gram is then limited by
the row reads (three cycles from grant to data), and the bundle stays below
the 750 cycles that a slot of 41
bundles allows.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``RHO`` zero
     - The Gram matrix is inverted alone, and is exact to the mantissa while
       ``G'`` is well conditioned.
   * - zero channel and ``RHO`` zero
     - Every pivot is zero, so ``R = 2^23 - 1``. ``B`` is 2047 on the diagonal
       and zero elsewhere, and ``E`` is 4.
   * - near-singular ``A``
     - A pivot of 128 or less (``2^-6`` of the smallest scaled diagonal)
       gives ``R = 2^23 - 1``. Sweep words that leave 24 bits saturate.
   * - ``E`` outside 0 to 63
     - ``E`` is clamped. Above 63 the largest part of ``B`` falls below 1024
       and ``B`` loses precision. This happens only when ``rho`` exceeds the
       channel power by more than about 2^26.

Accuracy
~~~~~~~~

``python3 -m model.cluster`` inverts 200 random bundles of each kind below and
compares ``B * 2^-E`` with a floating-point inverse of the same ``A``. The
error is the largest element error divided by the largest element of the
inverse. ``rho`` is drawn between 0 and 30 dB below the mean layer power,
except in the last group.

.. list-table::
   :header-rows: 1

   * - Bundles
     - Mean error
     - 99th percentile
     - Largest
   * - random, equal layer powers
     - 5.0e-4
     - 8.5e-4
     - 9.8e-4
   * - layers 29 dB apart
     - 4.3e-4
     - 6.2e-4
     - 7.2e-4
   * - channel scale ``2^-9``, layers 0 to 29 dB apart
     - 4.5e-4
     - 6.6e-4
     - 7.5e-4
   * - ``RHO`` zero
     - 5.2e-4
     - 9.2e-4
     - 1.8e-3

Half an LSB of the mantissa is 2.4e-4 to 4.9e-4 of the largest element, so
the final rounding still makes most of the error. The 24-bit sweep adds up to
about 1.3e-3 in the worst bundles, which have ``RHO`` zero and a poorly
conditioned Gram matrix.

Matched filter
--------------

``m'_u = sum over a of conj(H'[a,u]) * y[a]`` is exact, and the stored value is
``m''_u = sat12(round(m'_u * 2^-t))``. The shift ``t`` is kept per cluster and
bundle slot. The inversion engine forms it from the Gram matrix, the eight
``s_u`` and ``RHO`` once the last Gram element is out, and writes it with
``E``. With ``s_max`` the largest ``s_u`` of the slot, the row bound is

``S = max over u of (sum over v of floor((|Re G'[u,v]| + |Im G'[u,v]|) * 2^(s_v - s_max)))``

(32 bits unsigned, with ``G'[v,u]`` read as the conjugate of ``G'[u,v]``).
With ``n = bitlen(S)``, and ``k`` equal to 1 when ``16 S >= 13 * 2^n`` and to 0
otherwise,

``t = min(31, max(-1, n + s_max - 19 + k, bitlen(RHO_MANT) + RHO_EXP - s_max - 16))``,

where the last term is taken only when ``RHO_MANT`` is not zero. ``t`` lies
from -1 to 31 (6 bits signed). A shift per layer would need a shifter in
every lane.

The first term keeps ``m''`` in range for every noise-free subcarrier,
whatever the channel and however its layers are correlated. Without noise,
``y[a] = sum over v of H'[a,v] * 2^(s_v) * x_v / 256``, so
``m'_u = sum over v of G'[u,v] * 2^(s_v) * x_v / 256``. A real or imaginary
part of a symbol of 256-QAM or a smaller order is at most 15/sqrt(170) = 1.1504,
so both parts of ``m'_u`` are at most ``1.1504 * (S + 8) * 2^(s_max - 8)``,
where the 8 covers the floors of ``S``. Divided by ``2^t``, the bound must
stay below 2047.5 to round into range. It is

* below ``(0.935 + 9.2 * 2^-n) * 2048`` when ``k`` is 0, because ``S`` is then
  below ``13/16 * 2^n``, and so in range for ``n`` of 8 or more, and
* below ``(0.576 + 4.6 * 2^-n) * 2048`` when ``k`` is 1, and so in range for
  ``n`` of 4 or more.

A smaller ``n`` gives a first term of -6 or less, so ``t`` is -1 and the bound
stays below 40. The bound puts every layer at a corner of its
constellation with every phase aligned, so measured values stay well below it,
and this slack covers the noise and the rounding of the samples and
coefficients. The largest ``m''`` reaches 0.61 of full scale in ``full41``,
whose coefficients fill the whole 16-bit range, and 0.54 to 0.56 in the
Rayleigh cases ``basic``, ``slots`` and ``rho_change``. No ``m''``, ``q`` or
``x`` saturates in any case but ``edges``, nor in the runs behind the error
figures of *Bit-accurate model and test cases*, except for ``q`` in the
weak cluster of its section *Layers far apart*.

The LSB of ``m''`` thus follows the level that the channel can give the
samples, not the largest coefficient alone. Against a fixed margin of
``s_max + 9``, a Rayleigh channel with eight equal layers mostly gets a ``t``
two lower, and a channel whose weaker layers add little to the samples (as in
*Layers far apart*) mostly three lower. ``full41`` keeps ``s_max + 9``.

The second term holds the ``rho`` term of ``q`` in range in a cluster whose
channel is far weaker than ``rho``, such as a cluster 2^9 below the others
under a common ``rho``. Without it, 5,812 of the 24,576 ``q`` values of
``scales`` saturate, and with 19 in place of 16, 968 still do. When
``RHO_MANT`` is zero there is no ``rho`` term, and the second term is not
taken whatever ``RHO_EXP`` holds.

Local solve
-----------

Before solve 1, ``z`` and ``lambda`` are zero and ``q = m''``. For solves 2 and
3, ``q_v = sat12(m''_v + round(RHO_MANT * v_v * 2^(RHO_EXP - s_v - 16 - t)))``
with ``v = z - lambda`` (13 bits, 8 fractional). The exponent lies from -52 to
``15 - bitlen(RHO_MANT)``, so the shifted product stays below 2^27 in
magnitude. The lane array computes
``P_u = sum over v of B[u,v] * q_v`` exactly (28 bits signed), and
``x_u = sat12(round(P_u * 2^(16 + t - s_u - E)))``, with an exponent from -38
to 57.

Consensus and duals
-------------------

The cluster sends ``w = x + lambda`` (exact). The fusion node forms
``sum4 = w_0 + w_1 + w_2 + w_3`` and returns
``z = sat12(round(sum4 * s_b * 2^-18))``. After solves 1 and 2 the cluster updates
``lambda = sat12(lambda + round(GAMMA * (x - z) * 2^-7))``. The third ``z`` is
the detected vector.

Bundle values
-------------

``s_b = min(65535, floor(2^18 * rho / (4 rho + sigma^2)))``, and 65535 when
``rho`` and ``sigma^2`` are both zero. With ``d_u`` the sum of the four
clusters' ``dia_u``, ``g_u = min(65535, floor(2^16 * d_u / (d_u + sigma^2)))``,
and zero when ``d_u + sigma^2`` is zero.

Frame
-----

Detection runs in 20-cycle frames, back to back, from the first issued
subcarrier until the last one of the slot has left the clusters. In frame ``f``
cycles 0 to 7 run the matched filter of the subcarrier issued in that frame (if
any), cycles 8 to 11 solve 1 of the subcarrier issued in frame ``f-1``, cycles
12 to 15 solve 2 of frame ``f-3``'s and cycles 16 to 19 solve 3 of frame
``f-5``'s. The in-flight index (tag) is the issue count modulo 64.
