#!/usr/bin/env python3
"""Scan chains of a routed netlist."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_CELL = re.compile(r"^SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse_range(words, index):
    # [msb:lsb] at words[index]
    if words[index] != "[":
        return None, index
    msb = int(words[index + 1])
    lsb = int(words[index + 3])
    return (msb, lsb), index + 5


def bits_of(module, name, bounds=None):
    if bounds is None:
        bounds = module.widths.get(name)
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_expression(module, words, index):
    """Bits of an expression, most significant first, and the index after it."""
    word = words[index]
    if word == "{":
        bits = []
        index += 1
        while words[index] != "}":
            part, index = parse_expression(module, words, index)
            bits.extend(part)
            if words[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in word:
        width, value = word.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base]) if not re.search("[xXzZ]", digits) else 0
        return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)], index + 1
    name = word
    index += 1
    if index < len(words) and words[index] == "[":
        first = int(words[index + 1])
        if words[index + 2] == ":":
            second = int(words[index + 3])
            return bits_of(module, name, (first, second)), index + 5
        return [f"{name}[{first}]"], index + 3
    return bits_of(module, name), index


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            words = tokens(netlist.read())
        index = 0
        module = None
        while index < len(words):
            word = words[index]
            if word == "module":
                module = Module(words[index + 1])
                modules[module.name] = module
                while words[index] != ";":
                    index += 1
                index += 1
            elif word == "endmodule":
                module = None
                index += 1
            elif word in ("input", "output", "inout", "wire"):
                bounds, index = parse_range(words, index + 1)
                while True:
                    name = words[index]
                    if word != "wire":
                        module.ports[name] = word
                    if bounds:
                        module.widths[name] = bounds
                    index += 1
                    if words[index] == ";":
                        break
                    index += 1
                index += 1
            elif word == "assign":
                left, index = parse_expression(module, words, index + 1)
                right, index = parse_expression(module, words, index + 1)
                module.aliases.extend(zip(right, left))
                index += 1
            elif module is not None:
                cell = word
                name = words[index + 1]
                index += 3
                connections = {}
                while words[index] != ")":
                    if words[index] == ",":
                        index += 1
                        continue
                    pin = words[index + 1]
                    index += 3
                    if words[index] == ")":
                        connections[pin] = []
                    else:
                        connections[pin], index = parse_expression(module, words, index)
                    index += 1
                module.instances.append((cell, name, connections))
                index += 2
            else:
                index += 1
    return modules


class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.connectivity = {}

    def pin_bits(self, pin, bits):
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin.split("[")[0], "").upper()
        return self.directions.get(cell, {}).get(pin, "")

    def build(self, module):
        loads = defaultdict(list)
        pins = {}
        for cell, name, connections in module.instances:
            pins[name] = {}
            for pin, bits in connections.items():
                for pin_bit, net in self.pin_bits(pin, bits):
                    pins[name][pin_bit] = net
                    if self.direction(cell, pin_bit) == "INPUT":
                        loads[net].append((cell, name, pin_bit))
        for source, target in module.aliases:
            loads[source].append(("=", target, ""))
        return loads, pins

    def trace(self, module_name, start):
        """Follow one chain from an input port bit to an output port bit."""
        module = self.modules[module_name]
        if module_name not in self.connectivity:
            self.connectivity[module_name] = self.build(module)
        loads, pins = self.connectivity[module_name]
        net = start
        flops = 0
        inversions = 0
        members = []
        for _ in range(1_000_000):
            # search through buffers and inverters for the next scan input or output port
            found = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current.startswith("scan_out["):
                    found.append(("port", current, parity))
                for cell, name, pin in loads.get(current, []):
                    if cell == "=":
                        frontier.append((name, parity))
                    elif SCAN_CELL.match(cell) and pin == "SI":
                        found.append(("flop", name, parity))
                    elif BUFFER_CELL.match(cell):
                        frontier.append((pins[name]["Y"], parity))
                    elif INVERTER_CELL.match(cell):
                        frontier.append((pins[name]["Y"], parity ^ 1))
                    elif cell in self.modules and pin.startswith("scan_in"):
                        found.append(("block", (cell, name, pin), parity))
            if len(found) != 1:
                where = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
                raise ValueError(f"{module_name} chain from {start}: after {flops} flops, {net} reaches {where}")
            kind, item, parity = found[0]
            inversions += parity
            if kind == "port":
                return flops, inversions % 2, item, members
            if kind == "flop":
                # the flop stores SI and drives QN, one inversion a stage
                flops += 1
                inversions += 1
                members.append(item)
                net = pins[item]["QN"]
            else:
                cell, name, pin = item
                length, inverted, end, _ = self.trace(cell, pin)
                flops += length
                inversions += inverted
                members.append(f"{name}:{pin}..{end}")
                net = pins[name][end]
        raise ValueError(f"{module_name} chain from {start} does not end")


def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in bits")
    parser.add_argument("--out", required=True, help="table of chains for the testbench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    print(f"netlist chains: reading {' '.join(args.netlists)}", flush=True)
    modules = parse_netlist(args.netlists)
    if args.top not in modules:
        sys.exit(f"netlist chains: no module {args.top}")
    tracer = Tracer(modules, directions)

    rows = []
    failed = 0
    chained_spares = 0
    for chain in range(args.chains):
        start = f"scan_in[{chain}]"
        try:
            length, inverted, end, members = tracer.trace(args.top, start)
        except ValueError as error:
            print(f"netlist chains: FAIL {error}")
            failed += 1
            continue
        if end != f"scan_out[{chain}]":
            print(f"netlist chains: FAIL {start} ends at {end}")
            failed += 1
            continue
        rows.append((chain, length, inverted))
        chained_spares += sum(1 for member in members if str(member).split("/")[-1].lstrip("\\").startswith("spare_"))
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'non-inverting'}", flush=True)

    # every scan flop of the level must sit on a chain, but the spares, which the scan share counts
    total = sum(length for _, length, _ in rows)
    flops = 0
    spares = 0
    for module in modules.values():
        uses = sum(1 for other in modules.values() for cell, _, _ in other.instances if cell == module.name)
        copies = uses if module.name != args.top else 1
        for cell, name, _ in module.instances:
            if SCAN_CELL.match(cell):
                if name.lstrip("\\").startswith("spare_"):
                    spares += copies
                else:
                    flops += copies
    print(f"netlist chains: {total} flops on {len(rows)} chains, {flops} scan flops in the netlist "
          f"and {spares} spare flops, {chained_spares} of them on chains")
    if not failed and total != flops + chained_spares:
        print("netlist chains: FAIL some scan flops are on no chain")
        failed += 1

    with open(args.out, "w") as table:
        for chain, length, inverted in rows:
            table.write(f"{chain} {length} {inverted}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
