#!/usr/bin/env python3
"""Scan share of the final netlists."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

from netlist_chains import Tracer, parse_netlist, read_lef_directions

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
STORAGE_NAME = re.compile(r"DFF|SDF|DHL|DLL|ICG|LATCH", re.I)


def read_storage_cells(paths):
    """Flop, latch and clock-gate cells of the Liberty files."""
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                if cell is None:
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("clock_gating_integrated_cell"):
                    kinds[cell] = "clock gate"
                elif re.match(r"ff\s*\(", line.strip()) and kinds.get(cell) != "clock gate":
                    kinds[cell] = "flop"
                elif re.match(r"latch\s*\(", line.strip()) and kinds.get(cell) != "clock gate":
                    kinds[cell] = "latch"
    return kinds


def read_macro_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = words[1]
    return classes


def plain(name):
    """Instance name without its escape and the register suffix that synthesis adds ($_DFF_P_)."""
    return name.lstrip("\\").strip().split("$")[0]


def read_reasons(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 3)
            if len(words) < 4 or not words[2].isdigit():
                sys.exit(f"scan share: FAIL {path}:{number}: expected LEVEL PATTERN COUNT REASON, got '{text}'")
            level, pattern, count, reason = words
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            rows.append({"level": level, "pattern": pattern, "regex": regex, "count": int(count),
                         "reason": reason, "line": number, "matched": []})
    return rows


def level_share(modules, tracer, kinds, classes, level, chains, reasons):
    """Count the level's own flops, trace its chains and explain every flop that is on none."""
    module = modules[level]
    failed = 0
    flops = set()
    latches = []
    cell_counts = Counter()
    for cell, name, _ in module.instances:
        kind = kinds.get(cell)
        if kind is None and cell not in modules and classes.get(cell) != "BLOCK" and STORAGE_NAME.search(cell):
            print(f"scan share: FAIL {level}: cell {cell} of {plain(name)} looks sequential but no Liberty file "
                  "describes it")
            failed += 1
        if kind is None and cell not in modules and cell not in classes:
            print(f"scan share: FAIL {level}: cell {cell} of {plain(name)} is in no LEF")
            failed += 1
        if kind == "flop":
            flops.add(name)
            cell_counts[cell] += 1
        elif kind == "latch":
            latches.append(name)
    print(f"scan share: {level}: {len(flops)} flops in {len(cell_counts)} cell types, "
          f"{len(latches)} latches outside clock gates", flush=True)

    scanned = set()
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        try:
            length, _, end, members = tracer.trace(level, start)
        except ValueError as error:
            print(f"scan share: FAIL {level}: {error}")
            failed += 1
            continue
        if end != f"scan_out[{chain}]":
            print(f"scan share: FAIL {level}: {start} ends at {end}")
            failed += 1
        own = [member for member in members if member in flops]
        scanned.update(own)
        print(f"scan share: {level} chain {chain}: {length} flops, {len(own)} of them in {level} itself", flush=True)

    unscanned = sorted(set(flops) - scanned, key=plain) + sorted(latches, key=plain)
    rows = [row for row in reasons if row["level"] == level]
    for name in unscanned:
        hits = [row for row in rows if row["regex"].match(plain(name))]
        if not hits:
            print(f"scan share: FAIL {level}: {plain(name)} is on no chain and has no listed reason")
            failed += 1
            continue
        hits[0]["matched"].append(name)
        print(f"scan share: {level}: unscanned {plain(name)}: {hits[0]['reason']}")
    for row in rows:
        if len(row["matched"]) != row["count"]:
            print(f"scan share: FAIL {level}: reason line {row['line']} ({row['pattern']}) lists {row['count']} "
                  f"flops, the netlist has {len(row['matched'])} unscanned ones that match")
            failed += 1

    share = 100.0 * len(scanned) / len(flops) if flops else 0.0
    print(f"scan share: {level}: {len(scanned)} of {len(flops)} flops scanned ({share:.3f}%), "
          f"{len(unscanned)} unscanned", flush=True)
    return len(flops), len(scanned), failed


def main():
    parser = argparse.ArgumentParser(description="Scanned flops over all flops at each level of the final netlists")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of every sequential cell")
    parser.add_argument("--reasons", required=True, help="reason for each unscanned flop, by instance pattern")
    parser.add_argument("--block", required=True, help="hardened block: module and chain count, as NAME:CHAINS")
    parser.add_argument("--top", required=True, help="top: module and chain count, as NAME:CHAINS")
    parser.add_argument("--top-rows", help="level name of the top's reason lines, for a changed copy of the top")
    parser.add_argument("--ignore-rows", action="append", default=[], help="level name of reason lines to leave out")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.lef + args.lib + [args.reasons] + args.netlists:
        if not os.path.isfile(path):
            sys.exit(f"scan share: FAIL {path} is missing")
    block, block_chains = args.block.split(":")
    top, top_chains = args.top.split(":")
    top_rows = args.top_rows or top
    kinds = read_storage_cells(args.lib)
    if "flop" not in kinds.values():
        sys.exit("scan share: FAIL the Liberty files describe no flop")
    classes = read_macro_classes(args.lef)
    reasons = read_reasons(args.reasons)
    reasons = [row for row in reasons if row["level"] not in args.ignore_rows]
    for row in reasons:
        row["level"] = top if row["level"] == top_rows else row["level"]
        if row["level"] not in (block, top):
            sys.exit(f"scan share: FAIL reason line {row['line']} names level {row['level']}")

    print(f"scan share: reading {' '.join(args.netlists)}", flush=True)
    modules = parse_netlist(args.netlists)
    for name in (block, top):
        if name not in modules:
            sys.exit(f"scan share: FAIL no module {name} in the netlists")
    tracer = Tracer(modules, read_lef_directions(args.lef))

    block_flops, block_scanned, block_failed = level_share(modules, tracer, kinds, classes, block,
                                                           int(block_chains), reasons)
    top_flops, top_scanned, top_failed = level_share(modules, tracer, kinds, classes, top, int(top_chains), reasons)

    # whole design: the top's own flops and every instance of the block
    copies = sum(1 for cell, _, _ in modules[top].instances if cell == block)
    flops = top_flops + copies * block_flops
    scanned = top_scanned + copies * block_scanned
    print(f"scan share: {top} with {copies} x {block}: {scanned} of {flops} flops scanned "
          f"({100.0 * scanned / flops:.3f}%)")
    if block_failed or top_failed:
        print("scan share: FAIL")
        sys.exit(1)
    print("scan share: pass")


if __name__ == "__main__":
    main()
