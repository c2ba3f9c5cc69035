#!/usr/bin/env python3
"""Power grid report from a final DEF."""

import argparse
import collections
import pathlib
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class Failure(Exception):
    pass


def sections(path):
    """Header statements, VIAS, COMPONENTS, M9 BLOCKAGES and SPECIALNETS of a DEF, read in one pass."""
    header = {}
    vias = {}
    components = {}
    wires = []
    placed_vias = []
    section = None
    net = None
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    header["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    header["die"] = (*points[0], *points[1])
                elif text.startswith("DESIGN "):
                    header["design"] = text.split()[1]
                elif text.split(" ")[0] in ("VIAS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                    section = text.split(" ")[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "VIAS":
                statement += " " + text
                if statement.rstrip().endswith(";"):
                    name = statement.split()[1]
                    vias[name] = statement
                    statement = ""
            elif section == "BLOCKAGES":
                if text.startswith("- LAYER M9 RECT"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    header.setdefault("keepouts", []).append((*points[0], *points[1]))
            elif section == "COMPONENTS":
                fields = text.split()
                if len(fields) >= 10 and fields[0] == "-" and fields[4] in ("FIXED", "PLACED"):
                    components[fields[1]] = (fields[2], int(fields[6]), int(fields[7]), fields[9])
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                entry = re.match(r"^(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)\s*(.*?)\s*;?$", text)
                if entry is None:
                    if text.startswith("+ USE") or text == ";":
                        continue
                    raise Failure(f"{path}:{number}: unreadable special wiring: {text}")
                layer, width, rest = entry[1], int(entry[2]), entry[3]
                shape = re.search(r"\+ SHAPE (\S+)", rest)
                shape = shape[1] if shape else ""
                rest = re.sub(r"\+ (SHAPE|MASK) \S+", "", rest)
                points = POINT.findall(rest)
                tail = POINT.sub("", rest).split()
                if len(points) == 2 and not tail:
                    (x1, y1), (x2, y2) = points
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    wires.append((net, layer, width, shape, x1, y1, x2, y2))
                elif len(points) == 1 and len(tail) == 1:
                    placed_vias.append((net, tail[0], int(points[0][0]), int(points[0][1])))
                else:
                    raise Failure(f"{path}:{number}: unreadable special wiring: {text}")
    for key in ("dbu", "die", "design"):
        if key not in header:
            raise Failure(f"{path} has no {key.upper()} statement")
    if not wires:
        raise Failure(f"{path} has no special wiring")
    return header, vias, components, wires, placed_vias


def via_cuts(definition, dbu):
    """Cut layer, cut size, cut pitch and array of a via definition, in um."""
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+).*\+ ROWCOL (\d+) (\d+)",
                     definition)
    if rule:
        cut_x, cut_y, bottom, cut, top, space_x, space_y, rows, columns = rule.groups()
        return (bottom, top, int(cut_x) / dbu, int(cut_y) / dbu, (int(cut_x) + int(space_x)) / dbu,
                (int(cut_y) + int(space_y)) / dbu, int(rows), int(columns))
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
    cuts = [r for r in rects if r[0].startswith("V")]
    metals = sorted({r[0] for r in rects if r[0].startswith("M")}, key=lambda name: int(name[1:]))
    if not cuts or len(metals) != 2:
        raise Failure(f"unreadable via definition: {definition.strip()}")
    xs = sorted({int(r[1]) for r in cuts})
    ys = sorted({int(r[2]) for r in cuts})
    pitch_x = (xs[1] - xs[0]) / dbu if len(xs) > 1 else 0.0
    pitch_y = (ys[1] - ys[0]) / dbu if len(ys) > 1 else 0.0
    first = cuts[0]
    return (metals[0], metals[1], (int(first[3]) - int(first[1])) / dbu, (int(first[4]) - int(first[2])) / dbu,
            pitch_x, pitch_y, len(ys), len(xs))


def layer_number(name):
    return int(name[1:]) if name[1:].isdigit() else 0


def strap_table(wires, dbu, die):
    """Direction, width, pitch and offset of each supply layer, from the straight special wires."""
    groups = collections.defaultdict(list)
    for net, layer, width, shape, x1, y1, x2, y2 in wires:
        if shape == "DRCFILL" or width == 0:
            continue
        if x1 == x2 and y1 != y2:
            direction = "vertical"
            center, low, high = x1, min(y1, y2), max(y1, y2)
        elif y1 == y2 and x1 != x2:
            direction = "horizontal"
            center, low, high = y1, min(x1, x2), max(x1, x2)
        else:
            continue
        groups[(layer, net, direction, width)].append((center, low, high))
    rows = []
    for (layer, net, direction, width), straps in groups.items():
        centers = sorted({center for center, _, _ in straps})
        gaps = collections.Counter(b - a for a, b in zip(centers, centers[1:]))
        pitch = gaps.most_common(1)[0][0] if gaps else 0

        # Straps of a macro's own grid start from the macro, so they fall off the pitch of the main grid.
        origin = die[0] if direction == "vertical" else die[1]
        phases = collections.Counter((center - origin) % pitch for center in centers) if pitch else None
        phase = phases.most_common(1)[0][0] if pitch else None
        on_grid = [center for center in centers if not pitch or (center - origin) % pitch == phase]
        low = min(s[1] for s in straps if s[0] in on_grid)
        high = max(s[2] for s in straps if s[0] in on_grid)
        rows.append({
            "layer": layer, "net": net, "direction": direction, "width": width / dbu, "straps": len(on_grid),
            "pitch": pitch / dbu, "off_grid": len(centers) - len(on_grid),
            "offset": (on_grid[0] - origin) / dbu, "span": (low / dbu, high / dbu),
            "centers": on_grid, "all_centers": centers,
        })
    rows.sort(key=lambda row: (layer_number(row["layer"]), row["layer"], row["net"], -row["straps"]))
    return rows


def block_boxes(components, blocks):
    """Outline of every placed instance of the named blocks, in DEF units."""
    boxes = {}
    for instance, (master, x, y, orient) in components.items():
        if master not in blocks:
            continue
        width, height = blocks[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[instance] = (x, y, x + width, y + height)
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    if not sizes:
        raise Failure(f"no MACRO with a SIZE in {' '.join(paths)}")
    return sizes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_bumps(path):
    bumps = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in NETS:
            raise Failure(f"{path}:{number}: unreadable bump: {line}")
        bumps.append((fields[0], float(fields[1]), float(fields[2]), float(fields[3])))
    if not bumps:
        raise Failure(f"{path} lists no bump")
    return bumps


def read_sources(path):
    power = tomllib.loads(pathlib.Path(path).read_text()).get("power", {}).get("sources", {})
    points = {net: [(x, y) for _, x, y in power.get(net, [])] for net in NETS}
    for net in NETS:
        if not points[net]:
            raise Failure(f"{path} gives no {net} feed point")
    return points


def draw(picture, die_um, boxes_um, keepout_um, bumps, title):
    """Bump map: die, cluster outlines, keep-out and bumps by rail."""
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(title)
    layers = {name: layout.layer(number, 0)
              for number, name in enumerate(["die", "block", "keepout", "VDD", "VSS", "label"], 1)}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(kdb.DBox(x1, y1, x2, y2))

    box("die", *die_um)
    for name, (x1, y1, x2, y2) in boxes_um.items():
        box("block", x1, y1, x2, y2)
        top.shapes(layers["label"]).insert(kdb.DText(name, kdb.DTrans(x1 + 6, y2 - 14)))
    if keepout_um:
        box("keepout", *keepout_um)
        top.shapes(layers["label"]).insert(kdb.DText("PLL keep-out", kdb.DTrans(keepout_um[0] + 6, keepout_um[1] + 6)))
    for net, x, y, size in bumps:
        box(net, x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "9")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {"die": (0x000000, 0xf2f2f2, 0), "block": (0x5b7fa6, 0xdce6f0, 0), "keepout": (0xa05a00, 0xf5dcb4, 0),
              "VDD": (0xb01c1c, 0xd63c3c, 0), "VSS": (0x1c5e1c, 0x3c9c3c, 0), "label": (0x000000, 0x000000, 0)}
    for name, (frame, fill, pattern) in styles.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        node.width = 2 if name == "die" else 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(kdb.DBox(die_um[0] - 10, die_um[1] - 10, die_um[2] + 10, die_um[3] + 10))
    view.save_image(str(picture), 900, int(900 * (die_um[3] - die_um[1] + 20) / (die_um[2] - die_um[0] + 20)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block placed in the level")
    parser.add_argument("--bumps", help="bump list of the level (net, x, y, size in um)")
    parser.add_argument("--sources", help="sign-off feed points of the level (TOML)")
    parser.add_argument("--picture", help="PNG file for the bump map")
    args = parser.parse_args()

    print(f"grid report: reading {args.def_file}", file=sys.stderr)
    header, vias, components, wires, placed_vias = sections(args.def_file)
    dbu = header["dbu"]
    die = header["die"]
    die_um = tuple(value / dbu for value in die)
    print(f"{header['design']}: die {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um, "
          f"{len(wires)} special wires, {len(placed_vias)} special vias")
    keepouts = [tuple(value / dbu for value in box) for box in header.get("keepouts", [])]
    for x1, y1, x2, y2 in keepouts:
        print(f"M9 keep-out {x1:.3f} {y1:.3f} to {x2:.3f} {y2:.3f} ({x2 - x1:.1f} x {y2 - y1:.1f} um)")

    # straps by layer and net
    print()
    print("straps (offset: first strap's centre line from the die's lower or left edge)")
    print(f"{'layer':<6}{'net':<5}{'direction':<12}{'width':>8}{'straps':>8}{'pitch':>8}{'offset':>9}"
          f"{'off pitch':>11}  span along the straps, um")
    rows = strap_table(wires, dbu, die)
    for row in rows:
        print(f"{row['layer']:<6}{row['net']:<5}{row['direction']:<12}{row['width']:>8.3f}{row['straps']:>8}"
              f"{row['pitch']:>8.3f}{row['offset']:>9.3f}{row['off_grid']:>11}  "
              f"{row['span'][0]:.3f} to {row['span'][1]:.3f}")

    # order and spacing of the rails
    print()
    print("rail to rail (centre to centre from each strap to the nearest strap of the other rail above or right of it)")
    by_layer = collections.defaultdict(dict)
    for row in rows:
        by_layer[(row["layer"], row["direction"], row["width"])].setdefault(row["net"], row)
    for (layer, direction, width), nets in by_layer.items():
        if set(nets) != set(NETS):
            continue
        steps = {}
        for first, second in (NETS, NETS[::-1]):
            following = nets[second]["all_centers"]
            gaps = collections.Counter()
            for center in nets[first]["centers"]:
                after = [value for value in following if value > center]
                if after:
                    gaps[after[0] - center] += 1
            if gaps:
                steps[(first, second)] = gaps.most_common(1)[0][0] / dbu
        (first, second), step = min(steps.items(), key=lambda item: item[1])
        print(f"{layer:<6}{direction:<12}width {width:.3f}: {second} {step:.3f} um after {first}, "
              f"spacing {step - width:.3f} um")

    # vias by definition
    print()
    print("vias")
    print(f"{'via':<36}{'layers':<9}{'cut, um':>14}{'cut pitch, um':>16}{'array':>8}{'VDD':>9}{'VSS':>9}")
    counts = collections.Counter((net, name) for net, name, _, _ in placed_vias)
    names = sorted({name for _, name, _, _ in placed_vias},
                   key=lambda name: (layer_number(via_cuts(vias[name], dbu)[0]) if name in vias else 0, name))
    for name in names:
        if name not in vias:
            raise Failure(f"special via {name} has no definition in the DEF's VIAS")
        bottom, top, cut_x, cut_y, pitch_x, pitch_y, via_rows, via_columns = via_cuts(vias[name], dbu)
        print(f"{name:<36}{bottom + '-' + top:<9}{cut_x:>7.3f}x{cut_y:<6.3f}{pitch_x:>8.3f}x{pitch_y:<7.3f}"
              f"{str(via_rows) + 'x' + str(via_columns):>8}{counts[('VDD', name)]:>9}{counts[('VSS', name)]:>9}")

    # hardened blocks
    boxes = {}
    if args.block_lef:
        sizes = {name: (int(round(w * dbu)), int(round(h * dbu))) for name, (w, h) in lef_sizes(args.block_lef).items()}
        boxes = block_boxes(components, sizes)
        if not boxes:
            raise Failure(f"no instance of {' '.join(sizes)} in {args.def_file}")
        print()
        print("block instances: M6 to M7 vias inside each outline, where the top's M7 straps land on the block's M6")
        for instance in sorted(boxes):
            box = boxes[instance]
            master, x, y, orient = components[instance]
            landed = collections.Counter(net for net, name, vx, vy in placed_vias
                                         if name in vias and via_cuts(vias[name], dbu)[:2] == ("M6", "M7")
                                         and inside(box, vx, vy))
            m7 = [row for row in rows if row["layer"] == "M7"]
            crossing = {net: sum(1 for row in m7 if row["net"] == net for center in row["centers"]
                                 if box[0] <= center <= box[2]) for net in NETS}
            print(f"{instance:<12}{master} {orient:<3} at {x / dbu:.3f} {y / dbu:.3f}: "
                  f"M7 straps over it VDD {crossing['VDD']}, VSS {crossing['VSS']}; "
                  f"M6-M7 vias VDD {landed['VDD']}, VSS {landed['VSS']}")

    # bumps and feed points
    bumps = []
    if args.bumps:
        bumps = read_bumps(args.bumps)
        xs = sorted({round(x, 3) for _, x, _, _ in bumps})
        ys = sorted({round(y, 3) for _, _, y, _ in bumps})
        pitches = {round(b - a, 3) for a, b in zip(xs, xs[1:])} | {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        nets = collections.Counter(net for net, _, _, _ in bumps)
        sites = {(round(x, 3), round(y, 3)): net for net, x, y, _ in bumps}
        alternating = all(sites[(x, y)] != sites.get((xs[i + 1], y), "none") for i, x in enumerate(xs[:-1])
                          for y in ys if (x, y) in sites and (xs[i + 1], y) in sites)
        alternating &= all(sites[(x, y)] != sites.get((x, ys[j + 1]), "none") for j, y in enumerate(ys[:-1])
                           for x in xs if (x, y) in sites and (x, ys[j + 1]) in sites)
        print()
        print(f"bumps: {len(bumps)} ({nets['VDD']} VDD, {nets['VSS']} VSS) on a {len(xs)} x {len(ys)} array, "
              f"pitch {' and '.join(f'{p:g}' for p in sorted(pitches))} um, "
              f"{len(xs) * len(ys) - len(bumps)} of {len(xs) * len(ys)} sites empty, "
              f"rails {'alternate' if alternating else 'DO NOT alternate'}")
        print(f"first column at x {xs[0]:.3f} um, first row at y {ys[0]:.3f} um, footprint {bumps[0][3]:g} um")
        for x, y in ((x, y) for x in xs for y in ys if (x, y) not in sites):
            where = [box for box in keepouts if box[0] < x < box[2] and box[1] < y < box[3]]
            print(f"empty site at {x:.3f} {y:.3f}: {'inside the M9 keep-out' if where else 'OUTSIDE any keep-out'}")
            if not where:
                raise Failure(f"the bump site at {x:.3f} {y:.3f} is empty but outside the keep-out")
        if not alternating:
            raise Failure("neighbouring bumps share a rail")
    if args.sources:
        points = read_sources(args.sources)
        print(f"feed points: {len(points['VDD'])} VDD, {len(points['VSS'])} VSS")
    if boxes and (args.bumps or args.sources):
        print()
        print(f"{'region':<12}{'bumps VDD':>10}{'bumps VSS':>10}{'points VDD':>11}{'points VSS':>11}")
        regions = dict(sorted(boxes.items()))
        regions_um = {name: tuple(value / dbu for value in box) for name, box in regions.items()}
        counted = collections.Counter()
        for name, box in regions_um.items():
            bump_count = collections.Counter(net for net, x, y, _ in bumps if inside(box, x, y))
            point_count = collections.Counter(net for net in NETS for x, y in (points[net] if args.sources else [])
                                              if inside(box, x, y))
            counted.update({f"b{net}": bump_count[net] for net in NETS})
            counted.update({f"p{net}": point_count[net] for net in NETS})
            print(f"{name:<12}{bump_count['VDD']:>10}{bump_count['VSS']:>10}{point_count['VDD']:>11}{point_count['VSS']:>11}")
        rest = {f"b{net}": sum(1 for b in bumps if b[0] == net) - counted[f"b{net}"] for net in NETS}
        rest.update({f"p{net}": (len(points[net]) if args.sources else 0) - counted[f"p{net}"] for net in NETS})
        print(f"{'elsewhere':<12}{rest['bVDD']:>10}{rest['bVSS']:>10}{rest['pVDD']:>11}{rest['pVSS']:>11}")

    if args.picture:
        if not bumps:
            raise Failure("--picture needs --bumps")
        draw(args.picture, die_um, {k: tuple(v / dbu for v in b) for k, b in boxes.items()},
             keepouts[0] if keepouts else None, bumps, header["design"])
        print(f"\nbump map: {args.picture}")
    print("grid report: done", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"grid report: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
