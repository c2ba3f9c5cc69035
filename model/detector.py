"""Transaction-level detector model"""

import argparse
import os
import sys

from . import cluster
from . import top

REG_CTRL = 0x004
REG_SLOT_CFG = 0x008
REG_RHO = 0x00C
REG_GAMMA = 0x010

RESET_SLOT_CFG = 0x000E0798
RESET_RHO = 0x00100100
RESET_GAMMA = 0x00000080

SOLVES = 3

CASE_WIDTHS = {"regs": 16, "chn": 33, "smp": 49, "sym": 65}


class Registers:
    def __init__(self):
        self.det_en = 0
        self.slot_cfg = RESET_SLOT_CFG
        self.rho = RESET_RHO
        self.gamma = RESET_GAMMA

    def write(self, addr, data):
        addr &= 0xFFC
        if addr == REG_CTRL:
            self.det_en = data & 1
        elif addr == REG_SLOT_CFG:
            subcarriers = data & 0xFFF
            symbols = (data >> 16) & 0xF
            legal = subcarriers % 24 == 0 and 24 <= subcarriers <= 3072 and 1 <= symbols <= 14
            if legal and not self.det_en:
                self.slot_cfg = data & 0x000F0FFF
        elif addr == REG_RHO:
            self.rho = data & 0x001F0FFF
        elif addr == REG_GAMMA:
            self.gamma = data & 0xFF

    @property
    def subcarriers(self):
        return self.slot_cfg & 0xFFF

    @property
    def symbols(self):
        return (self.slot_cfg >> 16) & 0xF

    @property
    def rho_mant(self):
        return self.rho & 0xFFF

    @property
    def rho_exp(self):
        return (self.rho >> 16) & 0x1F


class Bundle:
    """One loaded bundle: per-cluster channel state and the bundle values"""

    def __init__(self, coeffs, noise_var, rho_mant, rho_exp, gamma):
        self.coeffs = coeffs
        self.noise_var = noise_var
        self.rho_mant = rho_mant
        self.rho_exp = rho_exp
        self.gamma = gamma
        self.rows = []
        self.shifts = []
        self.inverse = []
        self.exponent = []
        self.filter_shift = []
        dias = []

        # store and invert each cluster's slice
        for c in range(top.CLUSTERS):
            rows = []
            shifts = []
            for u in range(top.LAYERS):
                stored, shift = cluster.store_row(coeffs[u][16 * c:16 * c + 16])
                rows.append(stored)
                shifts.append(shift)
            inverse, exponent, dia = cluster.invert_bundle(rows, shifts, rho_mant, rho_exp)
            self.rows.append(rows)
            self.shifts.append(shifts)
            self.inverse.append(inverse)
            self.exponent.append(exponent)
            self.filter_shift.append(cluster.filter_shift(cluster.gram(rows), shifts, rho_mant, rho_exp))
            dias.append(dia)

        self.dia = dias
        self.s_b, self.gains = top.bundle_values(top.sum_diagonals(dias), noise_var, rho_mant, rho_exp)

    def detect(self, samples, trace=None, lanes=cluster.LANES_PLANNED):
        """Three ADMM solves for one subcarrier of 64 samples; returns z"""
        matched = []
        lam = []
        for c in range(top.CLUSTERS):
            y = samples[16 * c:16 * c + 16]
            matched.append(cluster.matched_filter(self.rows[c], y, self.filter_shift[c], lanes))
            lam.append([(0, 0)] * top.LAYERS)

        z = [(0, 0)] * top.LAYERS
        for solve in range(1, SOLVES + 1):
            x = []
            w = []
            for c in range(top.CLUSTERS):
                if solve == 1:
                    q = matched[c]
                else:
                    q = cluster.make_q(matched[c], z, lam[c], self.shifts[c], self.rho_mant, self.rho_exp,
                                       self.filter_shift[c])
                x_c = cluster.local_solve(self.inverse[c], self.exponent[c], self.shifts[c], q, self.filter_shift[c],
                                          lanes)
                x.append(x_c)
                w.append([(a[0] + b[0], a[1] + b[1]) for a, b in zip(x_c, lam[c])])
            z = top.fuse(w, self.s_b)
            if trace is not None:
                trace.append({"solve": solve, "x": x, "w": w, "z": z, "lambda": [list(l) for l in lam]})
            if solve < SOLVES:
                lam = [cluster.dual_update(lam[c], x[c], z, self.gamma) for c in range(top.CLUSTERS)]
        return z


def bundle_count(subcarriers):
    return -(-subcarriers // top.BUNDLE_SUBCARRIERS)


def bundle_size(subcarriers, bundle):
    return min(top.BUNDLE_SUBCARRIERS, subcarriers - bundle * top.BUNDLE_SUBCARRIERS)


class Status:
    def __init__(self):
        self.smp_last_err = 0
        self.chn_last_err = 0
        self.chn_index_err = 0
        self.events = []

    def raise_flag(self, name, stream, beat):
        setattr(self, name, 1)
        self.events.append((name, stream, beat))

    @property
    def word(self):
        return self.smp_last_err | (self.chn_last_err << 1) | (self.chn_index_err << 2)


def load_channel(regs, channel_beats, status):
    """Slots of bundles from the channel stream, each with its slot configuration"""
    registers = Registers()
    writes = sorted(regs, key=lambda write: write[0])
    next_write = 0
    slots = []
    beat_index = 0
    total = len(channel_beats)

    while beat_index < total:
        # apply writes due before this header
        while next_write < len(writes) and writes[next_write][0] <= beat_index:
            registers.write(writes[next_write][1], writes[next_write][2])
            next_write += 1
        subcarriers = registers.subcarriers
        slot = {"subcarriers": subcarriers, "symbols": registers.symbols, "bundles": []}

        for b in range(bundle_count(subcarriers)):
            if beat_index + top.CHANNEL_BEATS > total:
                raise ValueError("channel stream ends inside bundle %d" % b)
            while next_write < len(writes) and writes[next_write][0] <= beat_index:
                registers.write(writes[next_write][1], writes[next_write][2])
                next_write += 1
            rho_mant, rho_exp, gamma = registers.rho_mant, registers.rho_exp, registers.gamma

            # check header and tlast positions
            tlast, header = channel_beats[beat_index]
            noise_var, index = top.unpack_header(header)
            if index != b:
                status.raise_flag("chn_index_err", "chn", beat_index)
            coeffs = [[None] * 64 for _ in range(top.LAYERS)]
            for k in range(top.CHANNEL_BEATS):
                tlast = channel_beats[beat_index + k][0]
                if bool(tlast) != (k == top.CHANNEL_BEATS - 1):
                    status.raise_flag("chn_last_err", "chn", beat_index + k)
                if k == 0:
                    continue
                layer, antenna = top.channel_beat_position(k - 1)
                coeffs[layer][antenna:antenna + 4] = top.unpack_coefficients(channel_beats[beat_index + k][1])
            beat_index += top.CHANNEL_BEATS

            slot["bundles"].append(Bundle(coeffs, noise_var, rho_mant, rho_exp, gamma))
        slots.append(slot)
    return slots


def run_case(regs, channel_beats, sample_beats, progress=None, lanes=cluster.LANES_PLANNED):
    """Expected output beats (tlast, word) of a case, and the status flags"""
    status = Status()
    slots = load_channel(regs, channel_beats, status)
    outputs = []
    beat_index = 0

    for slot_number, slot in enumerate(slots):
        subcarriers = slot["subcarriers"]
        for symbol in range(slot["symbols"]):
            symbol_words = []
            for b, bundle in enumerate(slot["bundles"]):
                size = bundle_size(subcarriers, b)
                if beat_index + size * top.SAMPLE_BEATS > len(sample_beats):
                    return outputs, status
                detected = []

                # detect each subcarrier of the bundle
                for n in range(size):
                    samples = []
                    for k in range(top.SAMPLE_BEATS):
                        tlast, word = sample_beats[beat_index]
                        if bool(tlast) != (k == top.SAMPLE_BEATS - 1):
                            status.raise_flag("smp_last_err", "smp", beat_index)
                        samples.extend(top.unpack_samples(word))
                        beat_index += 1
                    detected.append(bundle.detect(samples, lanes=lanes))
                symbol_words.extend(top.bundle_output(detected, bundle.gains, b, symbol))

            outputs.extend((int(i == len(symbol_words) - 1), word) for i, word in enumerate(symbol_words))
            if progress:
                progress("slot %d symbol %d: %d beats" % (slot_number, symbol, len(symbol_words)))
    return outputs, status


# Case files

def read_hex(path, width):
    with open(path) as handle:
        entries = []
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                entries.append(int(text, 16))
    count = entries[0]
    if count != len(entries) - 1:
        raise ValueError("%s: header says %d entries, file has %d" % (path, count, len(entries) - 1))
    return entries[1:]


def split_beat(entry, data_bits):
    return (entry >> data_bits) & 1, entry & ((1 << data_bits) - 1)


def read_case(directory):
    regs = [((e >> 44) & 0xFFFFF, (e >> 32) & 0xFFF, e & 0xFFFFFFFF)
            for e in read_hex(os.path.join(directory, "regs.hex"), 16)]
    chn = [split_beat(e, 128) for e in read_hex(os.path.join(directory, "chn.hex"), 33)]
    smp = [split_beat(e, 192) for e in read_hex(os.path.join(directory, "smp.hex"), 49)]
    sym = [split_beat(e, 256) for e in read_hex(os.path.join(directory, "sym.hex"), 65)]
    return regs, chn, smp, sym


def describe_beat(word):
    fields = top.unpack_output(word)
    return "symbol %d bundle %d layer %d group %d gain %04x" % (
        fields["symbol"], fields["bundle"], fields["layer"], fields["group"], fields["gain"])


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the detector model")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/basic")
    parser.add_argument("--lanes", type=int, default=cluster.LANES_PLANNED,
                        help="complex MAC lanes per cluster, %d to %d" % (cluster.LANES_MIN, cluster.LANES_MAX))
    arguments = parser.parse_args()

    # The lane count changes only the timing, so the figures must match the cases at every count.
    lanes = arguments.lanes
    if not cluster.LANES_MIN <= lanes <= cluster.LANES_MAX:
        parser.error("--lanes must lie in %d to %d" % (cluster.LANES_MIN, cluster.LANES_MAX))
    frame = cluster.frame_cycles(lanes)
    print("lanes %d: rows in %d pass%s, frame %d cycles, full slot %d cycles plus overhead (goal %d)"
          % (lanes, cluster.passes(lanes), "es" * (cluster.passes(lanes) > 1), frame, cluster.slot_cycles(lanes, 0),
             cluster.SLOT_GOAL_CYCLES))

    failures = 0
    for directory in arguments.cases:
        print("case %s: reading" % directory, flush=True)
        regs, chn, smp, sym = read_case(directory)
        outputs, status = run_case(regs, chn, smp, progress=lambda text: print("  " + text, flush=True), lanes=lanes)
        mismatches = [i for i, (a, b) in enumerate(zip(outputs, sym)) if a != b]
        if len(outputs) != len(sym):
            mismatches.append(min(len(outputs), len(sym)))
        print("case %s: %d beats, %d expected, status %x" % (directory, len(outputs), len(sym), status.word))
        for i in mismatches[:5]:
            if i < len(outputs) and i < len(sym):
                print("  beat %d differs: model %s, file %s" % (i, describe_beat(outputs[i][1]), describe_beat(sym[i][1])))
        if mismatches:
            failures += 1
            print("case %s: FAIL (%d beats differ)" % (directory, len(mismatches)))
        else:
            print("case %s: PASS" % directory)
    print("%d passed, %d failed" % (len(arguments.cases) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
