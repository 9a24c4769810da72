"""GDS hand-off check"""

import argparse
import collections
import re
import sys

import klayout.db


def def_components(path):
    """Die area and cell count by master of a DEF, in DEF units"""
    text = open(path).read()
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS ")
    stop = text.find("\nEND COMPONENTS", start)
    if not die or not units or start < 0 or stop < 0:
        sys.exit(f"check_gds: no DIEAREA, UNITS or COMPONENTS in {path}")
    counts = collections.Counter(re.findall(r"\n\s*- \S+ (\S+)", text[start:stop]))
    return [int(value) for value in die.groups()], int(units.group(1)), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    misses = []

    def result(item, passed, text):
        print(f"check_gds: {'ok   ' if passed else 'MISS '} {item}: {text}")
        if not passed:
            misses.append(item)

    die, units, wanted = def_components(arguments.def_path)
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    print(f"check_gds: {arguments.level} from {arguments.gds}")

    # One top cell, named after the level
    tops = [cell.name for cell in layout.top_cells()]
    result("top cell", tops == [arguments.level], f"top cells {', '.join(tops) or 'none'}")
    if arguments.level not in tops:
        print(f"check_gds: FAIL, {arguments.level}: no top cell of that name")
        return 1
    top = layout.cell(arguments.level)

    # Outline of the routed die
    box = top.dbbox()
    found = [round(value * units) for value in (box.left, box.bottom, box.right, box.top)]
    result("outline", found == die,
           f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
           f"DEF {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")

    # Instances of the routed cells, master by master; vias are cells too
    counts = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in wanted:
            counts[name] += instance.size() if instance.is_regular_array() else 1
    wrong = [f"{master} {counts[master]} for {wanted[master]}"
             for master in sorted(set(wanted) | set(counts)) if counts[master] != wanted[master]]
    result("instances", not wrong,
           f"{sum(counts.values())} instances of {len(wanted)} masters against {sum(wanted.values())} in the DEF"
           + (": " + ", ".join(wrong[:5]) if wrong else ""))

    # Every master has a layout, the SRAMs aside, whose kit views have none
    empty = sorted(name for name in wanted
                   if layout.has_cell(name) and layout.cell(name).is_empty()
                   and not name.startswith("fakeram"))
    result("cell layouts", not empty, f"{len(empty)} masters without a layout" + (": " + ", ".join(empty[:5]) if empty else ""))

    if misses:
        print(f"check_gds: FAIL, {arguments.level}, missed: {', '.join(sorted(set(misses)))}")
        return 1
    print(f"check_gds: PASS, {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
