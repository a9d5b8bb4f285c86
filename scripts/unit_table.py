#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_table.py : cells, standard-cell area and flops by unit, from synthesis
# ----------------------------------------------------------------------------
# Reads the count by unit that flow/synth.tcl writes (reports/synth_units.txt,
# each unit mapped on its own) and prints the table of the functional
# specification's implementation section as reStructuredText. Macros are
# left out of the cells and the area; their area per instance is read from
# the kit's Liberty file of each macro. Any line of a unit's statistics that
# is not understood stops the script.
import argparse
import os
import re
import sys

UNITS = ["u_tone", "u_fft", "u_kk", "u_loader", "u_regbank", "u_packer",
         "u_oam", "u_regport", "u_gearbox", "u_afe"]
CELL = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_[LRS])$")
MACRO = re.compile(r"^\s+(\d+)\s+(\S+)\s+(fake\w+)$")
SKIP = re.compile(r"^\s+\d+\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits"
                  r"|memories|memory bits|processes|\s*\$scopeinfo)$")
TOTAL = re.compile(r"^\s+\d+\s+\S+\s+cells$")
AREA = re.compile(r"^\s+Chip area for module '\\(\S+)': ([0-9.]+)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def fail(message):
    sys.exit(f"unit_table.py: {message}")


def macro_area(master):
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM",
                        f"{master}.lib")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no Liberty file for {master}: {error}")
    found = re.findall(r"^\s*area\s*:\s*([0-9.]+)\s*;", text, re.M)
    if len(found) != 1:
        fail(f"{path}: expected one area, found {len(found)}")
    return float(found[0])


def read_units(path):
    units = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        header = re.match(r"^=== (\S+)\$dmtrx\.(\S+) ===$", line)
        if header:
            current = {"cells": 0, "flops": 0, "macros": {}, "area": None}
            units[header.group(2)] = current
            continue
        if line.startswith("=== "):
            current = None
            continue
        if current is None or not line.strip():
            continue
        cell = CELL.match(line)
        macro = MACRO.match(line)
        area = AREA.match(line)
        if cell:
            count = int(cell.group(1))
            current["cells"] += count
            if FLOP.match(cell.group(3)):
                current["flops"] += count
        elif macro:
            current["macros"][macro.group(3)] = int(macro.group(1))
        elif area:
            current["area"] = float(area.group(2))
        elif SKIP.match(line) or TOTAL.match(line):
            pass
        elif re.match(r"^\s+(\+-+Local Count|\|\s+\+-Local Area|\|[\s|]*$)", line):
            pass
        elif re.match(r"^\s+(Area for cell type \$scopeinfo is unknown!|of which used for sequential)", line):
            pass
        else:
            fail(f"line not understood: {line!r}")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="reports/synth_units.txt of a synthesis run")
    args = parser.parse_args()
    units = read_units(args.report)
    rows = []
    for name in UNITS:
        unit = units.get(name)
        if unit is None:
            fail(f"{name} is not in {args.report}")
        if unit["area"] is None or unit["cells"] == 0:
            fail(f"{name}: no area or no cells in {args.report}")
        area = unit["area"] - sum(count * macro_area(master) for master, count in unit["macros"].items())
        rows.append((name, unit["cells"], area, unit["flops"]))
    rows.sort(key=lambda row: -row[1])
    rule = "================  ========  ==========  ======="
    print(rule)
    print("Unit              Cells     Area um2    Flops")
    print(rule)
    for name, cells, area, flops in rows:
        print(f"{name:<16}  {cells:<8,}  {area:<10,.0f}  {flops:,}")
    print(rule)


if __name__ == "__main__":
    main()
