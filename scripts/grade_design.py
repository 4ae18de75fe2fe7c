#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the design file of the base grade")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", required=True, type=float, help="the clock's period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints, which the flow reads")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out and write nothing")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"grade_design: cannot read {arguments.design}: {error}")
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {len(clocks)} clocks on port {arguments.clock} in {arguments.design}")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period
    design["flow"]["sdc"] = [arguments.sdc]
    graded = {"generated_by": f"scripts/grade_design.py from {arguments.design}, {arguments.clock} at "
                              f"{arguments.period} ns, flow constraints {arguments.sdc}"}
    graded.update(design)
    text = json.dumps(graded, indent=2) + "\n"

    if not arguments.check:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        return
    try:
        with open(arguments.out) as handle:
            committed = handle.read()
    except OSError as error:
        sys.exit(f"grade_design: cannot read {arguments.out}: {error}")
    if committed != text:
        sys.exit(f"grade_design: {arguments.out} differs from {arguments.design} with {arguments.clock} at "
                 f"{arguments.period} ns and {arguments.sdc}; run make designs")
    print(f"grade_design: {arguments.out} is {arguments.design} with {arguments.clock} at {arguments.period} ns "
          f"and {arguments.sdc}")


if __name__ == "__main__":
    main()
