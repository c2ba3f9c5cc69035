#!/usr/bin/env python3
# Placed cells by kind

import argparse
import collections
import re
import sys
from pathlib import Path

KINDS = [
    "synthesized logic",
    "setup repair",
    "hold repair",
    "limit repair",
    "clock tree",
    "port buffers",
    "ties",
    "others",
    "spares",
    "taps and end caps",
    "fill and decap",
    "macros and blocks",
]
# Sign-off counts placed cells without fill, decap, taps and macros. The placed-cell goals leave the spare
# groups out too, so they stand as a kind of their own.
UNCOUNTED = {"spares", "taps and end caps", "fill and decap", "macros and blocks"}

# Names that the flow's steps give the cells they add, by the step that adds them.
ADDED_NAMES = [
    (re.compile(r"^hold\d+$"), "hold repair"),
    (re.compile(r"^(rebuffer|remap|split|clone)\d+$"), "setup repair"),
    (re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$"), "limit repair"),
    (re.compile(r"^clk(buf|load|inv)_"), "clock tree"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_"), "taps and end caps"),
]


class DefError(Exception):
    pass


def fail(message):
    print(f"cell kinds: FAIL: {message}")
    sys.exit(1)


def synthesized_names(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    names = {}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) != "module":
                names[match.group(2).lstrip("\\")] = match.group(1)
    if not names:
        fail(f"{path} holds no instances")
    return names


def def_name(token):
    return token.replace("\\", "")


def statements(path, section, whole=False, least=2):
    """Yield each statement of a DEF section as its tokens, up to the first '+' unless whole.

    A statement must open with '-' and at least `least` tokens on its first line.
    """
    declared = None
    count = 0
    current = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            if declared is None:
                match = re.match(rf"^{section} (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            tokens = line.split()
            if not tokens:
                continue
            if current is None:
                if tokens[0] == "END" and tokens[1:] == [section]:
                    if count != declared:
                        raise DefError(f"{path}: {section} declares {declared} and holds {count}")
                    return
                if tokens[0] != "-" or len(tokens) < least:
                    raise DefError(f"{path}:{number}: cannot read: {line.strip()[:120]}")
                current = []
                keep = True
                cut = not whole
                count += 1
            elif tokens[0] == "-":
                raise DefError(f"{path}:{number}: the statement before has no end: {line.strip()[:120]}")
            if keep:
                if cut and "+" in tokens:
                    tokens = tokens[: tokens.index("+")]
                    keep = False
                current.extend(tokens)
            if line.rstrip().endswith(";"):
                if current[-1] == ";":
                    current.pop()
                yield current
                current = None
    if declared is None:
        raise DefError(f"{path}: no {section} section")
    raise DefError(f"{path}: {section} has no end")


def components(path):
    for tokens in statements(path, "COMPONENTS", least=3):
        yield def_name(tokens[1]), tokens[2]


def ports(path):
    """Directions of the design's ports."""
    directions = {}
    for tokens in statements(path, "PINS", whole=True):
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
        directions[def_name(tokens[1])] = direction
    return directions


def nets(path):
    for tokens in statements(path, "NETS"):
        pins = []
        for i in range(2, len(tokens) - 3):
            if tokens[i] == "(" and tokens[i + 3] == ")":
                pins.append((def_name(tokens[i + 1]), def_name(tokens[i + 2])))
        yield def_name(tokens[1]), pins


def classify(name, master, synthesized, port_names, blocks):
    if master in blocks:
        return "macros and blocks"
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if name.startswith("spare_g"):
        return "spares"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if name in synthesized:
        return "synthesized logic"
    for pattern, kind in ADDED_NAMES:
        if pattern.match(name):
            return kind
    # test ports get their first buffer by hand, named after the port
    match = re.match(r"^(\S+)_buffer\d*$", name)
    if match and match.group(1) in port_names:
        return "port buffers"
    return "others"


def lef_masters(paths):
    """Pin directions, areas and blocks among the masters of the LEF files."""
    directions = {}
    areas = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    master = tokens[1]
                elif tokens[0] == "CLASS" and master and pin is None and tokens[1] in ("BLOCK", "RING", "PAD"):
                    blocks.add(master)
                elif tokens[0] == "SIZE" and master and pin is None:
                    areas[master] = float(tokens[1]) * float(tokens[3])
                elif tokens[0] == "PIN" and master:
                    pin = tokens[1]
                elif tokens[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = tokens[1]
                elif tokens[0] == "END" and len(tokens) > 1:
                    if tokens[1] == pin:
                        pin = None
                    elif tokens[1] == master:
                        master = None
    return directions, areas, blocks


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Connections:
    """Driver and loads of every signal net, from the NETS section."""

    def __init__(self, path, masters, directions, port_directions):
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, pins in nets(path):
            for inst, pin in pins:
                if inst == "PIN":
                    if port_directions.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in masters:
                    raise DefError(f"{path}: net {net} names no component {inst}")
                self.net_of[(inst, pin)] = net
                master = masters[inst]
                direction = directions.get((master, pin), directions.get((master, bus_base(pin))))
                if direction is None:
                    raise DefError(f"{path}: no direction for pin {pin} of {master}")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def driver_of(self, inst, pin):
        return self.driver.get(self.net_of.get((inst, pin)), (None, None))

    def loads_of(self, inst, pin):
        return self.loads.get(self.net_of.get((inst, pin)), [])


def hold_runs(connections, kinds, blocks):
    """Follow each run of hold buffers to the pins it pads and back to what drives it."""
    masters = connections.masters

    def is_hold(inst):
        return kinds.get(inst) == "hold repair"

    # walk back through buffers and inverters to a port, register, macro or logic gate
    def source(inst):
        for _ in range(8):
            inst, pin = connections.driver_of(inst, "A")
            if inst is None:
                return "nothing"
            if inst == "PIN":
                return "input port"
            master = masters[inst]
            if master in blocks:
                return f"{master} {bus_base(pin)}"
            if pin in ("QN", "Q"):
                return "register"
            if not re.match(r"^(BUF|INV|HB)", master):
                return "logic"
        return "buffers"

    def sink(inst, pin):
        if inst == "PIN":
            return "output port"
        master = masters[inst]
        if master in blocks:
            return f"{master} {bus_base(pin)}"
        if re.match(r"^(SDF|DFF|ICG)", master):
            return f"{master[:4]} {pin}"
        return "logic"

    heads = [inst for inst in kinds if is_hold(inst) and not is_hold(connections.driver_of(inst, "A")[0])]
    runs = collections.Counter()
    buffers = collections.Counter()
    lengths = collections.Counter()
    for head in heads:
        start = source(head)
        members = 0
        ends = collections.Counter()
        todo = [(head, 1)]
        longest = 0
        while todo:
            inst, depth = todo.pop()
            members += 1
            longest = max(longest, depth)
            for load, pin in connections.loads_of(inst, "Y"):
                if is_hold(load):
                    todo.append((load, depth + 1))
                else:
                    ends[sink(load, pin)] += 1
        end = next(iter(ends)) if len(ends) == 1 else ("several kinds" if ends else "nothing")
        runs[(start, end)] += 1
        buffers[(start, end)] += members
        lengths[longest] += 1
    return runs, buffers, lengths


def scan_hops(connections, kinds):
    """Scan hops from a flop's QN to the next SI, by how far up the clock tree the two clocks part."""
    masters = connections.masters
    trees = {}

    # list the tree cells above a flop, leaf first
    def tree(flop):
        if flop not in trees:
            above = []
            inst, pin = connections.driver_of(flop, "CLK")
            while inst not in (None, "PIN") and len(above) < 64:
                above.append(inst)
                inst, pin = connections.driver_of(inst, "CLK" if masters[inst].startswith("ICG") else "A")
            trees[flop] = above
        return trees[flop]

    hops = collections.Counter()
    padded = collections.Counter()
    for flop, master in masters.items():
        if not master.startswith("SDFH"):
            continue
        buffers = 0
        inst, pin = connections.driver_of(flop, "SI")
        while inst not in (None, "PIN") and pin != "QN" and re.match(r"^(BUF|INV|HB)", masters[inst]):
            buffers += kinds.get(inst) == "hold repair"
            inst, pin = connections.driver_of(inst, "A")
        if inst in (None, "PIN") or pin != "QN" or not masters[inst].startswith("SDFH"):
            continue
        launch = set(tree(inst))
        capture = tree(flop)
        levels = next((k for k, cell in enumerate(capture) if cell in launch), len(capture))
        if levels == 0:
            key = "same leaf"
        elif levels >= 5:
            key = "5 or more up"
        else:
            key = f"{levels} level{'s' if levels > 1 else ''} up"
        hops[key] += 1
        padded[key] += buffers > 0
    return hops, padded


def main():
    parser = argparse.ArgumentParser(description="placed cells by kind")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--stages", nargs="+", default=["2_floorplan", "3_place", "4_cts", "5_route", "5_1_eco", "6_final"])
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--hold-stage", default="6_final", help="stage whose hold buffers are followed")
    args = parser.parse_args()

    netlist = args.build / "1_synth.v"
    designs = [args.build / f"{stage}.def" for stage in args.stages]
    for path in [netlist] + designs + [Path(lef) for lef in args.lef]:
        if not path.is_file():
            fail(f"{path} is missing")
    if args.hold_stage not in args.stages:
        fail(f"hold stage {args.hold_stage} is not among the stages")
    print(f"cell kinds of {args.level}")

    # read the synthesized netlist and the masters
    directions, areas, blocks = lef_masters(args.lef)
    synthesized = synthesized_names(netlist)
    counts = {"synthesized": collections.Counter()}
    areas_by_stage = {"synthesized": collections.Counter()}
    for name, master in synthesized.items():
        kind = classify(name, master, synthesized, set(), blocks)
        if master not in areas:
            fail(f"{netlist}: no LEF for {master} of {name}")
        counts["synthesized"][kind] += 1
        areas_by_stage["synthesized"][kind] += areas[master]
    print(f"read {netlist}: {len(synthesized)} instances")

    # count each stage
    others = {}
    try:
        for stage, path in zip(args.stages, designs):
            port_directions = ports(path)
            counter = collections.Counter()
            area = collections.Counter()
            kinds = {}
            masters = {}
            for name, master in components(path):
                kind = classify(name, master, synthesized, port_directions, blocks)
                counter[kind] += 1
                if master not in areas:
                    raise DefError(f"{path}: no LEF for {master} of {name}")
                area[kind] += areas[master]
                kinds[name] = kind
                masters[name] = master
                if kind == "others":
                    others.setdefault(stage, []).append(f"{name} {master}")
            counts[stage] = counter
            areas_by_stage[stage] = area
            print(f"read {path}: {sum(counter.values())} instances")
            if stage == args.hold_stage:
                hold_kinds, hold_masters, hold_ports, hold_area = kinds, masters, port_directions, area
    except DefError as error:
        fail(str(error))

    # print the table
    columns = ["synthesized"] + args.stages
    width = max(len(kind) for kind in KINDS) + 2
    print()
    print(f"{'kind':<{width}}" + "".join(f"{column:>13}" for column in columns) + f"{'um2 ' + args.hold_stage:>17}")
    for kind in KINDS:
        print(f"{kind:<{width}}" + "".join(f"{counts[column][kind]:>13}" for column in columns) + f"{hold_area[kind]:>17.0f}")
    placed = {column: sum(n for kind, n in counts[column].items() if kind not in UNCOUNTED) for column in columns}
    print(f"{'placed cells':<{width}}" + "".join(f"{placed[column]:>13}" for column in columns))
    print(f"{'their area, um2':<{width}}" + "".join(
        f"{sum(a for kind, a in areas_by_stage[column].items() if kind not in UNCOUNTED):>13.0f}" for column in columns))
    print(f"{'growth':<{width}}" + "".join(f"{placed[column] - placed['synthesized']:>+13}" for column in columns))
    print()

    # list the cells of no known kind
    for stage, names in others.items():
        print(f"{stage}: {len(names)} cells of no known kind")
        for name in names:
            print(f"  {name}")

    # follow the hold buffers
    path = args.build / f"{args.hold_stage}.def"
    try:
        connections = Connections(path, hold_masters, directions, hold_ports)
    except DefError as error:
        fail(str(error))
    runs, buffers, lengths = hold_runs(connections, hold_kinds, blocks)
    print(f"hold buffers of {args.hold_stage}: {sum(buffers.values())} in {sum(runs.values())} runs")
    print(f"{'driven by':<28}{'padding':<28}{'runs':>8}{'buffers':>9}")
    for key, number in sorted(buffers.items(), key=lambda item: -item[1]):
        print(f"{key[0]:<28}{key[1]:<28}{runs[key]:>8}{number:>9}")
    print("runs by length: " + ", ".join(f"{length}: {lengths[length]}" for length in sorted(lengths)))
    print()

    # compare scan hops by where their clocks part
    hops, padded = scan_hops(connections, hold_kinds)
    print(f"scan hops of {args.hold_stage} by where the two clocks part")
    print(f"{'clocks part':<16}{'hops':>8}{'padded':>8}{'share':>8}")
    for key in sorted(hops, key=lambda key: (key != "same leaf", key)):
        print(f"{key:<16}{hops[key]:>8}{padded[key]:>8}{100.0 * padded[key] / hops[key]:>7.1f}%")
    print()
    print(f"cell kinds: {args.level} counted, {sum(len(names) for names in others.values())} cells of no known kind")


if __name__ == "__main__":
    main()
