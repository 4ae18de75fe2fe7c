#!/usr/bin/env python3
import re
import sys

import klayout.db as kdb

# GDS layer of each metal, as in the kit's KLayout technology (M1 19/0 to M9 90/0)
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
SEARCH_UM = 2.0


def fail(message):
    print(f"keepout-shapes: ERROR: {message}")
    sys.exit(1)


def keepout_box(def_path):
    """The hard placement blockage of the DEF, in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{def_path} has no UNITS DISTANCE MICRONS line")
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no BLOCKAGES section")
    hard = []
    for line in section.group(1).splitlines():
        line = line.strip()
        if not line.startswith("- PLACEMENT"):
            continue
        if "+ SOFT" in line or "+ PARTIAL" in line:
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not rect:
            fail(f"unparsed placement blockage in {def_path}: {line}")
        hard.append([int(value) / int(units.group(1)) for value in rect.groups()])
    if len(hard) != 1:
        fail(f"{def_path} has {len(hard)} hard placement blockages, and the keep-out must be the only one")
    return hard[0]


def main():
    if len(sys.argv) != 3:
        fail("usage: keepout_shapes.py DEF GDS")
    def_path, gds_path = sys.argv[1:]
    x1, y1, x2, y2 = keepout_box(def_path)
    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"{gds_path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    box = kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    inside = kdb.Region(box)
    print(f"keepout-shapes: keep-out {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} um ({(x2 - x1) * (y2 - y1):.1f} um2), "
          f"from {def_path}; shapes from {gds_path}, top cell {top.name}")
    metals = 0
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"keepout-shapes: {name}: no layer {number}/0 in the GDS")
            continue
        shapes = kdb.Region(top.begin_shapes_rec(index))
        shapes.merge()
        if shapes.is_empty():
            print(f"keepout-shapes: {name}: no shapes in the GDS")
            continue
        metals += 1
        area = (shapes & inside).area() * layout.dbu * layout.dbu
        if area > 0:
            print(f"keepout-shapes: {name}: {area:.1f} um2 inside the keep-out")
            continue
        outside = shapes - inside
        low, high = 0, int(round(SEARCH_UM / layout.dbu))
        if (outside & kdb.Region(box.enlarged(high, high))).is_empty():
            print(f"keepout-shapes: {name}: none inside, none within {SEARCH_UM} um of the edges")
            continue
        # the smallest enlargement of the keep-out that meets a shape outside it
        while high - low > 1:
            middle = (low + high) // 2
            if (outside & kdb.Region(box.enlarged(middle, middle))).is_empty():
                low = middle
            else:
                high = middle
        print(f"keepout-shapes: {name}: none inside, the nearest shape {high * layout.dbu:.3f} um from the edges")
    if not metals:
        fail(f"{gds_path} has no shapes on any metal layer")


if __name__ == "__main__":
    main()
