#!/usr/bin/env python3
# Cases of the GDS antenna check, written as GDS into the given folder
#
# Each case has one gate of 0.6 um2 on a met3 wire of 300 um that stands in a cell of its own, as a
# macro's metal does, and a diode of 4 um2. A side area of 601 um times 0.8 um gives a met3 ratio of
# about 801, over the fixed 400 and under the 4,200 that the diode allows.
#   diode_on_met4: the diode joins the net only through met4, so the gate has no diffusion on met3:
#                  one violation, on met3.
#   diode_on_li1:  the diode joins the gate's li1, so it protects every layer: no violation.
# Run with the Python that has KLayout's module.

import sys
from pathlib import Path

import klayout.db as kdb

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
          "via3": (70, 44), "met4": (71, 20)}


def box(cell, layout, name, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[name])).insert(kdb.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """A contact stack at (x, y) from licon up to the named metal."""
    order = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
    for name in order[:order.index(top) + 1]:
        if name in ("licon", "mcon", "via", "via2", "via3"):
            box(cell, layout, name, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        else:
            box(cell, layout, name, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


def write_case(path, diode_on_li1):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    wire = layout.create_cell("macro_wire")
    # The gate and its contact stack up to met3
    box(top, layout, "diff", 0, 0, 1, 1)
    box(top, layout, "poly", 0.2, -0.5, 0.8, 1.5)
    box(top, layout, "poly", 0.2, 1.5, 1.0, 2.3)
    stack(top, layout, 0.6, 1.9, "met3")
    # The macro's met3 wire, placed so that it overlaps the gate's met3
    box(wire, layout, "met3", 0, 0, 300, 0.5)
    top.insert(kdb.DCellInstArray(wire.cell_index(), kdb.DTrans(0.3, 1.65)))
    # The diode
    box(top, layout, "diff", 10, 5, 12, 7)
    if diode_on_li1:
        stack(top, layout, 10.5, 5.5, "li1")
        box(top, layout, "li1", 0.6, 1.6, 10.8, 2.2)
        box(top, layout, "li1", 10.2, 1.6, 10.8, 5.8)
    else:
        stack(top, layout, 10.5, 5.5, "met4")
        stack(top, layout, 299.5, 1.9, "met4")
        box(top, layout, "met4", 10.2, 1.6, 299.8, 2.2)
        box(top, layout, "met4", 10.2, 1.6, 10.8, 5.8)
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write_case(folder / "diode_on_met4.gds", diode_on_li1=False)
    write_case(folder / "diode_on_li1.gds", diode_on_li1=True)
    print(f"antenna-gds cases: wrote diode_on_met4.gds and diode_on_li1.gds in {folder}")


if __name__ == "__main__":
    main()
