#!/usr/bin/env python3
import math
import re
import sys

import klayout.db as kdb

# GDS layer of each metal, as in the kit's KLayout technology (M1 19/0 to M9 90/0)
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
SEARCH_UM = 2.0
RECT = r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"


def fail(message):
    print(f"keepout-shapes: ERROR: {message}")
    sys.exit(1)


def read_def(def_path):
    """Die, keep-out and corridor boxes in um, with the layers that the routing blockages close over each."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{def_path} lacks its UNITS, its DIEAREA as one rectangle, or its BLOCKAGES")
    scale = int(units.group(1))
    hard = []
    routing = {}
    for line in section.group(1).splitlines():
        line = line.strip()
        if not line.startswith("-"):
            continue
        rect = re.search(RECT, line)
        layer = re.match(r"- LAYER (\S+)", line)
        if not rect or not (layer or line.startswith("- PLACEMENT")):
            fail(f"unparsed blockage in {def_path}: {line}")
        box = tuple(int(value) for value in rect.groups())
        if layer:
            routing.setdefault(box, []).append(layer.group(1))
        elif "+ SOFT" not in line and "+ PARTIAL" not in line:
            hard.append(box)
    if len(hard) != 1:
        fail(f"{def_path} has {len(hard)} hard placement blockages, and the keep-out must be the only one")
    x1, y1, x2, y2 = keepout = hard[0]
    die_x1, die_y1, die_x2, die_y2 = (int(value) for value in die.groups())

    # the corridor abuts the keep-out and reaches the die's edge, as flow/monitor.tcl finds it
    corridors = []
    for box, layers in routing.items():
        bx1, by1, bx2, by2 = box
        abuts = ((by1 == y2 or by2 == y1) and bx1 >= x1 and bx2 <= x2
                 or (bx1 == x2 or bx2 == x1) and by1 >= y1 and by2 <= y2)
        if abuts and (bx1 == die_x1 or by1 == die_y1 or bx2 == die_x2 or by2 == die_y2):
            corridors.append(box)
    if len(corridors) != 1:
        fail(f"{def_path} has {len(corridors)} corridor boxes from the keep-out to the die's edge, and one is expected")
    if keepout not in routing:
        fail(f"{def_path} has no routing blockage over the keep-out")
    corridor = corridors[0]
    in_um = lambda box: tuple(value / scale for value in box)  # noqa: E731
    return {
        "die": in_um((die_x1, die_y1, die_x2, die_y2)),
        "keep-out": (in_um(keepout), sorted(set(routing[keepout]))),
        "corridor": (in_um(corridor), sorted(set(routing[corridor]))),
    }


def read_layers(lef_path):
    """Direction and pitch of each routing layer of the technology LEF."""
    with open(lef_path) as handle:
        text = handle.read()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\S+) ;", body, re.M)
        pitch = re.search(r"^\s*PITCH ([0-9.]+)", body, re.M)
        if direction and pitch:
            layers[name] = (direction.group(1).lower(), float(pitch.group(1)))
    return layers


def main():
    if len(sys.argv) != 4:
        fail("usage: keepout_shapes.py DEF GDS TECH_LEF")
    def_path, gds_path, lef_path = sys.argv[1:]
    found = read_def(def_path)
    layers = read_layers(lef_path)
    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"{gds_path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    print(f"keepout-shapes: boxes from {def_path}, shapes from {gds_path}, top cell {top.name}")
    for place, ((x1, y1, x2, y2), reserved) in ((place, found[place]) for place in ("keep-out", "corridor")):
        print(f"keepout-shapes: {place} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} um ({(x2 - x1) * (y2 - y1):.1f} um2),"
              f" reserved on {', '.join(reserved)}")

    # free signal tracks of the corridor
    (x1, y1, x2, y2), reserved = found["corridor"]
    die_x1, die_y1, die_x2, die_y2 = found["die"]
    run = "vertical" if y1 == die_y1 or y2 == die_y2 else "horizontal"
    width = x2 - x1 if run == "vertical" else y2 - y1
    for name in reserved:
        if name not in layers:
            fail(f"{lef_path} has no direction and pitch for {name}")
        direction, pitch = layers[name]
        tracks = math.floor(width / pitch + 1e-6)
        way = "along" if direction == run else "across"
        print(f"keepout-shapes: corridor {name}: {width:.3f} um / {pitch:.3f} um pitch = {tracks} free signal tracks,"
              f" {direction}, {way} the corridor")

    # shapes per metal in each box
    problems = []
    metals = 0
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        shapes = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        shapes.merge()
        if shapes.is_empty():
            print(f"keepout-shapes: {name}: no shapes in the GDS")
            continue
        metals += 1
        notes = []
        for place in ("keep-out", "corridor"):
            (x1, y1, x2, y2), reserved = found[place]
            box = kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
            inside = kdb.Region(box)
            area = (shapes & inside).area() * layout.dbu * layout.dbu
            if area > 0:
                notes.append(f"{area:.1f} um2 inside the {place}")
                if name in reserved:
                    problems.append(f"{gds_path} has {area:.3f} um2 of {name} inside the {place}, which reserves it")
                continue
            outside = shapes - inside
            low, high = 0, int(round(SEARCH_UM / layout.dbu))
            if (outside & kdb.Region(box.enlarged(high, high))).is_empty():
                notes.append(f"none inside the {place}, none within {SEARCH_UM} um of its edges")
                continue
            # the smallest enlargement of the box that meets a shape outside it
            while high - low > 1:
                middle = (low + high) // 2
                if (outside & kdb.Region(box.enlarged(middle, middle))).is_empty():
                    low = middle
                else:
                    high = middle
            notes.append(f"none inside the {place}, the nearest shape {high * layout.dbu:.3f} um from its edges")
        print(f"keepout-shapes: {name}: {'; '.join(notes)}")
    if not metals:
        fail(f"{gds_path} has no shapes on any metal layer")
    for problem in problems:
        print(f"keepout-shapes: ERROR: {problem}")
    if problems:
        sys.exit(1)
    print("keepout-shapes: no shape on a reserved layer inside the keep-out or the corridor")


if __name__ == "__main__":
    main()
