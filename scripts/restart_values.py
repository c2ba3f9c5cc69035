#!/usr/bin/env python3
"""Find the RHO and GAMMA that a mismatching bundle after a restart was detected with.

Usage: restart_values.py CASE_DIR BENCH_LOG

BENCH_LOG is the printed output of a bench run that reported output beats differing from the case's
expected ones. The script reads each reported beat's seen symbols, finds the slot that the beat belongs
to, and runs the detector model with the slot's header taking every pair of RHO and GAMMA that the
registers could hold by then: the reset values and every value that the case writes at or before the
slot's first channel beat. It prints the pairs whose outputs equal every reported seen symbol, and
fails when no pair does, when the log reports no differing beat, or when a line cannot be read.
"""

import argparse
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from model import detector, top  # noqa: E402

ADDR_RHO = 0x00C
ADDR_GAMMA = 0x010
RESET_RHO = 0x0010_0100
RESET_GAMMA = 0x80

ERROR_LINE = re.compile(r"ERROR sym: beat \d+ \(file beat (\d+)\) expected .*?;(.*)$")
SYMBOL = re.compile(r"x(\d) \((-?\d+),(-?\d+)\)/\((-?\d+),(-?\d+)\)")


class Failure(Exception):
    pass


def reported_beats(log_path):
    """File beat -> {layer slot index: seen (re, im)} from the log's error lines."""
    beats = {}
    for line in pathlib.Path(log_path).read_text().splitlines():
        if "ERROR sym:" not in line:
            continue
        match = ERROR_LINE.search(line)
        if not match:
            raise Failure(f"cannot read: {line.strip()}")
        symbols = SYMBOL.findall(match.group(2))
        if not symbols:
            raise Failure(f"no symbol in: {line.strip()}")
        beats[int(match.group(1))] = {int(i): (int(c), int(d)) for i, _, _, c, d in symbols}
    if not beats:
        raise Failure(f"{log_path} reports no differing output beat")
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("log", type=pathlib.Path)
    args = parser.parse_args()

    regs, chn, smp, sym = detector.read_case(str(args.case))
    beats = reported_beats(args.log)
    slots = detector.load_channel(regs, chn, detector.Status())
    if len(sym) % len(slots):
        raise Failure(f"{len(sym)} output beats do not split into {len(slots)} equal slots")
    per_slot = len(sym) // len(slots)
    slot_numbers = {beat // per_slot for beat in beats}
    if len(slot_numbers) != 1:
        raise Failure(f"the reported beats lie in slots {sorted(slot_numbers)}; one slot is judged at a time")
    slot = slot_numbers.pop()

    # the slot's first channel beat, and the values the registers could hold when it came
    headers = sorted({position for position, address, _ in regs if address == ADDR_RHO})
    if len(headers) != len(slots) or headers[0] != 0:
        raise Failure(f"the case writes RHO at {len(headers)} positions for {len(slots)} slots, "
                      "not once at each slot's first channel beat")
    header = headers[slot]
    rhos = [("reset", RESET_RHO)] + [(f"written at beat {p}", d) for p, a, d in regs if a == ADDR_RHO and p <= header]
    gammas = [("reset", RESET_GAMMA)] + [(f"written at beat {p}", d) for p, a, d in regs
                                         if a == ADDR_GAMMA and p <= header]

    samples = smp[:len(smp) * (slot + 1) // len(slots)]
    matches = []
    for (rho_name, rho), (gamma_name, gamma) in itertools.product(rhos, gammas):
        trial = [(p, a, (rho if a == ADDR_RHO else gamma if a == ADDR_GAMMA else d) if p == header else d)
                 for p, a, d in regs if p <= header]
        if not any(p == header and a == ADDR_RHO for p, a, _ in trial):
            trial.append((header, ADDR_RHO, rho))
        if not any(p == header and a == ADDR_GAMMA for p, a, _ in trial):
            trial.append((header, ADDR_GAMMA, gamma))
        outputs, _ = detector.run_case(trial, chn, samples)
        if len(outputs) <= max(beats):
            raise Failure(f"the model gave {len(outputs)} beats, fewer than the reported beat {max(beats)}")
        if all(top.unpack_output(outputs[beat][1])["symbols"][i] == seen
               for beat, symbols in beats.items() for i, seen in symbols.items()):
            matches.append((rho_name, hex(rho), gamma_name, hex(gamma)))

    print(f"slot {slot}: first channel beat {header}, {len(beats)} reported beats, "
          f"{len(rhos) * len(gammas)} pairs of RHO and GAMMA tried")
    if not matches:
        raise Failure("no pair of RHO and GAMMA gives the seen symbols")
    for rho_name, rho, gamma_name, gamma in matches:
        print(f"seen symbols equal the model with RHO {rho} ({rho_name}) and GAMMA {gamma} ({gamma_name})")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
