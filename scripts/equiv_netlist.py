#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with the given output ports taken off its top "
                                                 "module and, on request, without instances that connect to nothing.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[], dest="ports",
                        help="output port that leaves the header and stays behind as a wire")
    parser.add_argument("--drop-unconnected", action="store_true",
                        help="leave out instances with an empty connection list, such as fillers and taps")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # find the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # take the ports off the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        fail(f"{args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"

    # turn their declarations into wires
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            fail(f"{count} output declarations of {port} in {args.top}")
        print(f"equiv_netlist: port {port} dropped")

    # leave out instances without connections
    # Only an instance with no pin connected can go, so the copy computes exactly what the netlist does.
    if args.drop_unconnected:
        dropped = collections.Counter()
        unconnected = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)

        def drop(match):
            dropped[match.group(1)] += 1
            return ""
        body = unconnected.sub(drop, body)
        kinds = ", ".join(sorted({re.sub(r"x?\d*(p5)?_.*", "", cell) for cell in dropped}))
        if dropped:
            print(f"equiv_netlist: {sum(dropped.values())} instances without connections dropped ({kinds})")

    with open(args.copy, "w") as copy:
        copy.write(text[:header.start()] + new_header + body + text[end:])
    print(f"equiv_netlist: wrote {args.copy}")


if __name__ == "__main__":
    main()
