# ----------------------------------------------------------------------------
# trunk_widths.py : drawn width of ruled clock wires in the GDS
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db

GDS_LAYERS = {"M6": (60, 0), "M7": (70, 0)}
PROBE_UM = 1.0


# Segments on M6 and M7 of every net under a non-default rule, in DEF units
def ruled_segments(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    segments = []
    for statement in body.split(";"):
        if "NONDEFAULTRULE" not in statement:
            continue
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        net = tokens[1]
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        index = 0
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW") and tokens[index + 1] in GDS_LAYERS:
                layer = tokens[index + 1]
                points = []
                index += 2
                while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    if tokens[index] == "RECT":
                        index = tokens.index(")", index) + 1
                    elif tokens[index] == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                        index = close + 1
                    else:
                        index += 1
                for first, second in zip(points, points[1:]):
                    if first != second:
                        segments.append((net, rule, layer, first, second))
            else:
                index += 1
    return units, segments


# Width of the drawn shape across a segment at its midpoint, in um
def drawn_width(region, first, second, units):
    x = (first[0] + second[0]) / 2 / units
    y = (first[1] + second[1]) / 2 / units
    if first[1] == second[1]:
        probe = db.DBox(x - 0.001, y - PROBE_UM, x + 0.001, y + PROBE_UM)
    else:
        probe = db.DBox(x - PROBE_UM, y - 0.001, x + PROBE_UM, y + 0.001)
    point = db.DBox(x - 0.0005, y - 0.0005, x + 0.0005, y + 0.0005)
    cut = region & db.Region(probe.to_itype(region_dbu))
    for polygon in cut.each():
        box = polygon.bbox().to_dtype(region_dbu)
        if box.overlaps(point) or box.contains(point.center()):
            return box.height() if first[1] == second[1] else box.width()
    return 0.0


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--width", type=float, required=True, help="the rule's width on M6 and M7, um")
parser.add_argument("--report", required=True)
args = parser.parse_args()

units, segments = ruled_segments(args.def_file)
if not segments:
    sys.exit(f"trunk widths: no M6 or M7 segment of a ruled net in {args.def_file}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
region_dbu = layout.dbu
regions = {}
for name, (number, datatype) in GDS_LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"trunk widths: no layer {number}/{datatype} ({name}) in {args.gds}")
    regions[name] = db.Region(top.begin_shapes_rec(index)).merged()

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
rows = []
narrow = 0
for net, rule, layer, first, second in segments:
    width = drawn_width(regions[layer], first, second, units)
    if width < args.width - 1e-6:
        narrow += 1
    rows.append((net, layer, first[0] / units, first[1] / units, second[0] / units, second[1] / units, width))

lines = [f"Drawn width of the M6 and M7 segments of ruled nets in {args.gds}",
         f"segments from {args.def_file}, rule width {args.width:.3f} um", ""]
lines.append(f"{'net':24s} {'layer':5s} {'from x':>9s} {'from y':>9s} {'to x':>9s} {'to y':>9s} {'width um':>9s}")
for net, layer, x1, y1, x2, y2, width in rows:
    lines.append(f"{net:24s} {layer:5s} {x1:9.3f} {y1:9.3f} {x2:9.3f} {y2:9.3f} {width:9.3f}")
widths = [row[-1] for row in rows]
lines.append("")
lines.append(f"{len(rows)} segments, widths {min(widths):.3f} to {max(widths):.3f} um, {narrow} narrower than the rule")
lines.append("TRUNK WIDTH CHECK " + ("PASS" if narrow == 0 else "FAIL"))
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines[-2:]))
sys.exit(0 if narrow == 0 else 1)
