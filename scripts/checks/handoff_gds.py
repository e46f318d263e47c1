#!/usr/bin/env python3
# Placed macros in the hand-off GDS

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# DEF orientations as quarter turns and a mirror at the x axis before the turn
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FS": (0, True), "FN": (2, True)}


def fail(reason):
    sys.exit(f"handoff-gds: FAIL, {reason}")


def macro_sizes(lef_files):
    """Return {macro: (width, height)} in um from LEF files."""
    sizes = {}
    for lef_file in lef_files:
        text = Path(lef_file).read_text()
        macros = re.findall(r"^MACRO (\S+)\n(.*?)^END\s+\1\s*$", text, flags=re.M | re.S)
        if not macros:
            fail(f"{lef_file} holds no macro")
        for name, body in macros:
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, flags=re.M)
            origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, flags=re.M)
            if not size:
                fail(f"{lef_file} gives {name} no SIZE")
            if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
                fail(f"{lef_file} gives {name} an ORIGIN other than 0 0")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_places(def_file, cells):
    """Return [(instance, cell, x, y, orientation)] in um for the given cells."""
    text = Path(def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        fail(f"{def_file} has no UNITS line")
    scale = int(units.group(1))
    places = []
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
    for name, cell, x, y, orientation in re.findall(pattern, text, flags=re.M):
        if cell in cells:
            places.append((name, cell, int(x) / scale, int(y) / scale, orientation))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros to find")
    arguments = parser.parse_args()

    # Read the expected places
    sizes = macro_sizes(arguments.lef)
    places = def_places(arguments.def_file, sizes)
    if not places:
        fail(f"{arguments.def_file} places none of {sorted(sizes)}")
    print(f"handoff-gds: {len(places)} macros placed in {arguments.def_file}")

    # Read the instances of the GDS's top cell
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    found = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index).name
        if cell in sizes:
            trans = instance.dcplx_trans
            found.setdefault(cell, []).append((round(trans.disp.x, 3), round(trans.disp.y, 3),
                                               round(trans.angle) % 360 // 90, trans.is_mirror()))
    print(f"handoff-gds: top cell {top.name} of {arguments.gds} holds "
          + ", ".join(f"{len(found.get(cell, []))} {cell}" for cell in sorted(sizes)))

    # Match each placed macro to one instance
    misses = 0
    for name, cell, x, y, orientation in places:
        if orientation not in ORIENTATIONS:
            fail(f"{name} has the orientation {orientation}, which this check does not read")
        turns, mirror = ORIENTATIONS[orientation]
        width, height = sizes[cell]
        box = kdb.DTrans(turns, mirror, 0, 0) * kdb.DBox(0, 0, width, height)
        expected = (round(x - box.left, 3), round(y - box.bottom, 3), turns, mirror)
        if expected in found.get(cell, []):
            found[cell].remove(expected)
            print(f"handoff-gds:   {name} {cell} at ({x:.2f}, {y:.2f}) {orientation}, instance origin "
                  f"({expected[0]:.2f}, {expected[1]:.2f})")
        else:
            misses += 1
            print(f"handoff-gds:   MISS, {name} {cell} at ({x:.2f}, {y:.2f}) {orientation} has no instance there")
    extra = sum(len(left) for left in found.values())
    if misses or extra:
        fail(f"{misses} placed macros without their instance, {extra} instances without a place")
    print(f"handoff-gds: PASS, every one of the {len(places)} macros stands at its DEF place")


if __name__ == "__main__":
    main()
