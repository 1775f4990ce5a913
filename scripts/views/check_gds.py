import argparse
import os
import re
import sys

import klayout.db as db


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL':<4} {name:<30} {detail}")
    return ok


def die_area(def_path):
    """The DEF's outline in nanometres."""
    units = None
    with open(def_path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return [int(value) * 1000 // units for value in match.groups()]
    return None


def signature(layout, cell):
    """What a layout cell holds itself: its box, its shapes on each layer and its placements."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return cell.dbbox(), shapes, cell.child_instances()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed level, for its outline")
    parser.add_argument("--placed", nargs="*", default=[],
                        help="NAME=GDS:COUNT, a cell placed COUNT times in the top that must hold the top cell of GDS")
    args = parser.parse_args()
    check = f"gds/{os.path.basename(args.gds)}"

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        verdict(check, False, f"{len(tops)} top cells ({', '.join(tops[:3])}{', ...' if len(tops) > 3 else ''}), expected {args.top} alone")
        sys.exit(1)
    top = layout.cell(args.top)
    faults = []

    # outline of the routed level, and no cell left as an empty view
    # Compared in nanometres: as floating-point microns, 1643.12 from the layout and from the DEF
    # differed in the last bit.
    outline = die_area(args.def_file)
    box = top.bbox()
    scale = round(layout.dbu * 1000)
    corners = [box.left * scale, box.bottom * scale, box.right * scale, box.top * scale]
    if outline is None:
        faults.append(f"no outline in {args.def_file}")
    elif corners != outline:
        faults.append(f"box {top.dbbox()}, the DEF's outline {[value / 1000 for value in outline]} um")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        faults.append(f"{len(empty)} cells without layout, first {empty[0]}")

    # partitions and macros merged from their own layouts
    placements = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placements[name] = placements.get(name, 0) + instance.size()
    for entry in args.placed:
        match = re.fullmatch(r"([^=]+)=(.+):(\d+)", entry)
        if not match:
            sys.exit(f"check_gds: --placed {entry} is not NAME=GDS:COUNT")
        name, source, count = match.group(1), match.group(2), int(match.group(3))
        if placements.get(name, 0) != count:
            faults.append(f"{name} placed {placements.get(name, 0)} times, expected {count}")
            continue
        reference = db.Layout()
        reference.read(source)
        if [cell.name for cell in reference.top_cells()] != [name]:
            faults.append(f"{source} has no top cell {name} alone")
        elif signature(layout, layout.cell(name)) != signature(reference, reference.cell(name)):
            faults.append(f"{name} differs from the top cell of {source}")

    detail = f"{args.top}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um, {layout.cells()} cells"
    if args.placed:
        detail += ", " + ", ".join(f"{entry.split('=')[0]} x{entry.split(':')[-1]} as in {os.path.basename(entry.split('=')[1].split(':')[0])}"
                                    for entry in args.placed)
    ok = verdict(check, not faults, "; ".join(faults[:4]) if faults else detail)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
