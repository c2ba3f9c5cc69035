#!/usr/bin/env python3
"""Power grid DEF of a level, from its final DEF."""

import argparse
import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("out", help="DEF to write")
    args = parser.parse_args()

    # read the header, the vias, the supply pins and the special nets
    header = []
    vias = []
    pins = []
    special = []
    section = None
    pin = []
    with open(args.def_file) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                word = text.split(" ")[0]
                if word in HEADER:
                    header.append(line)
                elif word in ("VIAS", "PINS", "SPECIALNETS"):
                    section = word
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "VIAS":
                vias.append(line)
            elif section == "SPECIALNETS":
                special.append(line)
            elif section == "PINS":
                pin.append(line)
                if text.endswith(";"):
                    statement = " ".join(part.strip() for part in pin)
                    if re.search(r"\+ USE (POWER|GROUND)\b", statement):
                        pins.extend(pin)
                    pin = []

    # check what was found
    missing = [word for word in HEADER if not any(line.lstrip().startswith(word) for line in header)]
    if missing:
        sys.exit(f"grid def: FAIL: {args.def_file} has no {', '.join(missing)} statement")
    nets = [line for line in special if line.lstrip().startswith("- ")]
    if not nets or not any(("ROUTED" in line or "NEW" in line) for line in special):
        sys.exit(f"grid def: FAIL: {args.def_file} has no routed special net")
    pin_count = sum(1 for line in pins if line.lstrip().startswith("- "))
    if not pin_count:
        sys.exit(f"grid def: FAIL: {args.def_file} has no supply pin")
    via_count = sum(1 for line in vias if line.lstrip().startswith("- "))

    # write the grid alone
    with open(args.out, "w") as out:
        out.writelines(header)
        out.write(f"VIAS {via_count} ;\n")
        out.writelines(vias)
        out.write("END VIAS\n")
        out.write(f"PINS {pin_count} ;\n")
        out.writelines(pins)
        out.write("END PINS\n")
        out.write(f"SPECIALNETS {len(nets)} ;\n")
        out.writelines(special)
        out.write("END SPECIALNETS\n")
        out.write("END DESIGN\n")
    names = ", ".join(line.split()[1] for line in nets)
    print(f"grid def: {args.out}: {len(nets)} special nets ({names}), {pin_count} supply pins, {via_count} via definitions")


if __name__ == "__main__":
    main()
