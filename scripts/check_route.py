#!/usr/bin/env python3
"""Routed-level gate for CI"""

import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def worst_slack(report):
    slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \(", report.read_text(), re.M)]
    if not slacks:
        raise SystemExit(f"check_route: no slack in {report}")
    return min(slacks)


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build")
    pending = pending_keys(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
    failures = 0

    levels = sys.argv[3:] or ["mud_cluster", "mud_top"]
    for level in levels:
        reports = build / level / "reports"

        # count router violations of the last routing pass: a metal-only change, the ECO, or the route
        for name in ("metal_drc.rpt", "eco_drc.rpt", "route_drc.rpt"):
            drc = reports / name
            if drc.exists():
                break
        if not drc.exists():
            print(f"check_route: {level}: {drc} is missing")
            failures += 1
            continue
        violations = drc.read_text().count("violation type:")

        # read setup and hold of the final database
        setup = worst_slack(reports / "6_final.setup.rpt")
        hold = worst_slack(reports / "6_final.hold.rpt")
        print(f"check_route: {level}: {violations} router violations, setup {setup:.1f} ps, hold {hold:.1f} ps")

        # fail on what the pending list does not name
        if violations and f"{level}:routing" not in pending:
            print(f"check_route: {level}: router violations are not listed as {level}:routing")
            failures += 1
        if min(setup, hold) < 0 and f"{level}:slack" not in pending:
            print(f"check_route: {level}: negative slack is not listed as {level}:slack")
            failures += 1

    print("check_route: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
