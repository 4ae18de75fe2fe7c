#!/usr/bin/env python3
import re
import sys

LOAD_FF = 5.76
GROUPS = ("axi_", "mv_", "cur_", "out_", "cfg_", "scan_")


def fail(message):
    print(f"port-budgets: ERROR: {message}")
    sys.exit(1)


def blocks(text, keyword):
    """(argument, body) of each `keyword (argument) { ... }` group at any depth, braces matched."""
    found = []
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced braces after {keyword}({match.group(1)})")
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def numbers(body, table):
    """Values of a table group, or None where the group is absent."""
    group = re.search(table + r'\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
    if not group:
        return None
    values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', group.group(1))
    if not values:
        fail(f"{table} has no values")
    try:
        return [float(value) for value in values.group(1).split(",")]
    except ValueError:
        fail(f"{table} has values that are not numbers: {values.group(1)}")


def index_values(body, table):
    group = re.search(table + r'\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', group.group(1)) if group else None
    if not index:
        fail(f"{table} has no index_1")
    return [float(value) for value in index.group(1).split(",")]


def read_model(path):
    """{pin: {"direction", "setup", "hold", "output", "tree"}} in ps; setup and hold the worst of rise and fall."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{path} does not give times in ps")
    cells = blocks(text, r"\bcell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, one expected")
    pins = {}
    for name, body in blocks(cells[0][1], r"\bpin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            fail(f"{path}: pin {name} has no direction")
        pin = {"direction": direction.group(1), "setup": [], "hold": [], "output": [], "tree": {}}
        for _, arc in blocks(body, r"\btiming"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind:
                fail(f"{path}: an arc of pin {name} has no timing_type")
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [numbers(arc, "rise_constraint"), numbers(arc, "fall_constraint")]
                values = [value[0] for value in values if value]
                if not values:
                    fail(f"{path}: the {kind} arc of pin {name} has no constraint table")
                pin[kind.split("_")[0]].append(max(values))
            elif kind == "rising_edge":
                delays = []
                for table in ("cell_rise", "cell_fall"):
                    values = numbers(arc, table)
                    if values is None:
                        continue
                    loads = index_values(arc, table)
                    if LOAD_FF not in loads or len(loads) != len(values):
                        fail(f"{path}: the {table} table of pin {name} has no entry at {LOAD_FF} fF")
                    delays.append(values[loads.index(LOAD_FF)])
                if not delays:
                    fail(f"{path}: the clock-to-output arc of pin {name} has no delay table")
                pin["output"].append((min(delays), max(delays)))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [numbers(arc, "cell_rise"), numbers(arc, "cell_fall")]
                values = [value[0] for value in values if value]
                if not values:
                    fail(f"{path}: the {kind} arc of pin {name} has no table")
                pin["tree"][kind.split("_")[0]] = (min(values), max(values))
            else:
                fail(f"{path}: pin {name} has an arc of type {kind}, which this script does not read")
        pins[name] = pin
    if not pins:
        fail(f"{path} has no pins")
    if not any(pin["output"] for pin in pins.values()):
        fail(f"{path} has no clock-to-output arc")
    return pins


def group_of(name):
    for prefix in GROUPS:
        if name.startswith(prefix):
            return prefix
    return None


def worst(pins, prefix, key):
    """(value, pin) of the largest constraint of the group, or None."""
    items = [(max(pin[key]), name) for name, pin in pins.items() if group_of(name) == prefix and pin[key]]
    return max(items) if items else None


def outputs(pins, prefix):
    items = [(low, high, name) for name, pin in pins.items() if group_of(name) == prefix for low, high in pin["output"]]
    if not items:
        return None
    return min(item[0] for item in items), max(item[1] for item in items)


def text(item):
    return "-" if item is None else f"{item[0]:.1f} ps ({item[1]})"


def main():
    if len(sys.argv) != 3:
        fail("usage: port_budgets.py SS_LIB FF_LIB")
    ss, ff = read_model(sys.argv[1]), read_model(sys.argv[2])
    if set(ss) != set(ff):
        fail(f"the two models have different pins: {sorted(set(ss) ^ set(ff))}")
    for prefix in GROUPS:
        row = [worst(ss, prefix, "setup"), worst(ss, prefix, "hold"), worst(ff, prefix, "hold")]
        spans = [outputs(ss, prefix), outputs(ff, prefix)]
        if all(item is None for item in row + spans):
            fail(f"no port of the group {prefix}* has a timing arc")
        for item, corner in zip(spans, ("SS", "FF")):
            if (item is None) != (spans[0] is None):
                fail(f"the group {prefix}* has clock-to-output arcs at one corner only ({corner})")
        spans = ["-" if item is None else f"{item[0]:.1f} to {item[1]:.1f} ps" for item in spans]
        print(f"port-budgets: {prefix}*: setup at SS {text(row[0])}, hold at SS {text(row[1])}, hold at FF "
              f"{text(row[2])}, clock to output into {LOAD_FF} fF at SS {spans[0]}, at FF {spans[1]}")
    for corner, pins in (("SS", ss), ("FF", ff)):
        for name, pin in sorted(pins.items()):
            if pin["tree"]:
                if set(pin["tree"]) != {"min", "max"}:
                    fail(f"clock {name} at {corner} lacks its min or max clock tree path")
                print(f"port-budgets: {name} at {corner}: clock tree path {pin['tree']['min'][0]:.1f} to "
                      f"{pin['tree']['max'][1]:.1f} ps")
    untimed = sorted(name for name, pin in ss.items() if pin["direction"] == "output" and not pin["output"])
    if untimed:
        print(f"port-budgets: outputs without a clock-to-output arc (driven by no register): {', '.join(untimed)}")
    unmatched = sorted(name for name in ss if group_of(name) is None and (ss[name]["setup"] or ss[name]["output"]))
    if unmatched:
        print(f"port-budgets: timed ports outside the groups: {', '.join(unmatched)}")


if __name__ == "__main__":
    main()
