#!/usr/bin/env python3
"""Setup and hold per mode and corner, and power, of two sign-off reports, as an RST table.

Usage: compare_slack.py BASE_REPORT CHANGE_REPORT [--names BASE CHANGE]

Each report is a sign-off run's report.json. The table lists the worst setup and hold slack of every
mode and corner that the reports' slack check gives, and the power figure. A missing slack check, an
item whose text cannot be read, or a mode and corner that only one report gives is an error.
"""

import argparse
import json
import re
import sys


class Failure(Exception):
    pass


def slacks(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        raise Failure(f"{path}: no slack check")
    found = {}
    for item in check["items"]:
        kind, _, scene = item["name"].partition("/")
        if kind not in ("setup", "hold"):
            continue
        match = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item["text"])
        if match is None:
            raise Failure(f"{path}: cannot read slack item {item['name']}: {item['text']!r}")
        endpoint = item["text"].split("), ", 1)[1] if "), " in item["text"] else ""
        found[(scene, kind)] = (float(match[1]) * 1000.0, endpoint)
    if not found:
        raise Failure(f"{path}: slack check has no setup or hold item")
    power = report.get("figures", {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    if power is None:
        raise Failure(f"{path}: no power_mw figure")
    return found, float(power)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("--names", nargs=2, default=["Base", "Change"])
    args = parser.parse_args()
    try:
        base, base_power = slacks(args.base)
        change, change_power = slacks(args.change)
        if set(base) != set(change):
            raise Failure(f"the reports give other modes and corners: {sorted(set(base) ^ set(change))}")
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"compare slack: {error}", file=sys.stderr)
        return 1
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode, corner, check")
    print(f"     - {args.names[0]}")
    print(f"     - {args.names[1]}")
    print("     - Change's worst endpoint")
    for scene, kind in sorted(base, key=lambda key: (key[0].split("/")[0], "SS TT FF".split().index(key[0].split("/")[1]) if key[0].split("/")[1] in ("SS", "TT", "FF") else 9, key[1] != "setup")):
        print(f"   * - {scene.replace('/', ' ')}, {kind}")
        print(f"     - {base[(scene, kind)][0]:+.1f} ps")
        print(f"     - {change[(scene, kind)][0]:+.1f} ps")
        print(f"     - ``{change[(scene, kind)][1]}``")
    print("   * - power at peak")
    print(f"     - {base_power:.2f} mW")
    print(f"     - {change_power:.2f} mW")
    print("     -")
    return 0


if __name__ == "__main__":
    sys.exit(main())
