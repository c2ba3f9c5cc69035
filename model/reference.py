"""Floating-point reference and error figures"""

import argparse
import math
import sys

import numpy as np

from . import detector
from . import gen_cases
from . import top

ORDERS = {"QPSK": 4, "16-QAM": 16, "64-QAM": 64, "256-QAM": 256}
DEVIATION = 8000.0
SWEEP = [
    ("QPSK", -5.0, DEVIATION), ("QPSK", 0.0, DEVIATION),
    ("16-QAM", 0.0, DEVIATION), ("16-QAM", 5.0, DEVIATION),
    ("64-QAM", 5.0, DEVIATION), ("64-QAM", 10.0, DEVIATION),
    ("256-QAM", 10.0, DEVIATION), ("256-QAM", 15.0, DEVIATION), ("256-QAM", 20.0, DEVIATION),
    ("256-QAM", 30.0, DEVIATION), ("256-QAM", 30.0, 4000.0), ("256-QAM", 30.0, 12000.0),
]


def channel_matrix(coeffs):
    """64 x 8 channel in sample LSB per symbol unit"""
    return np.array([[complex(*coeffs[u][a]) for u in range(top.LAYERS)] for a in range(64)]) / 256.0


def rho_of(rho_mant, rho_exp):
    return rho_mant * 2.0 ** (rho_exp - 16)


def admm(channel, y, noise_var, rho, gamma, solves=detector.SOLVES):
    """Decentralized ADMM in floating point, as the detector runs it"""
    slices = [channel[16 * c:16 * c + 16] for c in range(top.CLUSTERS)]
    inverses = [np.linalg.inv(h.conj().T @ h + rho * np.eye(top.LAYERS)) for h in slices]
    matched = [h.conj().T @ y[16 * c:16 * c + 16] for c, h in enumerate(slices)]
    z = np.zeros(top.LAYERS, complex)
    lam = [np.zeros(top.LAYERS, complex) for _ in range(top.CLUSTERS)]
    for solve in range(solves):
        x = [inverses[c] @ (matched[c] + rho * (z - lam[c])) for c in range(top.CLUSTERS)]
        if rho == 0.0 and noise_var == 0.0:
            z = sum(x[c] + lam[c] for c in range(top.CLUSTERS)) / 4.0
        else:
            z = sum(x[c] + lam[c] for c in range(top.CLUSTERS)) / (4.0 + noise_var / rho)
        if solve < solves - 1:
            lam = [lam[c] + gamma * (x[c] - z) for c in range(top.CLUSTERS)]
    return z


def mmse(channel, y, noise_var):
    gram = channel.conj().T @ channel
    return np.linalg.pinv(gram + noise_var * np.eye(top.LAYERS)) @ (channel.conj().T @ y)


def gains_of(channel, noise_var):
    power = np.sum(np.abs(channel) ** 2, axis=0)
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(power + noise_var > 0, power / (power + noise_var), 0.0)


def slice_levels(values, order):
    side = math.isqrt(order)

    def nearest(v):
        return np.clip(2 * np.floor(v / 2) + 1, -side + 1, side - 1)

    return nearest(values.real), nearest(values.imag)


class Tally:
    """Errors of the three detectors against each other and the sent symbols"""

    def __init__(self):
        self.symbols = 0
        self.fixed_float = 0.0
        self.error = {"fixed": 0.0, "float": 0.0, "mmse": 0.0}
        self.wrong = {"fixed": 0, "float": 0, "mmse": 0}

    def add(self, order, sent, estimates, gains, layers):
        norm = gen_cases.qam_norm(order)
        sent_levels = np.array([complex(*level) for level in sent])
        self.symbols += len(layers)
        fixed = estimates["fixed"]
        self.fixed_float += float(np.sum(np.abs(fixed[layers] - estimates["float"][layers]) ** 2))
        for name, values in estimates.items():
            unbiased = values[layers] / gains[name][layers]
            self.error[name] += float(np.sum(np.abs(unbiased - sent_levels[layers] / norm) ** 2))
            re, im = slice_levels(unbiased * norm, order)
            self.wrong[name] += int(np.sum((re != sent_levels[layers].real) | (im != sent_levels[layers].imag)))

    def evm_db(self, total):
        return 10 * math.log10(max(total / self.symbols, 1e-30))

    def row(self):
        return {
            "fixed_float_db": self.evm_db(self.fixed_float),
            "evm_fixed_db": self.evm_db(self.error["fixed"]),
            "evm_float_db": self.evm_db(self.error["float"]),
            "evm_mmse_db": self.evm_db(self.error["mmse"]),
            "ser_fixed": self.wrong["fixed"] / self.symbols,
            "ser_float": self.wrong["float"] / self.symbols,
            "ser_mmse": self.wrong["mmse"] / self.symbols,
        }


def detect_all(bundle, order, samples, sent, tally, layers):
    channel = channel_matrix(bundle.coeffs)
    noise_var = bundle.noise_var / 256.0
    rho = rho_of(bundle.rho_mant, bundle.rho_exp)
    gamma = bundle.gamma / 128.0
    float_gains = gains_of(channel, noise_var)
    fixed_gains = np.array(bundle.gains) / 65536.0
    y = np.array([complex(*s) for s in samples])
    estimates = {
        "fixed": np.array([complex(*v) for v in bundle.detect(samples)]) / 256.0,
        "float": admm(channel, y, noise_var, rho, gamma),
        "mmse": mmse(channel, y, noise_var),
    }
    gains = {"fixed": fixed_gains, "float": float_gains, "mmse": float_gains}
    tally.add(order, sent, estimates, gains, layers)


def measure_sweep(order, snr_db, deviation, bundles, seed):
    """Random Rayleigh bundles at one per-antenna, per-layer SNR"""
    rng = gen_cases.random.Random(seed)
    noise_var = gen_cases.noise_for_snr(deviation, snr_db)
    rho = gen_cases.rho_register(gen_cases.default_rho(deviation))
    tally = Tally()
    for _ in range(bundles):
        channel = gen_cases.rayleigh_channel(rng, [deviation] * 4)
        coeffs = [[channel[a][u] for a in range(64)] for u in range(top.LAYERS)]
        bundle = detector.Bundle(coeffs, round(noise_var * 256), rho & 0xFFF, rho >> 16, 128)
        for _ in range(top.BUNDLE_SUBCARRIERS):
            sent = [gen_cases.random_symbol(rng, order) for _ in range(top.LAYERS)]
            samples = gen_cases.receive(rng, channel, sent, order, noise_var)
            detect_all(bundle, order, samples, sent, tally, list(range(top.LAYERS)))
    return tally


def measure_case(name):
    """Per-bundle tallies of a committed case, from the generator's own streams

    Bundles 2 and 3 of the scales case also get a tally for the strong
    layer 0 and the weak layer 1 alone.
    """
    case = gen_cases.CASES[name]()
    slots = detector.load_channel(case.regs, case.chn, detector.Status())
    tallies = {}
    beat = 0
    sent_index = 0
    for slot in slots:
        for symbol in range(slot["symbols"]):
            for b, bundle in enumerate(slot["bundles"]):
                layers = [u for u in range(top.LAYERS) if bundle.gains[u] > 0]
                groups = [("b%d" % b, layers)]
                if name == "scales" and b >= 2:
                    groups += [("b%d strong" % b, [0]), ("b%d weak" % b, [1])]
                for n in range(detector.bundle_size(slot["subcarriers"], b)):
                    samples = []
                    for k in range(top.SAMPLE_BEATS):
                        samples.extend(top.unpack_samples(case.smp[beat][1]))
                        beat += 1
                    order, sent = case.sent[sent_index]
                    sent_index += 1
                    for label, chosen in groups:
                        tallies.setdefault(label, Tally())
                        detect_all(bundle, order, samples, sent, tallies[label], chosen)
    return tallies


def spread_channel(rng, layer_db, cluster_db, peak):
    """Rayleigh channel with layer and cluster powers in dB below the strongest, scaled to a largest part of peak"""
    channel = [[None] * top.LAYERS for _ in range(64)]
    for a in range(64):
        for u in range(top.LAYERS):
            deviation = 10 ** (-(layer_db[u] + cluster_db[a // 16]) / 20)
            channel[a][u] = (rng.gauss(0.0, deviation), rng.gauss(0.0, deviation))
    largest = max(max(abs(part) for part in value) for row in channel for value in row)
    return [[(round(re * peak / largest), round(im * peak / largest)) for re, im in row] for row in channel]


def measure_layers(cluster_db, bundles, seed, order=256, peak=30000, snr_db=30.0):
    """Per-layer SNR of the model and of floating-point ADMM for layers 0 to 29 dB apart

    The SNR is per antenna on the strongest layer, and rho is drawn 20 to
    30 dB below the mean layer power for every bundle.
    """
    rng = gen_cases.random.Random(seed)
    layer_db = [29.0 * u / (top.LAYERS - 1) for u in range(top.LAYERS)]
    norm = gen_cases.qam_norm(order)
    errors = {"fixed": np.zeros(top.LAYERS), "float": np.zeros(top.LAYERS)}
    count = 0
    for _ in range(bundles):
        channel = spread_channel(rng, layer_db, cluster_db, peak)
        strongest = np.mean([abs(complex(*channel[a][0])) ** 2 for a in range(64)]) / 65536.0
        noise_var = strongest * 10 ** (-snr_db / 10)
        mean_power = np.mean([abs(complex(*value)) ** 2 for row in channel for value in row]) * 16 / 65536.0
        rho = gen_cases.rho_register(mean_power * 10 ** (-rng.uniform(20.0, 30.0) / 10))
        coeffs = [[channel[a][u] for a in range(64)] for u in range(top.LAYERS)]
        bundle = detector.Bundle(coeffs, round(noise_var * 256), rho & 0xFFF, rho >> 16, 128)
        matrix = channel_matrix(coeffs)
        float_gains = gains_of(matrix, noise_var)
        fixed_gains = np.array(bundle.gains) / 65536.0
        for _ in range(top.BUNDLE_SUBCARRIERS):
            sent = [gen_cases.random_symbol(rng, order) for _ in range(top.LAYERS)]
            samples = gen_cases.receive(rng, channel, sent, order, noise_var)
            y = np.array([complex(*value) for value in samples])
            symbols = np.array([complex(*level) for level in sent]) / norm
            fixed = np.array([complex(*v) for v in bundle.detect(samples)]) / 256.0 / fixed_gains
            admm_z = admm(matrix, y, noise_var, rho_of(bundle.rho_mant, bundle.rho_exp), 1.0) / float_gains
            errors["fixed"] += np.abs(fixed - symbols) ** 2
            errors["float"] += np.abs(admm_z - symbols) ** 2
            count += 1
    return {name: -10 * np.log10(total / count) for name, total in errors.items()}


def format_row(label, snr, deviation, row):
    return "%-17s %6s %6s %9.1f %9.1f %9.1f %9.1f %10.2e %10.2e %10.2e" % (
        label, snr, deviation, row["fixed_float_db"], row["evm_fixed_db"], row["evm_float_db"], row["evm_mmse_db"],
        row["ser_fixed"], row["ser_float"], row["ser_mmse"])


def main():
    parser = argparse.ArgumentParser(description="Error of the bit-accurate model against floating point")
    parser.add_argument("--bundles", type=int, default=24, help="random bundles per SNR point")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--part", choices=["all", "sweep", "scales", "layers"], default="all",
                        help="print one table only")
    arguments = parser.parse_args()

    if arguments.part in ("all", "layers"):
        print("layers 0 to 29 dB apart, per-layer SNR in dB (float ADMM / fixed / loss)", flush=True)
        for label, cluster_db in [("equal clusters", (0, 0, 0, 0)), ("cluster 3 2^-9", (0, 0, 0, 54.19))]:
            snr = measure_layers(cluster_db, arguments.bundles, arguments.seed)
            print("%-17s %s" % (label, " ".join("%5.1f/%5.1f/%4.1f" % (a, b, a - b)
                                                 for a, b in zip(snr["float"], snr["fixed"]))), flush=True)
        if arguments.part == "layers":
            return 0

    print("%-17s %6s %6s %9s %9s %9s %9s %10s %10s %10s" % (
        "case", "SNR dB", "H dev", "fix-flt", "EVM fix", "EVM flt", "EVM mmse", "SER fix", "SER flt", "SER mmse"))
    for label, snr, deviation in SWEEP if arguments.part in ("all", "sweep") else []:
        tally = measure_sweep(ORDERS[label], snr, deviation, arguments.bundles, arguments.seed)
        print(format_row(label, "%.0f" % snr, "%.0f" % deviation, tally.row()), flush=True)

    if arguments.part in ("all", "scales"):
        print("scales case, detecting the generated streams", flush=True)
        for label, tally in measure_case("scales").items():
            print(format_row("scales " + label, "-", "-", tally.row()), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
