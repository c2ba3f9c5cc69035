#!/usr/bin/env python3
"""Find the base nets that the STATUS.DRAINED patch taps.

The base netlist is the final top netlist, whose gates repair has renamed, so each tap is found by its
logic: the base and the patched synthesis are simulated together on the same register values, and a base
net whose values equal the wanted signal's (or their complement) is a tap. The idle condition is taken
from the patched netlist, where it feeds the new det_idle_q register; the address decodes are written
from the held APB address. Register values are random, except that the idle condition's registers mostly
hold their idle values and half of the addresses fall in words 4 to 7.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import eco_match  # noqa: E402

VECTORS = 1 << 16
ALL = (1 << VECTORS) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|").strip()
                    text = {"1": "ALL", "0": "0"}.get(text, text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    if not functions:
        sys.exit("find taps: FAIL no cell functions in the Liberty files")
    return functions


def leaf_name(instances, drivers, net):
    driver = drivers.get(net)
    if driver is None:
        return f"input {eco_match.plain(net)}"
    name, pin = driver
    cell = instances[name][0]
    if eco_match.SEQUENTIAL.match(cell) or "_ASAP7_75t_" not in cell:
        return f"register {eco_match.plain(name)} {pin}"
    return None


class Simulation:
    def __init__(self, instances, drivers, outputs, functions, leaves):
        self.instances, self.drivers, self.outputs = instances, drivers, outputs
        self.functions, self.leaves, self.values = functions, leaves, {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'h0", "1'b0", "1'h1", "1'b1"):
                self.values[current] = ALL if current.endswith("1") else 0
                stack.pop()
                continue
            leaf = leaf_name(self.instances, self.drivers, current)
            if leaf:
                self.values[current] = self.leaves(leaf)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if p not in self.outputs.get(cell, ()) and n}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope["ALL"] = ALL
            self.values[current] = eval(self.functions[(cell, pin)], {}, scope) & ALL
            stack.pop()
        return self.values[net]


def justify(instances, drivers, outputs, net, value, wanted):
    """Register values that make an AND tree of the changed netlist take a value."""
    leaf = leaf_name(instances, drivers, net)
    if leaf:
        wanted[leaf] = value
        return
    name, pin = drivers[net]
    cell, pins = instances[name]
    inputs = [n for p, n in sorted(pins.items()) if p not in outputs.get(cell, ()) and n]
    kind = cell.split("x")[0]
    if kind.startswith("AND") and value:
        for input_net in inputs:
            justify(instances, drivers, outputs, input_net, value, wanted)
    elif kind.startswith("INV"):
        justify(instances, drivers, outputs, inputs[0], 1 - value, wanted)


def support(instances, drivers, outputs, net):
    """Register outputs and ports in the fan-in cone of a net."""
    found, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = leaf_name(instances, drivers, current)
        if leaf:
            found.add(leaf)
            continue
        if current not in drivers:
            continue
        cell, pins = instances[drivers[current][0]]
        stack.extend(n for p, n in pins.items() if p not in outputs.get(cell, ()) and n)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="final top netlist of the base")
    parser.add_argument("--changed", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", required=True, help="glob of the cells' Liberty files")
    parser.add_argument("--block", action="append", default=[], help="MODULE=RTL file of a block")
    args = parser.parse_args()

    outputs = eco_match.read_directions(args.lef, [entry.split("=", 1) for entry in args.block])
    functions = read_functions(sorted(glob.glob(args.liberty)))
    base, base_drivers = eco_match.read_netlist(args.base, outputs)
    changed, changed_drivers = eco_match.read_netlist(args.changed, outputs)
    print(f"find taps: {len(base)} base and {len(changed)} changed instances", flush=True)

    # the idle condition: the input of det_idle_q's D gate that the reset does not reach
    hits = [name for name in changed if eco_match.plain(name) == "u_apb_regs.det_idle_q"]
    if not hits:
        sys.exit("find taps: FAIL the patched netlist has no u_apb_regs.det_idle_q")
    gate = changed_drivers[changed[hits[0]][1]["D"]][0]
    cell, pins = changed[gate]
    idle = [n for p, n in pins.items() if p not in outputs.get(cell, ()) and n
            and not any("top_reset_stage" in leaf for leaf in support(changed, changed_drivers, outputs, n))]
    if len(idle) != 1:
        sys.exit(f"find taps: FAIL det_idle_q's D gate {cell} has no single idle input")
    wanted = {}
    justify(changed, changed_drivers, outputs, idle[0], 1, wanted)
    print(f"find taps: the idle condition has {len(wanted)} register outputs", flush=True)

    random.seed(1)
    select = random.getrandbits(VECTORS)
    cache = {}

    def leaves(name):
        if name not in cache:
            if name in wanted:
                flips = random.getrandbits(VECTORS) & random.getrandbits(VECTORS) & random.getrandbits(VECTORS) & random.getrandbits(VECTORS)
                cache[name] = (ALL if wanted[name] else 0) ^ flips
            elif "u_apb_bridge.hold_addr[" in name:
                bit = int(re.search(r"\[(\d+)\]", name).group(1))
                value = random.getrandbits(VECTORS)
                if bit >= 4:
                    fixed = ALL if bit == 4 else 0
                    fixed ^= ALL if name.endswith(" QN") else 0
                    value = (fixed & select) | (value & ~select & ALL)
                cache[name] = value
            else:
                cache[name] = random.getrandbits(VECTORS)
        return cache[name]

    changed_sim = Simulation(changed, changed_drivers, outputs, functions, leaves)
    base_sim = Simulation(base, base_drivers, outputs, functions, leaves)

    def register(name):
        return leaves(f"register {name} QN") ^ ALL

    address = {bit: register(f"u_apb_bridge.hold_addr[{bit}]") for bit in range(2, 12)}
    upper_zero = ALL
    for bit in range(5, 12):
        upper_zero &= ~address[bit] & ALL
    word = upper_zero & address[4]
    status_word = word & ~address[3] & address[2] & ALL
    enable_word = word & address[3] & ~address[2] & ALL
    write = register("u_apb_bridge.reg_access") & register("u_apb_bridge.hold_write")
    targets = {
        "det_idle": changed_sim.value(idle[0]),
        "status_word": status_word,
        "enable_word": enable_word,
        "status_clear_enable": write & status_word,
    }
    for name, value in targets.items():
        print(f"find taps: {name} is one in {bin(value).count('1')} of {VECTORS} vectors")

    found = {}
    for net, (name, pin) in base_drivers.items():
        value = base_sim.value(net)
        for target, wanted_value in targets.items():
            if value == wanted_value:
                found.setdefault(target, []).append(f"{eco_match.plain(name)}/{pin}")
            elif value == wanted_value ^ ALL:
                found.setdefault(target + "_n", []).append(f"{eco_match.plain(name)}/{pin}")
    missing = 0
    for target in targets:
        for polarity in ("", "_n"):
            pins = found.get(target + polarity, [])
            print(f"tap {target + polarity:<22} {' '.join(pins) if pins else 'none'}")
    if "det_idle" not in found:
        print("find taps: FAIL no base net carries the idle condition")
        missing = 1
    sys.exit(missing)


if __name__ == "__main__":
    main()
