#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its base's: cells, spares, rerouted nets and changed layers."""

import argparse
import re
import sys
from collections import Counter, defaultdict

VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def sections(path):
    """Components as {name: (master, place)}, and each net's pins and wiring by layer."""
    components, nets, special = {}, {}, []
    section = None
    current = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1 and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                components[words[1]] = (words[2], place.groups() if place else None)
            elif section == "SPECIALNETS":
                special.append(line)
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = {"pins": set(), "wires": defaultdict(set)}
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if current is None:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if not re.match(r"^-?\d+$", instance):
                        nets[current]["pins"].add((instance, pin))
                for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", line)[1:]:
                    tokens = segment.split()
                    if not tokens:
                        continue
                    nets[current]["wires"][tokens[0]].add(" ".join(tokens[1:]).rstrip(";").strip())
                    for token in tokens[1:]:
                        via = VIA_LAYERS.match(token)
                        if via:
                            nets[current]["wires"][f"V{via.group(1)}"].add(segment.strip())
                if line.rstrip().endswith(";"):
                    current = None
    if not components or not nets:
        sys.exit(f"eco diff: FAIL {path} has no components or no nets")
    return components, nets, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("change")
    args = parser.parse_args()

    base_cells, base_nets, base_special = sections(args.base)
    change_cells, change_nets, change_special = sections(args.change)

    # cells: none added, removed, moved or resized
    added = sorted(set(change_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(change_cells))
    resized = sorted(name for name in set(base_cells) & set(change_cells)
                     if base_cells[name][0] != change_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(change_cells)
                   if base_cells[name][1] != change_cells[name][1])
    print(f"eco diff: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")

    # spares that took a function: any pin on a net that is not one of the group's ties
    pins_of = defaultdict(set)
    for net, entry in change_nets.items():
        for instance, pin in entry["pins"]:
            if instance.startswith("spare_"):
                pins_of[instance].add(net)
    spares = [name for name in change_cells if name.startswith("spare_g") and "_tie" not in name]
    used = sorted(name for name in spares if any(not re.match(r"^spare_g\d+_tie", net) and net != "clk_core"
                                                  and not net.startswith("clknet") for net in pins_of[name]))
    kinds = Counter(re.sub(r"^spare_g\d+_", "", name).rstrip("0123456789") for name in used)
    print(f"eco diff: spares used {len(used)} of {len(spares)}, left {len(spares) - len(used)}: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for name in used:
        print(f"  used {name} ({change_cells[name][0]})")

    # nets whose pins or wiring changed, and the layers they touch
    changed_nets = []
    layers = Counter()
    for net in sorted(set(base_nets) | set(change_nets)):
        old = base_nets.get(net, {"pins": set(), "wires": {}})
        new = change_nets.get(net, {"pins": set(), "wires": {}})
        touched = [layer for layer in set(old["wires"]) | set(new["wires"])
                   if old["wires"].get(layer, set()) != new["wires"].get(layer, set())]
        if touched or old["pins"] != new["pins"]:
            changed_nets.append(net)
            layers.update(touched)
    print(f"eco diff: {len(changed_nets)} nets rerouted or joined")
    for layer in sorted(layers, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        print(f"  {layer}: {layers[layer]} nets")
    print("eco diff: layers changed: " + " ".join(sorted(layers)))
    print(f"eco diff: supply wiring {'unchanged' if base_special == change_special else 'CHANGED'}")

    failed = added or removed or resized or moved or base_special != change_special
    print("eco diff: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
