"""GDS merge of a routed level"""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270",
                "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}


def place_blocks(layout, top, def_file, blocks):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        if master in blocks:
            places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    moved = 0
    for instance in list(top.each_inst()):
        master = instance.cell.name
        if master not in blocks:
            continue
        name = str(instance.property(1)).replace("\\", "")
        if name not in places:
            print(f"stream: error: block instance {name} of {master} is not in the DEF")
            return False
        _, x, y, orient = places.pop(name)
        rotation = db.DCplxTrans.from_s(ORIENTATIONS[orient])
        outline = instance.cell.dbbox().transformed(rotation)
        instance.dcplx_trans = db.DCplxTrans(db.DVector(x - outline.left, y - outline.bottom)) * rotation
        moved += 1
    if places:
        print(f"stream: error: DEF blocks without a GDS instance: {' '.join(sorted(places))}")
        return False
    print(f"stream: placed {moved} block instances from the DEF")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[],
                        help="cell name pattern that has no layout and stays an empty cell")
    parser.add_argument("--block", action="append", default=[],
                        help="master of a hardened block, placed again from the DEF after the merge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the platform's layer map
    # The LEF files are given with full paths, because the technology file names them relative to the DEF.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # collect the cells that have a layout
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())

    # empty every placed master, so that the drawn layout replaces the abstract
    missing = []
    empty = set()
    masters = [layout.cell(index) for index in top.called_cells()]
    for cell in masters:
        if cell.name in drawn:
            cell.clear()
            cell.ghost_cell = True
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            cell.clear()
            cell.ghost_cell = False
            empty.add(cell.name)
        elif cell.name.startswith("VIA") or cell.name.startswith("via"):
            continue
        elif not cell.is_empty():
            missing.append(cell.name)
    if missing:
        print(f"stream: error: no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}")
        return 1

    # fill them from the cell and block layouts
    # A cell that the DEF already made (a via) keeps its own name, and a clash in a block's GDS is renamed.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    for gds in args.gds:
        print(f"stream: merging {gds}")
        layout.read(gds, merge)

    # place each hardened block again from the DEF
    # The DEF reader mirrors a block about its placement point when the block's abstract gave it no size,
    # so a flipped block would land beside its place. The lower left of the placed outline is the DEF's point.
    if args.block and not place_blocks(layout, top, args.def_file, set(args.block)):
        return 1

    # refuse a master that stayed without a layout
    ghosts = [cell.name for cell in masters if cell.is_ghost_cell() and cell.name not in empty]
    if ghosts:
        print(f"stream: error: {len(ghosts)} masters stayed empty: {' '.join(sorted(ghosts)[:20])}")
        return 1
    # drop the library cells that the level does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print(f"stream: error: expected one top cell {top.name}, found {tops}")
        return 1

    # write no timestamps, so that one DEF always streams to the same bytes, whose digest sign-off compares
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: wrote {args.out} ({len(masters)} masters, top {top.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
