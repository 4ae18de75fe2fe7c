#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
TOLERANCE_UM = 0.7
VERTICAL_LAYERS = [30, 50, 70]
HORIZONTAL_LAYERS = [20, 40, 60]


def fail(message):
    print(f"drc-windows: FAIL: {message}")
    sys.exit(1)


def die_size(run):
    path = os.path.join(run, "layout", "final.def")
    if not os.path.isfile(path):
        fail(f"{run}: no layout/final.def")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match:
                return int(match.group(1)) / units, int(match.group(2)) / units
    fail(f"{path}: no DIEAREA from the origin")


def candidates(layout, top, layers, low, high, size, count):
    fits = set(range(count))
    seen = False
    for number in layers:
        layer = layout.find_layer(number, 0)
        if layer is None:
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox()
        start, end = getattr(box, low) * layout.dbu, getattr(box, high) * layout.dbu
        fits &= {i for i in range(count) if start >= i * size - TOLERANCE_UM and end <= (i + 1) * size + TOLERANCE_UM}
        seen = True
    return sorted(fits) if seen else []


# the deck clips the GDS to each window plus a halo and keeps every shape that touches it whole, so the vertical
# layers bound the window across and the horizontal layers bound it up
def windows(run, die_width, die_height, columns, rows):
    paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if not paths:
        fail(f"{run}: no drc/window*.gds")
    found = {}
    for path in sorted(paths, key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        across = candidates(layout, top, VERTICAL_LAYERS, "left", "right", die_width / columns, columns)
        up = candidates(layout, top, HORIZONTAL_LAYERS, "bottom", "top", die_height / rows, rows)
        if len(across) != 1 or len(up) != 1:
            fail(f"{path}: not placed in one window (columns {across}, rows {up})")
        window = (across[0], up[0])
        if window in found.values():
            fail(f"{path}: window {window} drawn twice in one run")
        found[os.path.basename(path)] = window
    return found


def markers(run):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{run}: no report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not check:
        fail(f"{report_path}: no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        fail(f"{report_path}: no drc_violations or drc_stock_markers figure")
    judged = figures["drc_violations"]["value"]
    stock = figures["drc_stock_markers"]["value"]
    notes = " ".join(check.get("notes", []))
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not match:
        fail(f"{report_path}: no note of the windows drawn")
    by_rule = collections.Counter()
    path = os.path.join(run, "drc", "violations.txt")
    if not os.path.isfile(path):
        fail(f"{run}: no drc/violations.txt")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line")
            by_rule[fields[0]] += 1
    if sum(by_rule.values()) != judged + stock:
        fail(f"{path}: {sum(by_rule.values())} markers, report gives {judged} judged and {stock} stock")
    return check.get("status"), judged, stock, by_rule, int(match.group(1)), int(match.group(2)), check.get("seconds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of signoff runs of the drc check")
    parser.add_argument("--table", help="write one row per run and window to this file")
    args = parser.parse_args()

    union = set()
    total = None
    rows_out = []
    for run in args.runs:
        die_width, die_height = die_size(run)
        columns, rows = math.ceil(die_width / WINDOW_UM), math.ceil(die_height / WINDOW_UM)
        status, judged, stock, by_rule, drawn, windows_total, seconds = markers(run)
        if windows_total != columns * rows:
            fail(f"{run}: the note gives {windows_total} windows, the die {columns} x {rows}")
        total = windows_total
        found = windows(run, die_width, die_height, columns, rows)
        if len(found) != drawn:
            fail(f"{run}: {len(found)} window files, the note gives {drawn}")
        new = set(found.values()) - union
        union |= set(found.values())
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items()))
        print(f"{os.path.basename(os.path.normpath(run))}: {status}, {drawn} windows ({len(new)} new, "
              f"{len(union)} of {total} so far), {seconds:.0f} s, judged markers {judged}, stock markers {stock}: {rules}")
        rows_out += [(os.path.basename(os.path.normpath(run)), name, column, row)
                     for name, (column, row) in sorted(found.items())]

    missing = sorted((column, row) for column in range(columns) for row in range(rows)
                     if (column, row) not in union)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("run,file,column,row\n")
            for row in rows_out:
                handle.write(",".join(str(field) for field in row) + "\n")
    print(f"union: {len(union)} of {total} windows of {WINDOW_UM:.0f} um ({columns} columns x {rows} rows)")
    if missing:
        print("never drawn: " + " ".join(f"({column},{row})" for column, row in missing))
        sys.exit(2)
    print("DRC-WINDOWS DONE: every window drawn")


if __name__ == "__main__":
    main()
