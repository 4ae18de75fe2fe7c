#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("ss", "ff")
KINDS = (
    ("setup", "input setup"),
    ("hold", "input hold"),
    ("output_max", "clock to output, setup side"),
    ("output_min", "clock to output, hold side"),
)
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
CHECK_LINE = re.compile(rf"^(setup|hold) (\S+) (\S+) (rise|fall) (rise|fall) ({NUMBER})$")
OUTPUT_LINE = re.compile(rf"^output (\S+) (\S+) (rise|fall) (rise|fall) ({NUMBER}) ({NUMBER})$")


def fail(message):
    print(f"views-flat: ERROR: {message}")
    sys.exit(1)


def read_figures(path):
    """Header and {kind: {(port, clock, edge, rf): ps}} of one session's figures."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    header = {}
    arcs = {kind: {} for kind, _ in KINDS}
    ended = False
    for number, line in enumerate(lines, 1):
        if ended:
            fail(f"{path} line {number} follows the end: {line}")
        check = CHECK_LINE.match(line)
        output = OUTPUT_LINE.match(line)
        words = line.split(" ", 1)
        if check:
            kind, port, clock, edge, rf, value = check.groups()
            arcs[kind][(port, clock, edge, rf)] = float(value)
        elif output:
            port, clock, edge, rf, earliest, latest = output.groups()
            arcs["output_min"][(port, clock, edge, rf)] = float(earliest)
            arcs["output_max"][(port, clock, edge, rf)] = float(latest)
        elif line == "end":
            ended = True
        elif words[0] in ("corner", "timing", "load") and len(words) == 2:
            header[words[0]] = words[1]
        else:
            fail(f"{path} line {number} cannot be read: {line}")
    if not ended:
        fail(f"{path} has no end line, so its session stopped before it was written whole")
    for key in ("corner", "timing", "load"):
        if key not in header:
            fail(f"{path} has no {key} line")
    for kind, title in KINDS:
        if not arcs[kind]:
            fail(f"{path} has no {title} arc")
    return header, arcs


def arc_name(key):
    port, clock, edge, rf = key
    return f"{port} from {clock}, {rf}" if edge == "rise" else f"{port} from {clock} falling, {rf}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tolerance", type=float, help="ps")
    parser.add_argument("figures", nargs="+", help="flat and model figures of each corner, in pairs")
    parser.add_argument("--listing", help="file for every arc's figures")
    options = parser.parse_args()
    if len(options.figures) % 2:
        fail("the figures come in pairs of flat and model")

    corners = {}
    for flat_path, model_path in zip(options.figures[::2], options.figures[1::2]):
        flat_header, flat = read_figures(flat_path)
        model_header, model = read_figures(model_path)
        corner = flat_header["corner"]
        if model_header["corner"] != corner:
            fail(f"{flat_path} is for {corner}, {model_path} for {model_header['corner']}")
        if not flat_header["timing"].startswith("flat ") or not model_header["timing"].startswith("model "):
            fail(f"{flat_path} must hold flat timing and {model_path} model timing")
        if flat_header["load"] != model_header["load"]:
            fail(f"{corner}: the flat timing loads each output with {flat_header['load']} fF, the model timing "
                 f"with {model_header['load']} fF")
        if corner in corners:
            fail(f"corner {corner} is given twice")
        corners[corner] = (flat_header, flat, model_header, model)
    for corner in CORNERS:
        if corner not in corners:
            fail(f"no figures for the {corner.upper()} corner")

    rows = []
    over = []
    summary = []
    listing = []
    for corner in CORNERS:
        flat_header, flat, model_header, model = corners[corner]
        print(f"views-flat: {corner}: {model_header['timing']} against {flat_header['timing']}, "
              f"{flat_header['load']} fF on every output")
        for kind, title in KINDS:
            missing = sorted(set(flat[kind]) - set(model[kind]))
            extra = sorted(set(model[kind]) - set(flat[kind]))
            for key in missing:
                over.append(f"{corner} {title}: {arc_name(key)} is in the flat timing, not in the model")
            for key in extra:
                over.append(f"{corner} {title}: {arc_name(key)} is in the model, not in the flat timing")
            largest = None
            for key in sorted(set(flat[kind]) & set(model[kind])):
                difference = model[kind][key] - flat[kind][key]
                listing.append(f"{corner} {kind:10} {key[0]:24} {key[1]:9} {key[2]:4} {key[3]:4} "
                               f"{model[kind][key]:10.4f} {flat[kind][key]:10.4f} {difference:+9.4f}")
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, key)
                if abs(difference) > options.tolerance:
                    over.append(f"{corner} {title}: {arc_name(key)}, model {model[kind][key]:.4f} ps, "
                                f"flat {flat[kind][key]:.4f} ps, {difference:+.4f} ps")
            count = len(set(flat[kind]) & set(model[kind]))
            if largest is None:
                rows.append((corner, title, count, "-"))
            else:
                rows.append((corner, title, count, f"{largest[0]:+.4f} ps at {arc_name(largest[1])}"))

        # the hold side as the max view alone would give it, which the min view replaces
        before = [(model["output_max"][key] - flat["output_min"][key], key)
                  for key in set(flat["output_min"]) & set(model["output_max"])]
        if before:
            difference, key = max(before)
            summary.append(f"views-flat: {corner}: the max view alone would give the hold side up to "
                           f"{difference:+.4f} ps at {arc_name(key)} (not checked, the SoC reads the min view)")

    print(f"views-flat: {'corner':6} {'arcs':28} {'count':>5}  largest difference, model less flat")
    for corner, title, count, largest in rows:
        print(f"views-flat: {corner:6} {title:28} {count:5}  {largest}")
    for line in summary:
        print(line)
    if options.listing:
        with open(options.listing, "w") as handle:
            handle.write(f"{'corner':6} {'kind':10} {'port':24} {'clock':9} {'edge':4} {'data':4} "
                         f"{'model':>10} {'flat':>10} {'diff':>9}\n")
            handle.write("\n".join(listing) + "\n")
    if over:
        for line in over:
            print(f"views-flat: ERROR: {line}")
        print(f"views-flat: failed, {len(over)} arcs differ by more than {options.tolerance:g} ps or are missing")
        sys.exit(1)
    print(f"views-flat: passed, every arc within {options.tolerance:g} ps")


if __name__ == "__main__":
    main()
