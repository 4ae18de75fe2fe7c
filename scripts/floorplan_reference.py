#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

import odb


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--described", required=True, help="which release and stage the database is")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        sys.exit(f"floorplan_reference: cannot read {arguments.database}")
    digest = hashlib.sha256()
    with open(arguments.database, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"floorplan_reference: {arguments.database} holds no design")
    block = chip.getBlock()

    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        x, y = inst.getLocation()
        macros.append({"instance": inst.getName(), "master": inst.getMaster().getName(), "x": x, "y": y,
                       "orientation": inst.getOrient()})
    if not macros:
        sys.exit(f"floorplan_reference: {arguments.database} holds no macro")
    macros.sort(key=lambda macro: macro["instance"])

    reference = {
        "generated_by": "scripts/floorplan_reference.py",
        "database": arguments.described,
        "database_sha256": digest.hexdigest(),
        "units_per_micron": block.getDbUnitsPerMicron(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "macros": macros,
    }
    # one macro a line, so that a moved macro shows as one changed line
    lines = [f'  "{key}": {json.dumps(value)},' for key, value in reference.items() if key != "macros"]
    lines.append('  "macros": [')
    lines.append(",\n".join(f"    {json.dumps(macro)}" for macro in macros))
    lines.append("  ]")
    with open(arguments.out, "w") as handle:
        handle.write("{\n" + "\n".join(lines) + "\n}\n")

    scale = block.getDbUnitsPerMicron()
    for name in ("die", "core"):
        print(f"{name}: " + " ".join(f"{value / scale:.3f}" for value in reference[name]))
    for macro in macros:
        print(f"{macro['instance']} {macro['master']} {macro['x'] / scale:.3f} {macro['y'] / scale:.3f} "
              f"{macro['orientation']}")


if __name__ == "__main__":
    main()
