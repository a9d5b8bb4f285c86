#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py : design file of a speed grade
# ----------------------------------------------------------------------------
"""Copy a design file with some clock periods changed.

Usage: grade_design.py DESIGN OUT PORT=PERIOD_NS...
"""
import json
import sys


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__.strip())
    design, out, settings = argv[1], argv[2], argv[3:]
    with open(design) as source:
        table = json.load(source)

    clocks = {clock["port"]: clock for clock in table["clocks"]}
    for setting in settings:
        port, _, period = setting.partition("=")
        if port not in clocks:
            sys.exit(f"grade_design.py: {design} has no clock {port}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)

    with open(out, "w") as sink:
        json.dump(table, sink, indent=2)
        sink.write("\n")


if __name__ == "__main__":
    main(sys.argv)
