"""Test case generator"""

import argparse
import collections
import math
import os
import random
import sys

from . import cluster
from . import detector
from . import top

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

COEFF_LIMIT = 32767
SAMPLE_LIMIT = 2047
ZERO_RHO = 0x001F0000


# Constellations

def qam_levels(order):
    side = int(math.isqrt(order))
    return [2 * k - side + 1 for k in range(side)]


def qam_norm(order):
    return math.sqrt(2 * (order - 1) / 3)


def random_symbol(rng, order):
    levels = qam_levels(order)
    return rng.choice(levels), rng.choice(levels)


# Channel and samples

def rayleigh_channel(rng, deviations):
    """64 x 8 coefficients, deviation per cluster, saturated to 16 bits"""
    channel = [[None] * top.LAYERS for _ in range(64)]
    for a in range(64):
        deviation = deviations[a // 16]
        for u in range(top.LAYERS):
            re = round(rng.gauss(0.0, deviation))
            im = round(rng.gauss(0.0, deviation))
            channel[a][u] = (max(-COEFF_LIMIT, min(COEFF_LIMIT, re)), max(-COEFF_LIMIT, min(COEFF_LIMIT, im)))
    return channel


def uniform_channel(rng):
    """64 x 8 coefficients drawn evenly over the whole 16-bit range"""
    return [[(rng.randint(-COEFF_LIMIT, COEFF_LIMIT), rng.randint(-COEFF_LIMIT, COEFF_LIMIT))
             for _ in range(top.LAYERS)] for _ in range(64)]


def receive(rng, channel, levels, order, noise_var):
    """Samples of one subcarrier for the given QAM levels, with complex noise"""
    norm = qam_norm(order) * 256.0
    sigma = math.sqrt(noise_var / 2.0)
    samples = []
    for a in range(64):
        re = 0.0
        im = 0.0
        for u in range(top.LAYERS):
            h_re, h_im = channel[a][u]
            x_re, x_im = levels[u]
            re += (h_re * x_re - h_im * x_im) / norm
            im += (h_re * x_im + h_im * x_re) / norm
        if sigma > 0.0:
            re += rng.gauss(0.0, sigma)
            im += rng.gauss(0.0, sigma)
        samples.append((max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, round(re))),
                        max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, round(im)))))
    return samples


def rho_register(rho):
    """Nearest RHO register value for rho in sample LSB squared"""
    exponent = 16
    while rho * 2 ** (16 - exponent) >= 4095.5 and exponent < 31:
        exponent += 1
    while rho * 2 ** (16 - exponent) < 2048 and exponent > 0:
        exponent -= 1
    mantissa = min(4095, round(rho * 2 ** (16 - exponent)))
    return (exponent << 16) | mantissa


def default_rho(deviation):
    # Use a tenth of a cluster's mean Gram diagonal, which gave the smallest
    # error after three solves in the floating-point reference.
    return 0.1 * 16 * 2 * deviation ** 2 / 65536.0


# Stream encoding

def channel_beats(channel, noise_var, bundle):
    beats = [(0, top.pack_header(round(noise_var * 256), bundle))]
    for k in range(128):
        layer, antenna = top.channel_beat_position(k)
        coeffs = [channel[antenna + j][layer] for j in range(4)]
        beats.append((int(k == 127), top.pack_coefficients(coeffs)))
    return beats


def sample_beats(samples):
    return [(int(b == 7), top.pack_samples(samples[8 * b:8 * b + 8])) for b in range(8)]


def slot_cfg(subcarriers, symbols):
    return (symbols << 16) | subcarriers


def start_writes(subcarriers, symbols, rho, gamma):
    return [(0, detector.REG_SLOT_CFG, slot_cfg(subcarriers, symbols)),
            (0, detector.REG_RHO, rho),
            (0, detector.REG_GAMMA, gamma),
            (0, detector.REG_CTRL, 1)]


class Case:
    def __init__(self, name, seed, subcarriers, symbols):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.subcarriers = subcarriers
        self.symbols = symbols
        self.regs = []
        self.chn = []
        self.smp = []
        self.bundles = detector.bundle_count(subcarriers)
        self.sent = []

    def add_slot(self, channels, noise_vars, order, fixed_levels=None):
        """One slot: every bundle's channel, then the samples of every symbol"""
        for b in range(self.bundles):
            self.chn.extend(channel_beats(channels[b], noise_vars[b], b))
        for symbol in range(self.symbols):
            for n in range(self.subcarriers):
                b = n // top.BUNDLE_SUBCARRIERS
                levels = [random_symbol(self.rng, order) for _ in range(top.LAYERS)]
                if fixed_levels and b in fixed_levels:
                    levels = fixed_levels[b](self.rng, levels)
                samples = receive(self.rng, channels[b], levels, order, noise_vars[b])
                self.sent.append((order, levels))
                self.smp.extend(sample_beats(samples))

    def header_index(self, slot, bundle):
        return (slot * self.bundles + bundle) * top.CHANNEL_BEATS


# Cases

def noise_for_snr(deviation, snr_db):
    """Noise variance for a per-antenna, per-layer SNR"""
    return 2 * deviation ** 2 / 65536.0 * 10 ** (-snr_db / 10.0)


def random_slots(case, slots, deviation, snr_db, order):
    for _ in range(slots):
        channels = [rayleigh_channel(case.rng, [deviation] * 4) for _ in range(case.bundles)]
        case.add_slot(channels, [noise_for_snr(deviation, snr_db)] * case.bundles, order)


def case_basic():
    case = Case("basic", 101, 96, 2)
    deviation = 8000.0
    case.regs = start_writes(96, 2, rho_register(default_rho(deviation)), 128)
    random_slots(case, 2, deviation, 20.0, 16)
    return case


def case_slots():
    case = Case("slots", 102, 144, 2)
    deviation = 8000.0
    case.regs = start_writes(144, 2, rho_register(default_rho(deviation)), 128)
    random_slots(case, 3, deviation, 25.0, 64)
    return case


def case_full41():
    case = Case("full41", 103, 1944, 1)
    deviation = COEFF_LIMIT / math.sqrt(3)
    case.regs = start_writes(1944, 1, rho_register(default_rho(deviation)), 128)
    channels = [uniform_channel(case.rng) for _ in range(case.bundles)]
    case.add_slot(channels, [noise_for_snr(deviation, 30.0)] * case.bundles, 256)
    return case


def orthogonal_channel(amplitudes):
    """Layer u on Walsh code u of length 16 in every cluster, times (1+j)"""
    channel = [[None] * top.LAYERS for _ in range(64)]
    for a in range(64):
        for u in range(top.LAYERS):
            sign = -1 if bin(u & (a % 16)).count("1") % 2 else 1
            channel[a][u] = (sign * amplitudes[u], sign * amplitudes[u])
    return channel


def strong_level_13(rng, levels):
    return [(rng.choice([13, -13]), levels[0][1])] + levels[1:]


def case_scales():
    case = Case("scales", 104, 192, 1)
    deviation = 9000.0
    gamma = 128
    spread = [[0, -3, -6, -9], [-9, -6, -3, 0]]

    # scale clusters and bundles apart
    channels = []
    noise_vars = []
    rhos = []
    for exponents in spread:
        deviations = [deviation * 2.0 ** e for e in exponents]
        channels.append(rayleigh_channel(case.rng, deviations))
        noise_vars.append(noise_for_snr(deviation, 30.0))
        rhos.append(rho_register(sum(default_rho(d) for d in deviations) / 4))

    # The weak layer sits 29 dB below the strong one, and rho equals the
    # weak layer's Gram diagonal in one cluster.
    strong = 32753
    weak = 1158
    middle = [16384, 8192, 4096, 2048, 24000, 12000]
    channels.append(orthogonal_channel([strong, weak] + middle))
    channels.append(orthogonal_channel([strong, weak] + [0] * 6))
    weak_diagonal = 16 * 2 * weak ** 2 / 65536.0
    noise_vars.extend([0.0, 0.0])
    rhos.extend([rho_register(weak_diagonal)] * 2)

    case.regs = start_writes(192, 1, rhos[0], gamma)
    for b in range(1, case.bundles):
        case.regs.append((case.header_index(0, b), detector.REG_RHO, rhos[b]))
    case.add_slot(channels, noise_vars, 256, fixed_levels={2: strong_level_13, 3: strong_level_13})
    return case


def case_rho_change():
    case = Case("rho_change", 105, 144, 2)
    deviation = 8000.0
    old_rho = rho_register(default_rho(deviation))
    new_rho = rho_register(4 * default_rho(deviation))
    case.regs = start_writes(144, 2, old_rho, 128)
    random_slots(case, 2, deviation, 30.0, 256)

    # Write RHO in the middle of slot 1's bundle 1 and GAMMA at the header of
    # bundle 2, so that both take effect from bundle 2 of slot 1 on.
    case.regs.append((case.header_index(1, 1) + 64, detector.REG_RHO, new_rho))
    case.regs.append((case.header_index(1, 2), detector.REG_GAMMA, 96))
    return case


def tiny_column(rng, largest):
    """16 coefficients whose largest |Re| or |Im| is exactly largest"""
    column = [(rng.randint(-largest, largest), rng.randint(-largest, largest)) for _ in range(16)]
    k = rng.randrange(16)
    column[k] = (rng.choice([-1, 1]) * largest, column[k][1])
    return column


def set_column(channel, c, u, column):
    for a in range(16):
        channel[16 * c + a][u] = column[a]


def sparse_channel(levels, by_layer=False):
    """Layer u on antennas u and u+8 of every cluster alone, with the given coefficient levels

    Layer u of cluster c takes level (c + u) mod 4, or level u div 2 in every cluster with by_layer.
    """
    channel = [[(0, 0)] * top.LAYERS for _ in range(64)]
    for c in range(top.CLUSTERS):
        for u in range(top.LAYERS):
            level = levels[u // 2 if by_layer else (c + u) % 4]
            channel[16 * c + u][u] = (level, 0)
            channel[16 * c + u + 8][u] = (0, level)
    return channel


def full_scale(value):
    return SAMPLE_LIMIT if value > 0 else -SAMPLE_LIMIT - 1


def sparse_samples(channel, directions):
    """Full-scale samples that push x of layer u in cluster c towards directions[c][u]"""
    samples = []
    for a in range(64):
        c = a // 16
        u = (a % 16) % 8
        h = complex(*channel[a][u])
        y = h / abs(h) * directions[c][u]
        samples.append((full_scale(y.real), full_scale(y.imag)))
    return samples


def case_edges():
    case = Case("edges", 106, 192, 1)
    rng = case.rng
    gamma_high = 255

    # Give every column of bundle 0, and layers 0 to 3 of bundle 1, a largest part of 0 to 7.
    channels = [[[None] * top.LAYERS for _ in range(64)]]
    for c in range(top.CLUSTERS):
        for u in range(top.LAYERS):
            set_column(channels[0], c, u, tiny_column(rng, (u + c) % 8))
    channels.append(rayleigh_channel(rng, [8000.0] * 4))
    for c in range(top.CLUSTERS):
        for u in range(4):
            set_column(channels[1], c, u, tiny_column(rng, [0, 1, 3, 7][(u + c) % 4]))

    # Drive bundles 2 and 3 with full-scale samples that their sparse channel cannot explain.
    # NOISE_VAR equal to rho keeps s_b near 0.8 * 2^16, so z stays in range in solve 1 and
    # crosses the limit in solve 2, once the duals have grown.
    # Give bundle 3 its levels by layer, so that layers 6 and 7 are weak in every cluster
    # and keep the m'' range that x and z need to reach their limits in both lanes of a pair.
    channels.append(sparse_channel([2047, -2048, 4095, -4096]))
    channels.append(sparse_channel([32767, -32768, -32767, 2047], by_layer=True))
    rho_weak = 0.05
    rho_strong = 16.0
    noise_vars = [0.1, 0.1, rho_strong, rho_strong]
    rhos = [rho_register(rho_weak), rho_register(rho_weak), rho_register(rho_strong), rho_register(rho_strong)]

    case.regs = start_writes(192, 1, rhos[0], 128)
    case.regs.append((case.header_index(0, 2), detector.REG_RHO, rhos[2]))
    case.regs.append((case.header_index(0, 2), detector.REG_GAMMA, gamma_high))
    for b in range(case.bundles):
        case.chn.extend(channel_beats(channels[b], noise_vars[b], b))

    # Make the clusters agree, split two against two, or pull each its own way.
    for n in range(case.subcarriers):
        b = n // top.BUNDLE_SUBCARRIERS
        if b < 2:
            levels = [random_symbol(rng, 16) for _ in range(top.LAYERS)]
            samples = receive(rng, channels[b], levels, 16, noise_vars[b])
        else:
            common = [complex(rng.choice([-1, 1]), rng.choice([-1, 1])) for _ in range(top.LAYERS)]
            if n % 3 == 0:
                directions = [common] * top.CLUSTERS
            elif n % 3 == 1:
                directions = [common, common] + [[-d for d in common]] * 2
            else:
                directions = [[complex(rng.choice([-1, 1]), rng.choice([-1, 1])) for _ in range(top.LAYERS)]
                              for _ in range(top.CLUSTERS)]
            samples = sparse_samples(channels[b], directions)
        case.smp.extend(sample_beats(samples))
    return case


def case_zero_rho():
    case = Case("zero_rho", 107, 96, 1)
    deviation = 450.0
    case.regs = start_writes(96, 1, ZERO_RHO, 128)
    channels = [rayleigh_channel(case.rng, [deviation] * 4) for _ in range(case.bundles)]
    case.add_slot(channels, [0.0] * case.bundles, 16)
    return case


def column_with_peak(rng, position, peak):
    """16 coefficients whose largest part is peak, at part position (2a for Re, 2a+1 for Im of antenna a)"""
    limit = abs(peak) - 1 if abs(peak) > 1 else 0
    column = [[rng.randint(-limit, limit), rng.randint(-limit, limit)] for _ in range(16)]
    column[position // 2][position % 2] = peak
    return [tuple(coefficient) for coefficient in column]


def column_peaks(bundle, c, u):
    """Part position and value of the largest part of one column in case columns"""
    index = (bundle % 2) * 32 + 8 * c + u
    position = index % 32
    if bundle < 2:
        # A negative power of two needs the carry of its negation to reach its top bit.
        size = 10 + index % 6
        peak = -(1 << size) if index < 32 else (1 << size) - 1
    else:
        size = 1 + index % 9
        peak = (1 << size) if index < 32 else -((1 << size) - 1)
    return position, peak


def case_columns():
    case = Case("columns", 108, 192, 1)
    rng = case.rng

    # Put every column's largest part at each of the 32 part positions, at a power of two or just below.
    channels = []
    noise_vars = []
    rhos = []
    for b in range(case.bundles):
        channel = [[None] * top.LAYERS for _ in range(64)]
        for c in range(top.CLUSTERS):
            for u in range(top.LAYERS):
                position, peak = column_peaks(b, c, u)
                set_column(channel, c, u, column_with_peak(rng, position, peak))
        column_energy = sum(re * re + im * im for row in channel for re, im in row) / (64 * top.LAYERS) * 16 / 65536.0
        channels.append(channel)
        noise_vars.append(max(0.25, column_energy / 16 * 10 ** -2.5))
        rhos.append(rho_register(0.1 * column_energy))

    case.regs = start_writes(192, 1, rhos[0], 128)
    for b in range(1, case.bundles):
        case.regs.append((case.header_index(0, b), detector.REG_RHO, rhos[b]))
    case.add_slot(channels, noise_vars, 16)
    return case


def case_ahead():
    case = Case("ahead", 109, 24, 1)
    rng = case.rng
    slots = 66

    # Give every bundle its own channel scale, RHO and GAMMA.
    settings = []
    for slot in range(slots):
        level = rng.uniform(0.0, 6.0)
        deviations = [8000.0 * 2.0 ** -(level + rng.uniform(0.0, 2.0)) for _ in range(top.CLUSTERS)]
        mean = math.sqrt(sum(d * d for d in deviations) / top.CLUSTERS)
        rho = rho_register(default_rho(mean) * 2.0 ** rng.uniform(-2.0, 2.0))
        gamma = rng.randint(96, 160)
        settings.append((deviations, noise_for_snr(mean, 25.0), rho, gamma))

    case.regs = start_writes(24, 1, settings[0][2], settings[0][3])
    for slot, (deviations, noise_var, rho, gamma) in enumerate(settings):
        if slot > 0:
            case.regs.append((case.header_index(slot, 0), detector.REG_RHO, rho))
            case.regs.append((case.header_index(slot, 0), detector.REG_GAMMA, gamma))
        case.add_slot([rayleigh_channel(rng, deviations)], [noise_var], 64)
    return case


def unused_rho_terms(case):
    """Matched-filter shifts of every bundle and cluster, with the rho term that RHO_EXP alone would give"""
    slots = detector.load_channel(case.regs, case.chn, detector.Status())
    shifts = []
    for slot in slots:
        for bundle in slot["bundles"]:
            for c in range(top.CLUSTERS):
                rho_term = bundle.rho_exp - max(bundle.shifts[c]) - cluster.RHO_MARGIN
                shifts.append((bundle.filter_shift[c], rho_term))
    return shifts


def peak_positions(case):
    """Part positions and signs at which a column's largest part lies, with the layer shifts"""
    slots = detector.load_channel(case.regs, case.chn, detector.Status())
    seen = set()
    shifts = set()
    for bundle in slots[0]["bundles"]:
        for c in range(top.CLUSTERS):
            shifts.update(bundle.shifts[c])
            for u in range(top.LAYERS):
                parts = [part for a in range(16) for part in bundle.coeffs[u][16 * c + a]]
                largest = max(abs(part) for part in parts)
                for position, part in enumerate(parts):
                    if abs(part) == largest:
                        seen.add((position, part < 0))
    return seen, shifts


def bundle_settings(case):
    """Layer shifts, RHO and GAMMA of every bundle, in the order loaded"""
    slots = detector.load_channel(case.regs, case.chn, detector.Status())
    return [(tuple(tuple(shifts) for shifts in bundle.shifts), bundle.rho_mant, bundle.rho_exp, bundle.gamma)
            for slot in slots for bundle in slot["bundles"]]


def late_write_effect(case, outputs):
    """Bundles whose output changes when the writes after the first beat are dropped"""
    early = [write for write in case.regs if write[0] == 0]
    unchanged, _ = detector.run_case(early, case.chn, case.smp)
    changed = set()
    for index, (beat, other) in enumerate(zip(outputs, unchanged)):
        if beat != other:
            fields = top.unpack_output(beat[1])
            changed.add((index // (case.symbols * case.subcarriers), fields["symbol"], fields["bundle"]))
    return sorted(changed)


STEP_NAMES = {"store_row": "H'", "matched_filter": "m''", "make_q": "q", "local_solve": "x",
              "fuse": "z", "dual_update": "lambda", "mantissas": "B"}


def saturation_counts(case):
    """Saturations in the model's run of a case, by quantity and sign"""
    # Wrap the model's saturate, and name each saturation by the step that called it.
    counts = collections.Counter()
    plain = {cluster: cluster.saturate, top: top.saturate}

    def counting(module):
        def saturate(value, bits):
            result = plain[module](value, bits)
            if result != value:
                # Step out of the generator expressions that some steps saturate in.
                frame = sys._getframe(1)
                while frame.f_code.co_name.startswith("<"):
                    frame = frame.f_back
                name = STEP_NAMES.get(frame.f_code.co_name, frame.f_code.co_name)
                sign = "+" if value > 0 else "-"
                counts[name, sign] += 1
                # The vector unit wraps a local estimate beyond twice the range unless it saturates first.
                if name == "x" and abs(value) >= 2 << 11:
                    counts["x beyond 2x", sign] += 1
            return result
        return saturate

    cluster.saturate = counting(cluster)
    top.saturate = counting(top)
    try:
        detector.run_case(case.regs, case.chn, case.smp)
    finally:
        cluster.saturate = plain[cluster]
        top.saturate = plain[top]
    return counts


CASES = {
    "basic": case_basic,
    "slots": case_slots,
    "full41": case_full41,
    "scales": case_scales,
    "rho_change": case_rho_change,
    "edges": case_edges,
    "zero_rho": case_zero_rho,
    "columns": case_columns,
    "ahead": case_ahead,
}


# Files

def hex_lines(entries, width, note):
    lines = ["// %s" % note, "%0*x" % (width, len(entries))]
    lines.extend("%0*x" % (width, entry) for entry in entries)
    return "\n".join(lines) + "\n"


def write_case(case, outputs, directory):
    os.makedirs(directory, exist_ok=True)
    note = "Generated by python3 -m model.gen_cases (case %s, seed %d). Do not edit." % (case.name, case.seed)
    files = {
        "regs": [(index << 44) | (addr << 32) | data for index, addr, data in case.regs],
        "chn": [(tlast << 128) | word for tlast, word in case.chn],
        "smp": [(tlast << 192) | word for tlast, word in case.smp],
        "sym": [(tlast << 256) | word for tlast, word in outputs],
    }
    sizes = {}
    for name, entries in files.items():
        path = os.path.join(directory, name + ".hex")
        text = hex_lines(entries, detector.CASE_WIDTHS[name], note)
        with open(path, "w") as handle:
            handle.write(text)
        sizes[name] = len(text)
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Write the detector test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder for the case folders")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    for name in names:
        print("case %s: generating" % name, flush=True)
        case = CASES[name]()
        print("case %s: %d channel beats, %d sample beats, running the model" % (name, len(case.chn), len(case.smp)), flush=True)
        outputs, status = detector.run_case(case.regs, case.chn, case.smp)
        if status.word:
            print("case %s: status %x from the generated streams" % (name, status.word))
            return 1
        if name == "rho_change":
            # Check that the new RHO and GAMMA reach bundle 2 of slot 1 alone.
            changed = late_write_effect(case, outputs)
            print("case %s: late writes change (slot, symbol, bundle) %s" % (name, changed), flush=True)
            if changed != [(1, 0, 2), (1, 1, 2)]:
                return 1
        if name == "edges":
            # Check that every limit of the solve is reached in both directions.
            counts = saturation_counts(case)
            wanted = ["m''", "q", "x", "x beyond 2x", "z", "lambda"]
            print("case %s: saturations, positive/negative: %s" % (name, ", ".join(
                "%s %d/%d" % (quantity, counts[quantity, "+"], counts[quantity, "-"])
                for quantity in ["H'"] + wanted)), flush=True)
            if any(counts[quantity, sign] == 0 for quantity in wanted for sign in "+-"):
                print("case %s: a limit is not reached" % name)
                return 1
        if name == "zero_rho":
            # Check that a rho term taken from RHO_EXP alone would raise every t.
            shifts = unused_rho_terms(case)
            print("case %s: t and unused rho term per bundle and cluster: %s" % (
                name, " ".join("%d/%d" % pair for pair in shifts)), flush=True)
            if any(t >= rho_term for t, rho_term in shifts):
                print("case %s: a rho term would not raise t" % name)
                return 1
        if name == "columns":
            # Check that a column's largest part lies at every part position in both signs.
            seen, shifts = peak_positions(case)
            print("case %s: largest parts at %d of 64 positions and signs, layer shifts %d to %d" % (
                name, len(seen), min(shifts), max(shifts)), flush=True)
            if len(seen) < 64:
                return 1
        if name == "ahead":
            # Check that more bundles are loaded than there are physical slots, each set apart from the next.
            settings = bundle_settings(case)
            alike = sum(first == second for first, second in zip(settings, settings[1:]))
            print("case %s: %d bundles, %d alike to the next" % (name, len(settings), alike), flush=True)
            if len(settings) <= 64 or alike:
                return 1
        sizes = write_case(case, outputs, os.path.join(arguments.out, name))
        print("case %s: %d output beats, %d bytes" % (name, len(outputs), sum(sizes.values())), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
