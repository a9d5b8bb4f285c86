# ----------------------------------------------------------------------------
# check_view_abstract.py : LEF abstract against the documented floorplan
# ----------------------------------------------------------------------------
import argparse
import re
import sys

from check_view_files import Unparsed, read_lef, split_bit

COVERED_LAYERS = [f"M{level}" for level in range(1, 8)]
EPSILON = 0.0005


# ----------------------------------------------------------------------------
# Floorplan of the implementation document
# ----------------------------------------------------------------------------
def read_outline(lines):
    for line in lines:
        match = re.match(r"^die\s+([0-9.]+)\s*x\s*([0-9.]+)\s*um\s*$", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise Unparsed("no die line in the outline table")


# The simple table under the pins heading, whose rows may run over several
# lines. Each row gives an edge, two layers and the ports, a bus by its name
# alone or with its bit range.
def read_pin_plan(lines):
    start = next((index for index, line in enumerate(lines) if re.match(r"^[0-9.]+ Pins$", line.strip())), None)
    if start is None:
        raise Unparsed("no pins section")
    rulers = [index for index in range(start, len(lines)) if re.match(r"^=+(\s+=+)+\s*$", lines[index])]
    if len(rulers) < 3:
        raise Unparsed("no pin table under the pins heading")
    spans = [match.span() for match in re.finditer(r"=+", lines[rulers[0]])]
    header = [lines[rulers[0] + 1][begin:end if index + 1 < len(spans) else None].strip()
              for index, (begin, end) in enumerate(spans)]
    for column in ("Edge", "Layers", "Pins"):
        if column not in header:
            raise Unparsed(f"pin table has no {column} column")

    def cells(line):
        return [line[begin:spans[index + 1][0] if index + 1 < len(spans) else None].strip()
                for index, (begin, end) in enumerate(spans)]

    rows = []
    for line in lines[rulers[1] + 1:rulers[2]]:
        if not line.strip():
            continue
        values = cells(line)
        if values[0]:
            rows.append(values)
        elif rows:
            rows[-1] = [" ".join(filter(None, [old, new])) for old, new in zip(rows[-1], values)]
        else:
            raise Unparsed(f"pin table line {line!r}")

    plan = {}
    for values in rows:
        row = dict(zip(header, values))
        layers = [layer.strip() for layer in row["Layers"].split(",")]
        for entry in row["Pins"].split(","):
            name = re.sub(r"\[\d+\.\.\d+\]$", "", entry.strip())
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unparsed(f"pin table entry {entry!r}")
            plan[name] = (row["Edge"], layers)
    return plan


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def on_edge(box, edge, width, height):
    x0, y0, x1, y1 = box
    if edge == "west":
        return abs(x0) < EPSILON and 0 <= y0 and y1 <= height
    if edge == "east":
        return abs(x1 - width) < EPSILON and 0 <= y0 and y1 <= height
    if edge == "south":
        return abs(y0) < EPSILON and 0 <= x0 and x1 <= width
    if edge == "north":
        return abs(y1 - height) < EPSILON and 0 <= x0 and x1 <= width
    raise Unparsed(f"unknown edge {edge}")


# Cut the outline at every rectangle edge and test the middle of each piece.
def uncovered(boxes, width, height):
    xs = sorted({0.0, width} | {min(max(value, 0.0), width) for box in boxes for value in (box[0], box[2])})
    ys = sorted({0.0, height} | {min(max(value, 0.0), height) for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/handoff/dmtrx.lef")
    parser.add_argument("--document", default="doc/spec/implementation.rst")
    options = parser.parse_args()

    problems = []
    try:
        with open(options.document) as source:
            lines = source.read().splitlines()
        width, height = read_outline(lines)
        plan = read_pin_plan(lines)
        macro = read_lef(options.lef)
    except (OSError, ValueError, Unparsed) as error:
        print(f"FAIL  view abstract: cannot run: {error}")
        return 1

    size = macro["size"]
    print(f"size {size[0]} x {size[1]} um, outline {width} x {height} um")
    if abs(size[0] - width) > EPSILON or abs(size[1] - height) > EPSILON:
        problems.append(f"size {size[0]} x {size[1]} um is not the outline {width} x {height} um")

    placed = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, _ = split_bit(name)
        if base not in plan:
            problems.append(f"pin {name} is not in the pin plan")
            continue
        edge, layers = plan[base]
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in layers:
                problems.append(f"pin {name} is on {layer}, the plan gives {' or '.join(layers)}")
            if not on_edge(box, edge, width, height):
                problems.append(f"pin {name} at {box} is off the {edge} edge")
        placed += 1
    print(f"{placed} signal pins against {len(plan)} entries of the pin plan")

    for layer in COVERED_LAYERS:
        boxes = macro["obs"].get(layer, [])
        open_area = uncovered(boxes, width, height)
        print(f"{layer}: {len(boxes)} obstructions, {open_area:.3f} um2 of the outline open")
        if open_area > EPSILON:
            problems.append(f"{layer} obstructions leave {open_area:.3f} um2 of the outline open")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL  view abstract: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print("PASS  view abstract: size, pin edges and layers, and M1 to M7 cover agree with the floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
