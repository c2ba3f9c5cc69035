"""Cluster arithmetic."""

import math
import random
import sys

SWEEP_FRACTION = 15
WORD_MAX = (1 << 23) - 1
RECIPROCAL_FLOOR = 1 << (2 * SWEEP_FRACTION - 23)
BOUND_OFFSET = 19
RHO_MARGIN = 16
FILTER_SHIFT_MIN = -1
FILTER_SHIFT_MAX = 31

ROW_POSITIONS = 16
FRAME_STEPS = 20
LANES_PLANNED = 16
LANES_MIN = 8
LANES_MAX = 18
SLOT_VECTORS = 27216
SLOT_GOAL_CYCLES = 700000


# Scalar helpers

def bitlen(value):
    return abs(value).bit_length()


def sign_size(value):
    return (value if value >= 0 else ~value).bit_length()


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_away(value, shift):
    """Return value * 2^-shift, ties away from zero; left shifts are exact."""
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def round_up(value, shift):
    """Return value * 2^-shift, ties toward plus infinity; left shifts are exact."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def signed_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Lane schedule

def passes(lanes):
    """Passes that the lanes take over one row of 16 coefficients"""
    if not LANES_MIN <= lanes <= LANES_MAX:
        raise ValueError("lanes must lie in %d to %d, not %d" % (LANES_MIN, LANES_MAX, lanes))
    return -(-ROW_POSITIONS // lanes)


def frame_cycles(lanes):
    """Cycles of one frame, and so of one subcarrier at full rate"""
    return FRAME_STEPS * passes(lanes)


def slot_cycles(lanes, overhead):
    """Cycles of a full slot at the given overhead"""
    return overhead + SLOT_VECTORS * frame_cycles(lanes)


def pass_positions(lanes):
    """Row positions of each pass; lane j takes position pass * lanes + j"""
    return [[p * lanes + j for j in range(lanes) if p * lanes + j < ROW_POSITIONS] for p in range(passes(lanes))]


def lane_sum(products, lanes, first=0):
    """Sum of the products at row positions first to first + len - 1, pass by pass as the lanes add them"""
    re = 0
    im = 0
    for positions in pass_positions(lanes):
        taken = [products[k - first] for k in positions if first <= k < first + len(products)]
        re += sum(product[0] for product in taken)
        im += sum(product[1] for product in taken)
    return re, im


# Channel storage

def store_row(coeffs):
    largest = max(max(abs(re), abs(im)) for re, im in coeffs)
    shift = max(bitlen(largest) - 11, -10)
    stored = [(saturate(round_away(re, shift), 12), saturate(round_away(im, shift), 12))
              for re, im in coeffs]
    return stored, shift


# Inversion steps

def gram(rows):
    matrix = {}
    for u in range(8):
        for v in range(u, 8):
            re = 0
            im = 0
            for a in range(16):
                product = cmul(conj(rows[u][a]), rows[v][a])
                re += product[0]
                im += product[1]
            matrix[u, v] = (re, im)
    return matrix


def diagonal_output(g_diagonal, shift):
    return max(0, min((1 << 32) - 1, round_up(g_diagonal, 8 - 2 * shift)))


def diagonal_length(g_diagonal, shift, rho_mant, rho_exp):
    """Bit length that bounds G'[u,u] + rho_u'."""
    rho_length = bitlen(rho_mant) + rho_exp - 2 * shift if rho_mant else 0
    return max(bitlen(g_diagonal), rho_length)


def normalize(matrix, shifts, rho_mant, rho_exp):
    """Return the scaled matrix and the scale exponents c_u."""
    scales = []
    for u in range(8):
        length = diagonal_length(matrix[u, u][0], shifts[u], rho_mant, rho_exp)
        scales.append((length - SWEEP_FRACTION + 1) // 2)
    scaled = {}
    for u in range(8):
        for v in range(u, 8):
            shift = scales[u] + scales[v]
            if u == v:
                rho_part = round_up(rho_mant, 2 * shifts[u] - rho_exp + shift)
                scaled[u, v] = (round_up(matrix[u, u][0], shift) + rho_part, 0)
            else:
                re, im = matrix[u, v]
                scaled[u, v] = (round_up(re, shift), round_up(im, shift))
    return scaled, scales


def reciprocal(pivot):
    if pivot <= RECIPROCAL_FLOOR:
        return WORD_MAX
    return (1 << (2 * SWEEP_FRACTION)) // pivot


def entry(matrix, i, j):
    return matrix[i, j] if i <= j else conj(matrix[j, i])


def saturate_word(value):
    return max(-WORD_MAX, min(WORD_MAX, value))


def scale_word(product):
    return saturate_word(round_up(product, SWEEP_FRACTION))


def sweep(matrix):
    """Sweep every pivot in order; the result is minus the inverse."""
    matrix = dict(matrix)
    for k in range(8):
        inverse = reciprocal(matrix[k, k][0])
        column = [entry(matrix, k, j) for j in range(8)]
        row = [None] * 8
        for j in range(8):
            if j != k:
                row[j] = (scale_word(column[j][0] * inverse), scale_word(column[j][1] * inverse))
        for i in range(8):
            for j in range(i, 8):
                if i == k or j == k:
                    continue
                product = cmul(conj(column[i]), row[j])
                old = matrix[i, j]
                re = saturate_word(old[0] - round_up(product[0], SWEEP_FRACTION))
                if i == j:
                    im = 0
                else:
                    im = saturate_word(old[1] - round_up(product[1], SWEEP_FRACTION))
                matrix[i, j] = (re, im)
        for j in range(8):
            if j > k:
                matrix[k, j] = row[j]
            elif j < k:
                matrix[j, k] = conj(row[j])
        matrix[k, k] = (-inverse, 0)
    return matrix


def block_exponent(swept, scales):
    largest = None
    for (u, v), value in swept.items():
        for part in value:
            size = sign_size(part)
            if size == 0:
                continue
            position = size - scales[u] - scales[v]
            largest = position if largest is None else max(largest, position)
    if largest is None:
        return 63
    return max(0, min(63, 2 * SWEEP_FRACTION + 11 - largest))


def mantissas(swept, scales, exponent):
    rows = []
    for u in range(8):
        row = []
        for v in range(8):
            value = entry(swept, u, v)
            shift = 2 * SWEEP_FRACTION + scales[u] + scales[v] - exponent
            row.append(tuple(saturate(-round_up(part, shift), 12) for part in value))
        rows.append(row)
    return rows


def invert_bundle(rows, shifts, rho_mant, rho_exp):
    matrix = gram(rows)
    dia = [diagonal_output(matrix[u, u][0], shifts[u]) for u in range(8)]
    scaled, scales = normalize(matrix, shifts, rho_mant, rho_exp)
    swept = sweep(scaled)
    exponent = block_exponent(swept, scales)
    return mantissas(swept, scales, exponent), exponent, dia


# Detection steps

def filter_bound(matrix, shifts):
    """Largest row sum of |Re G'| + |Im G'| weighted by 2^(s_v - s_max), each term floored."""
    largest = max(shifts)
    sums = [0] * 8
    for u in range(8):
        for v in range(u, 8):
            magnitude = abs(matrix[u, v][0]) + abs(matrix[u, v][1])
            sums[u] += magnitude >> (largest - shifts[v])
            if v != u:
                sums[v] += magnitude >> (largest - shifts[u])
    return max(sums)


def filter_shift(matrix, shifts, rho_mant, rho_exp):
    """Return the matched-filter shift t of one cluster and bundle slot."""
    bound = filter_bound(matrix, shifts)
    length = bitlen(bound)
    # Take one more bit when the bound's leading bits are 13/16 or more.
    upper = 1 if 16 * bound >= 13 << length else 0
    channel = max(FILTER_SHIFT_MIN, length + max(shifts) - BOUND_OFFSET + upper)
    if rho_mant == 0:
        return channel
    penalty = bitlen(rho_mant) + rho_exp - max(shifts) - RHO_MARGIN
    return min(FILTER_SHIFT_MAX, max(channel, penalty))


def matched_filter(rows, y, shift, lanes=LANES_PLANNED):
    m = []
    for u in range(8):
        re, im = lane_sum([cmul(conj(rows[u][a]), y[a]) for a in range(16)], lanes)
        m.append((saturate(round_away(re, shift), 12), saturate(round_away(im, shift), 12)))
    return m


def make_q(m, z, lam, shifts, rho_mant, rho_exp, shift):
    q = []
    for v in range(8):
        amount = 16 + shifts[v] + shift - rho_exp
        term = [round_away(rho_mant * (z[v][p] - lam[v][p]), amount) for p in range(2)]
        q.append(tuple(saturate(m[v][p] + term[p], 12) for p in range(2)))
    return q


def local_solve(B, E, shifts, q, shift, lanes=LANES_PLANNED):
    x = []
    for u in range(8):
        # An inverse row holds rows 2r and 2r + 1 of B, at positions 0 to 7 and 8 to 15.
        re, im = lane_sum([cmul(B[u][v], q[v]) for v in range(8)], lanes, first=8 * (u % 2))
        amount = shifts[u] + E - 16 - shift
        x.append((saturate(round_away(re, amount), 12), saturate(round_away(im, amount), 12)))
    return x


def dual_update(lam, x, z, gamma):
    return [tuple(saturate(lam[u][p] + round_away(gamma * (x[u][p] - z[u][p]), 7), 12)
                  for p in range(2))
            for u in range(8)]


# Self-check against a floating-point inverse

def float_inverse(rows, shifts, rho_mant, rho_exp):
    size = 8
    matrix = [[0j] * (2 * size) for _ in range(size)]
    for u in range(size):
        for v in range(size):
            total = sum(complex(*rows[u][a]).conjugate() * complex(*rows[v][a]) for a in range(16))
            matrix[u][v] = total
        matrix[u][u] += rho_mant * 2.0 ** (rho_exp - 2 * shifts[u])
        matrix[u][size + u] = 1
    for k in range(size):
        pivot = max(range(k, size), key=lambda r: abs(matrix[r][k]))
        matrix[k], matrix[pivot] = matrix[pivot], matrix[k]
        scale = matrix[k][k]
        matrix[k] = [value / scale for value in matrix[k]]
        for r in range(size):
            if r != k:
                factor = matrix[r][k]
                matrix[r] = [a - factor * b for a, b in zip(matrix[r], matrix[k])]
    return [row[size:] for row in matrix]


def random_bundle(generator, layer_db, channel_scale):
    rows = []
    shifts = []
    for u in range(8):
        amplitude = channel_scale * 10 ** (-layer_db[u] / 20)
        coeffs = []
        for _ in range(16):
            re = round(generator.gauss(0, amplitude))
            im = round(generator.gauss(0, amplitude))
            coeffs.append((saturate(re, 16), saturate(im, 16)))
        stored, shift = store_row(coeffs)
        rows.append(stored)
        shifts.append(shift)
    return rows, shifts


def inverse_error(rows, shifts, rho_mant, rho_exp):
    B, E, _ = invert_bundle(rows, shifts, rho_mant, rho_exp)
    reference = float_inverse(rows, shifts, rho_mant, rho_exp)
    largest = max(abs(value) for row in reference for value in row)
    error = max(abs(complex(*B[u][v]) * 2.0 ** -E - reference[u][v])
                for u in range(8) for v in range(8))
    return error / largest


def rho_fields(rho):
    """Return the RHO mantissa and exponent nearest below rho (sample LSB squared)."""
    exponent = max(0, min(31, math.floor(math.log2(rho)) - 11 + 16))
    mantissa = max(1, min(4095, int(rho * 2.0 ** (16 - exponent))))
    return mantissa, exponent


def self_check(count=200, seed=1):
    generator = random.Random(seed)
    groups = {"random": [], "layers 29 dB apart": [], "channel scale 2^-9": [], "zero rho": []}
    for _ in range(count):
        scale = generator.uniform(1000, 9000)
        cases = {
            "random": ([0.0] * 8, scale),
            "layers 29 dB apart": ([29.0 * generator.randrange(2) for _ in range(8)], scale),
            "channel scale 2^-9": ([generator.uniform(0, 29) for _ in range(8)], scale / 512),
            "zero rho": ([0.0] * 8, scale),
        }
        for name, (layer_db, channel_scale) in cases.items():
            rows, shifts = random_bundle(generator, layer_db, channel_scale)
            if name == "zero rho":
                mant, exp = 0, 0
            else:
                # Set rho between 0 and 30 dB below the mean layer power.
                power = 16 * 2 * (channel_scale / 256) ** 2
                mant, exp = rho_fields(power * 10 ** (-generator.uniform(0, 30) / 10))
            groups[name].append(inverse_error(rows, shifts, mant, exp))
    print(f"invert_bundle against a floating-point inverse, {count} bundles a group")
    print(f"{'group':24} {'mean':>10} {'99%':>10} {'max':>10}")
    for name, errors in groups.items():
        errors.sort()
        mean = sum(errors) / len(errors)
        high = errors[int(0.99 * (len(errors) - 1))]
        print(f"{name:24} {mean:10.2e} {high:10.2e} {errors[-1]:10.2e}")
    zero = invert_bundle([[(0, 0)] * 16 for _ in range(8)], [-10] * 8, 0, 0)
    print(f"zero bundle, zero rho: B diagonal {zero[0][0][0]}, E {zero[1]}")


if __name__ == "__main__":
    self_check(int(sys.argv[1]) if len(sys.argv) > 1 else 200)
