#!/usr/bin/env python3
"""Find the base netlist's nets that a changed netlist's new logic can reuse.

Both netlists come from synthesis of the same RTL apart from the change. A net's key is the cell, pin and
key of every input in its fan-in cone, down to register outputs (by register name), ports, macros and
constants, so equal keys mean equal logic. For each register that the change adds or alters, the script
prints the fan-in cone of its D pin in the changed netlist and, for every net of it, the driver pin of the
base netlist that carries the same logic.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def plain(name):
    return name.lstrip("\\").split("$")[0]


def read_directions(lefs, rtl):
    """Output pins of each cell, macro and block."""
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    for module, path in rtl:
        text = open(path).read()
        for match in re.finditer(r"\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text):
            outputs[module].add(match.group(1))
    return outputs


def read_netlist(path, outputs):
    """Instances as {name: (cell, {pin: net})} and each net's driver as (instance, pin)."""
    instances = {}
    drivers = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) in outputs.get(cell, ()) and net:
                drivers[net] = (name, pin)
    if not instances:
        sys.exit(f"eco match: FAIL {path} holds no instances")
    return instances, drivers


class Keys:
    def __init__(self, instances, drivers, outputs):
        self.instances = instances
        self.drivers = drivers
        self.outputs = outputs
        self.keys = {}

    def key(self, net):
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.keys[current] = f"input {plain(current)}"
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            if SEQUENTIAL.match(cell) or not cell.endswith("_ASAP7_75t_R") and not cell.endswith("_ASAP7_75t_L") \
                    and not cell.endswith("_ASAP7_75t_SL"):
                self.keys[current] = f"register {plain(name)} {pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs.get(cell, ()) and n)
            missing = [n for _, n in inputs if n not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            text = cell.rsplit("_ASAP7", 1)[0] + ":" + pin + "(" + ",".join(f"{p}={self.keys[n]}" for p, n in inputs) + ")"
            self.keys[current] = "gate " + hashlib.sha1(text.encode()).hexdigest()[:16]
            stack.pop()
        return self.keys[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="MODULE=RTL file of a block")
    parser.add_argument("--register", action="append", required=True, help="register of the changed netlist")
    parser.add_argument("--depth", type=int, default=6)
    args = parser.parse_args()

    outputs = read_directions(args.lef, [entry.split("=", 1) for entry in args.block])
    base, base_drivers = read_netlist(args.base, outputs)
    changed, changed_drivers = read_netlist(args.changed, outputs)
    base_keys = Keys(base, base_drivers, outputs)
    changed_keys = Keys(changed, changed_drivers, outputs)
    print(f"eco match: {len(base)} base instances, {len(changed)} changed", flush=True)

    found = defaultdict(list)
    for net in base_drivers:
        found[base_keys.key(net)].append(net)

    def show(net, depth, indent):
        key = changed_keys.key(net)
        matches = found.get(key, [])
        where = ", ".join(f"{plain(base_drivers[m][0])}/{base_drivers[m][1]}" for m in matches[:3]) or "none"
        driver = changed_drivers.get(net)
        if driver is None:
            print(f"{indent}{net}: {key} (base: {where})")
            return
        name, pin = driver
        cell, pins = changed[name]
        print(f"{indent}{net} = {cell}/{pin} of {plain(name)} (base: {where})")
        if matches or depth == 0 or key.startswith("register"):
            return
        for input_pin, input_net in sorted(pins.items()):
            if input_pin not in outputs.get(cell, ()) and input_net:
                print(f"{indent}  .{input_pin}:")
                show(input_net, depth - 1, indent + "    ")

    for register in args.register:
        hits = [name for name in changed if plain(name) == register]
        if not hits:
            sys.exit(f"eco match: FAIL no register {register} in {args.changed}")
        cell, pins = changed[hits[0]]
        print(f"\n{register} ({cell}), D pin:")
        show(pins["D"], args.depth, "  ")


if __name__ == "__main__":
    main()
