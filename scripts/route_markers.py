#!/usr/bin/env python3

import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^violation type: (.+)$")
BOX = re.compile(r"^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            match = VIOLATION.match(text)
            if match:
                kind = match.group(1)
                continue
            match = BOX.match(text)
            if match:
                if kind is None:
                    sys.exit(f"ROUTE-MARKERS FAIL: {path}:{number}: box before any violation type")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if text.startswith(("srcs:", "cmt:", "comment:")):
                continue
            sys.exit(f"ROUTE-MARKERS FAIL: {path}:{number}: unparsed line: {text}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    print(f"{len(markers)} markers in {arguments.report}")
    if not markers:
        return

    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    print("type and layer:")
    for (kind, layer), count in by_kind.most_common(arguments.top):
        print(f"  {count:6d}  {kind} on {layer}")

    tiles = collections.Counter()
    for _, _, x, y in markers:
        tiles[(int(x // arguments.tile), int(y // arguments.tile))] += 1
    print(f"densest {arguments.tile:g} um tiles (lower left corner in um):")
    for (column, row), count in tiles.most_common(arguments.top):
        print(f"  {count:6d}  x {column * arguments.tile:6.1f}  y {row * arguments.tile:6.1f}")


if __name__ == "__main__":
    main()
