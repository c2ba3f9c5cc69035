#!/usr/bin/env python3
"""Power and drop tables of the power document, from sign-off reports."""

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

SUPPLY_V = 0.63
SCALE = 1.25
SHARE_PCT = {"mud_top": 2.0, "mud_cluster": 1.0}
CLUSTERS = 4


class Failure(Exception):
    pass


def load(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return json.loads(path.read_text())


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise Failure(f"{path} has no figure {name}")
    return float(value)


def sram_power(report_path, config_path):
    """Power of the level's own SRAMs: their Liberty rows in the power table plus the configured estimates."""
    table = pathlib.Path(report_path).parent / "power" / "instances.tsv"
    if not table.is_file():
        raise Failure(f"{table} is missing")
    estimates = tomllib.loads(pathlib.Path(config_path).read_text())["power"]["macro_mw"]
    liberty = 0.0
    estimate = 0.0
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in estimates:
                liberty += float(row["total_w"]) * 1e3
                estimate += estimates[row["cell"]]
    if estimate == 0.0:
        raise Failure(f"{table} lists no SRAM that {config_path} gives an estimate for")
    return liberty, estimate


def split(report, path, config):
    """Logic, clock tree and SRAMs of one level in mW, without any hardened block inside it."""
    liberty, estimate = sram_power(path, config)
    levels = {
        "logic": figure(report, "sequential_power_mw", path) + figure(report, "combinational_power_mw", path),
        "clock": figure(report, "clock_power_mw", path),
        "memories": liberty + estimate,
    }
    blocks = figure(report, "macro_power_mw", path) - levels["memories"]
    return levels, blocks, estimate


def drops(path):
    """Worst static drop of each rail, in % and mV, from the IR check's items."""
    report = load(path)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        match = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item.get("text", ""))
        if item.get("name") in ("drop/VDD", "drop/VSS"):
            if match is None:
                raise Failure(f"{path}: unreadable IR item: {item}")
            found[item["name"][5:]] = (float(match[1]), float(match[2]), f"``{match[3]}`` ({match[4]}, {match[5]})")
    if set(found) != {"VDD", "VSS"}:
        raise Failure(f"{path} has no drop of both rails")
    return found


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster", required=True, help="report.json of the cluster's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--drop", action="append", default=[], metavar="INSTANCE=REPORT",
                        help="report.json that gives the drop of a cluster instance, or of mud_top")
    args = parser.parse_args()

    # power of each level
    cluster = load(args.cluster)
    top = load(args.top)
    cluster_split, cluster_blocks, cluster_estimate = split(cluster, args.cluster, "signoff/mud_cluster.toml")
    top_split, top_blocks, top_estimate = split(top, args.top, "signoff/mud_top.toml")
    cluster_total = figure(cluster, "power_mw", args.cluster)
    if abs(sum(cluster_split.values()) - cluster_total) > 0.05 or abs(cluster_blocks) > 0.05:
        raise Failure(f"the cluster's parts add to {sum(cluster_split.values()):.2f} mW, not {cluster_total:.2f}")
    counted = round(top_blocks / cluster_total)
    if abs(top_blocks - counted * cluster_total) > 0.05 or counted not in (0, CLUSTERS):
        raise Failure(f"the top's macros hold {top_blocks:.2f} mW beyond its SRAMs, not 0 or {CLUSTERS} clusters")
    print(f"power tables: cluster {cluster_total:.1f} mW, top's own {sum(top_split.values()):.1f} mW, "
          f"the top's run counted {counted} clusters", file=sys.stderr)

    whole = {part: top_split[part] + CLUSTERS * cluster_split[part] for part in cluster_split}
    rows = []
    for name, parts in (("one cluster", cluster_split), (f"{CLUSTERS} clusters", {k: CLUSTERS * v for k, v in cluster_split.items()}),
                        ("top's own", top_split), ("detector", whole)):
        total = sum(parts.values())
        rows.append([name, f"{parts['logic']:.1f}", f"{parts['clock']:.1f}", f"{parts['memories']:.1f}",
                     f"{total:.1f}", f"{SCALE * total:.1f}"])
    print(table(["Level", "Logic, mW", "Clock tree, mW", "SRAMs, mW (estimate)", "Peak, mW", f"{SCALE} x peak, mW"], rows))
    print()
    print(f"SRAM estimates inside the SRAM column: {cluster_estimate:.1f} mW a cluster, {top_estimate:.1f} mW at the top")

    # drop of each instance against its share
    if args.drop:
        print()
        rows = []
        worst = {}
        for item in args.drop:
            instance, _, path = item.partition("=")
            level = "mud_top" if instance == "mud_top" else "mud_cluster"
            share_mv = SHARE_PCT[level] / 100 * SUPPLY_V * 1e3
            for net, (percent, millivolts, where) in drops(path).items():
                scaled = SCALE * millivolts
                rows.append([f"``{instance}``", net, f"{millivolts:.2f} ({percent:.3f}%)", f"{scaled:.2f}",
                             f"{share_mv:.2f}", f"{share_mv - scaled:.2f}", where])
                worst[(level, net)] = max(worst.get((level, net), 0.0), millivolts)

        # The worst nodes of the two levels need not coincide, so their sum bounds the drop that a cell sees.
        total_mv = sum(SHARE_PCT.values()) / 100 * SUPPLY_V * 1e3
        for net in ("VDD", "VSS"):
            if ("mud_top", net) in worst and ("mud_cluster", net) in worst:
                peak = worst[("mud_top", net)] + worst[("mud_cluster", net)]
                rows.append(["both levels, worst of each", net, f"{peak:.2f} ({100 * peak / SUPPLY_V / 1e3:.3f}%)",
                             f"{SCALE * peak:.2f}", f"{total_mv:.2f}", f"{total_mv - SCALE * peak:.2f}", "sum"])
        print(table(["Instance", "Rail", "Peak, mV", f"{SCALE} x peak, mV", "Share, mV", "Left, mV", "Worst node"], rows))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power tables: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
