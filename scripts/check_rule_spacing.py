# ----------------------------------------------------------------------------
# check_rule_spacing.py : other nets' spacing to wires under a non-default rule
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from array import array


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

GENERATED_SIZES = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}


def placed(box, orientation, x, y):
    x1, y1 = ORIENTATIONS[orientation](box[0], box[1])
    x2, y2 = ORIENTATIONS[orientation](box[2], box[3])
    return min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y


def moved(box, x, y):
    return box[0] + x, box[1] + y, box[2] + x, box[3] + y


def corners_box(first, second):
    return min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1])


# segment with the extension of each end
def wire_box(x1, y1, start, x2, y2, end, half):
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            x1, x2, start, end = x2, x1, end, start
        return x1 - start, y1 - half, x2 + end, y1 + half
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            y1, y2, start, end = y2, y1, end, start
        return x1 - half, y1 - start, x1 + half, y2 + end
    if x1 == x2:
        reach = max(half, start, end)
        return x1 - reach, y1 - reach, x1 + reach, y1 + reach
    raise Unparsed(f"segment ( {x1} {y1} ) ( {x2} {y2} ) is neither horizontal nor vertical")


# Euclidean between corners, the projected gap otherwise, 0 when touching
def gap_squared(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return dx * dx + dy * dy


# The cut array is centred on the origin, its half size rounded down as
# OpenDB does, and each metal encloses it by its own margins.
def generated_via(values, where):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in values:
            raise Unparsed(f"{where}: generated via without {key}")
    cut_width, cut_height                   = values["CUTSIZE"]
    space_x, space_y                        = values["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y        = values["ENCLOSURE"]
    rows, columns                           = values.get("ROWCOL", (1, 1))
    origin_x, origin_y                      = values.get("ORIGIN", (0, 0))
    bottom_dx, bottom_dy, top_dx, top_dy    = values.get("OFFSET", (0, 0, 0, 0))
    bottom, _, top                          = values["LAYERS"]

    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    low_x, low_y = -(width // 2), -(height // 2)
    high_x, high_y = width + low_x, height + low_y

    def enclosed(margin_x, margin_y, dx, dy):
        return (low_x - margin_x + origin_x + dx, low_y - margin_y + origin_y + dy,
                high_x + margin_x + origin_x + dx, high_y + margin_y + origin_y + dy)

    return [(bottom, enclosed(bottom_x, bottom_y, bottom_dx, bottom_dy)),
            (top, enclosed(top_x, top_y, top_dx, top_dy))]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#]+')

# blocks closed by END and their name, or END and their keyword
LEF_NAMED_BLOCKS   = {"MACRO", "SITE", "VIARULE", "NONDEFAULTRULE", "ARRAY"}
LEF_KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
LEF_VIA_SKIPPED    = {"RESISTANCE", "PROPERTY", "FOREIGN", "TOPOFSTACKONLY", "PATTERN"}


# Layers keep their type and default width, which tells the layers a rule
# widens; vias keep their geometry in um. Macros are skipped.
def read_lef(path, layers, vias):
    with open(path) as source:
        tokens = [token for token in LEF_TOKEN.findall(source.read()) if token[0] != "#"]
    count = len(tokens)
    index = 0

    def statement():
        nonlocal index
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise Unparsed(f"{path}: statement without ; at {' '.join(tokens[index:index + 6])}")
        words = tokens[index:end]
        index = end + 1
        return words

    def closes(name):
        if index >= count:
            raise Unparsed(f"{path}: no END {name}")
        return index + 1 < count and tokens[index] == "END" and tokens[index + 1] == name

    def skip_to(*closing):
        nonlocal index
        while index < count:
            if tokens[index:index + len(closing)] == list(closing):
                index += len(closing)
                return
            index += 1
        raise Unparsed(f"{path}: no {' '.join(closing)}")

    while index < count:
        keyword = tokens[index]

        if keyword == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break

        elif keyword == "LAYER":
            name = tokens[index + 1]
            index += 2
            layer = layers.setdefault(name, {"type": None, "width": None, "order": len(layers)})
            while not closes(name):
                words = statement()
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2 and layer["width"] is None:
                    layer["width"] = float(words[1])
            index += 2

        elif keyword == "VIA":
            name = tokens[index + 1]
            index += 2
            if index < count and tokens[index].upper() in ("DEFAULT", "GENERATED"):
                index += 1
            shapes = []
            generated = {}
            current = None
            while not closes(name):
                words = statement()
                key = words[0]
                if key == "LAYER":
                    current = words[1]
                elif key == "RECT" and current:
                    shapes.append((current, tuple(float(value) for value in words[-4:])))
                elif key == "POLYGON":
                    raise Unparsed(f"{path}: via {name} has a polygon")
                elif key == "VIARULE":
                    generated["VIARULE"] = words[1]
                elif key == "LAYERS":
                    generated["LAYERS"] = tuple(words[1:4])
                elif key in GENERATED_SIZES:
                    generated[key] = tuple(float(value) for value in words[1:1 + GENERATED_SIZES[key]])
                elif key not in LEF_VIA_SKIPPED:
                    raise Unparsed(f"{path}: via {name}: {' '.join(words)}")
            index += 2
            if name not in vias:
                vias[name] = ("generated", generated) if generated else ("fixed", shapes)

        elif keyword in LEF_NAMED_BLOCKS:
            skip_to("END", tokens[index + 1])

        elif keyword in LEF_KEYWORD_BLOCKS:
            skip_to("END", keyword)

        elif keyword == "BEGINEXT":
            skip_to("ENDEXT")

        else:
            statement()


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# Every net's shapes on the layers a rule gives a spacing for, six integers
# a shape (corners, net, kind), so that a full layout fits in little memory
class Shapes:
    def __init__(self, layers):
        self.by_layer   = {layer: array("i") for layer in layers}
        self.net_names  = []
        self.net_ids    = {}
        self.kind_names = []
        self.kind_ids   = {}

    def net(self, name):
        number = self.net_ids.get(name)
        if number is None:
            number = self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return number

    def kind(self, name):
        number = self.kind_ids.get(name)
        if number is None:
            number = self.kind_ids[name] = len(self.kind_names)
            self.kind_names.append(name)
        return number

    def add(self, layer, box, net, kind):
        values = self.by_layer.get(layer)
        if values is not None:
            values.extend((box[0], box[1], box[2], box[3], net, kind))


class Via:
    def __init__(self, name, metal, levels):
        self.name = name
        self.metal = metal
        self.levels = levels
        self.turned = {"N": metal}

    def shapes(self, orientation):
        if orientation not in self.turned:
            self.turned[orientation] = [(layer, placed(box, orientation, 0, 0)) for layer, box in self.metal]
        return self.turned[orientation]

    def other_layer(self, layer, where):
        if layer not in self.levels:
            raise Unparsed(f"{where}: via {self.name} does not reach layer {layer}")
        return self.levels[1] if layer == self.levels[0] else self.levels[0]


class Rule:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.spacings = {}


# net outside the rule
class OtherNet:
    def __init__(self, reader, name):
        self.reader = reader
        self.shapes = reader.shapes
        self.net = reader.shapes.net(name)
        self.wire_kinds = (self.shapes.kind("wire"), self.shapes.kind("TAPER wire"))
        self.patch_kinds = (self.shapes.kind("patch"), self.shapes.kind("TAPER patch"))

    def via_kind(self, via, taper):
        return self.shapes.kind(f"TAPER via {via.name}" if taper else f"via {via.name}")

    def segment(self, layer, taper, x1, y1, start, x2, y2, end):
        if layer not in self.shapes.by_layer:
            return
        width = self.reader.default_widths[layer]
        if taper not in (None, "TAPER"):
            width = self.reader.rule(taper).widths.get(layer, width)
        half = width // 2
        box = wire_box(x1, y1, half if start is None else start, x2, y2, half if end is None else end, half)
        self.shapes.add(layer, box, self.net, self.wire_kinds[taper is not None])

    def patch(self, layer, taper, box):
        self.shapes.add(layer, box, self.net, self.patch_kinds[taper is not None])

    def via(self, via, orientation, x, y, taper):
        kind = self.via_kind(via, taper)
        for layer, box in via.shapes(orientation):
            self.shapes.add(layer, moved(box, x, y), self.net, kind)


# TAPER holds for a whole path, its segments, via metal and patches. On a
# layer the rule widens, every shape of a ruled net is judged, and every
# segment, TAPER or not, takes the rule's width and half of it as extension,
# since the extensions written were meant for the drawn width. On the other
# layers the shapes of a TAPER path are the router's pin access under the
# default rule: they are counted and left out, but other ruled nets see them.
class RuledNet(OtherNet):
    def __init__(self, reader, name, rule, where):
        super().__init__(reader, name)
        self.name = name
        self.rule = rule
        self.where = where
        self.judged = []
        self.counts = {layer: {"judged": 0, "left out": 0, "TAPER judged": 0} for layer in rule.spacings}

    def check(self, layer, taper):
        if layer not in self.rule.spacings:
            raise Unparsed(f"{self.where}: net {self.name} has a shape on {layer}, "
                           f"where rule {self.rule.name} gives no spacing")
        if taper not in (None, "TAPER"):
            raise Unparsed(f"{self.where}: net {self.name} has a path under TAPERRULE {taper}")

    def widens(self, layer):
        default = self.reader.default_widths[layer]
        return self.rule.widths.get(layer, default) > default

    def take(self, layer, taper, box, kind):
        self.shapes.add(layer, box, self.net, kind)
        if taper and not self.widens(layer):
            self.counts[layer]["left out"] += 1
            return
        self.judged.append((layer, box, kind))
        self.counts[layer]["judged"] += 1
        if taper:
            self.counts[layer]["TAPER judged"] += 1

    def segment(self, layer, taper, x1, y1, start, x2, y2, end):
        self.check(layer, taper)
        default = self.reader.default_widths[layer]
        width = self.rule.widths.get(layer, default)
        kind = self.wire_kinds[taper is not None]

        if width > default:
            half = width // 2
            self.take(layer, taper, wire_box(x1, y1, half, x2, y2, half, half), kind)
            return

        half = (default if taper else width) // 2
        box = wire_box(x1, y1, half if start is None else start, x2, y2, half if end is None else end, half)
        self.take(layer, taper, box, kind)

    def patch(self, layer, taper, box):
        self.check(layer, taper)
        self.take(layer, taper, box, self.patch_kinds[taper is not None])

    def via(self, via, orientation, x, y, taper):
        kind = self.via_kind(via, taper)
        for layer, box in via.shapes(orientation):
            self.check(layer, taper)
            self.take(layer, taper, moved(box, x, y), kind)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
DEF_SECTIONS   = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS"}
DEF_SKIPPED    = {"COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS",
                  "STYLES", "SLOTS", "PINPROPERTIES"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
NET_VALUES     = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "ORIGINAL",
                  "SHIELDNET", "VOLTAGE"}
NET_WIRING     = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
RULE_SKIPPED   = {"HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"}
PIN_SKIPPED    = {"SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "UNPLACED"}
COMMENT        = re.compile(r"(^|\s)#.*$")
QUOTED         = re.compile(r'"[^"]*"|\S+')


# words between the + of a statement
def groups(tokens):
    result = [[]]
    for token in tokens:
        if token == "+":
            result.append([])
        else:
            result[-1].append(token)
    return result


# integers of each ( ) in words
def brackets(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            values.append(tuple(int(value) for value in words[index + 1:end]))
            index = end + 1
        else:
            index += 1
    return values


# Nets read: "all", "ruled" for the ruled nets only, or "other" for every
# net but the ruled ones, which keep only their rule's name. Readers of two
# DEFs share one Shapes, so that a net has one number in both.
class DefReader:
    def __init__(self, layers, lef_vias, nets="all", shapes=None):
        self.layers         = layers
        self.lef_vias       = lef_vias
        self.nets           = nets
        self.routing        = {name for name, layer in layers.items() if layer["type"] == "ROUTING"}
        self.units          = None
        self.default_widths = {}
        self.vias           = {}
        self.rules          = {}
        self.has_rules      = False
        self.shapes         = shapes
        self.ruled          = []
        self.net_rules      = {}
        self.special_nets   = set()
        self.pin_nets       = []

    # units and layers
    def dbu(self, value):
        return int(round(value * self.units))

    def start_units(self, words, where):
        if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
            raise Unparsed(f"{where}: {' '.join(words)}")
        self.units = int(words[3])
        for name in self.routing:
            if self.layers[name]["width"] is not None:
                self.default_widths[name] = self.dbu(self.layers[name]["width"])

    def rule(self, name):
        if name not in self.rules:
            raise Unparsed(f"rule {name} is not in NONDEFAULTRULES")
        return self.rules[name]

    def routing_layer(self, layer, where):
        if layer not in self.routing:
            raise Unparsed(f"{where}: {layer} is not a routing layer of the LEF")
        if layer not in self.default_widths:
            raise Unparsed(f"{where}: the LEF gives layer {layer} no WIDTH")
        return layer

    def start_shapes(self, path):
        if not self.has_rules:
            raise Unparsed(f"{path} has no NONDEFAULTRULES section before its nets")
        if self.shapes is not None:
            return
        layers = set()
        for rule in self.rules.values():
            layers.update(rule.spacings)
        self.shapes = Shapes(sorted(layers, key=lambda layer: self.layers[layer]["order"]))

    # vias
    def make_via(self, name, raw, where):
        metal = []
        for layer, box in raw:
            if layer not in self.layers:
                raise Unparsed(f"{where}: via {name} on layer {layer}, which the LEF does not define")
            if layer in self.routing:
                metal.append((layer, box))
        levels = sorted({layer for layer, _ in metal}, key=lambda layer: self.layers[layer]["order"])
        if len(levels) != 2:
            raise Unparsed(f"{where}: via {name} has metal on {len(levels)} routing layers")
        return Via(name, metal, levels)

    def via(self, name, where):
        via = self.vias.get(name)
        if via is not None:
            return via
        if name not in self.lef_vias:
            raise Unparsed(f"{where}: via {name} has no definition in the DEF or the LEF")
        form, data = self.lef_vias[name]
        if form == "generated":
            values = {key: tuple(self.dbu(value) for value in data[key]) if key in GENERATED_SIZES else data[key]
                      for key in data}
            raw = generated_via(values, f"LEF via {name}")
        else:
            raw = [(layer, tuple(self.dbu(value) for value in box)) for layer, box in data]
        via = self.vias[name] = self.make_via(name, raw, where)
        return via

    def read_via(self, tokens, where):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unparsed(f"{where}: {' '.join(tokens[:8])}")
        name = tokens[1]

        # a rectangle's + MASK sits between its layer and its corners
        unmasked = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1:index + 2] == ["MASK"]:
                index += 3
            else:
                unmasked.append(tokens[index])
                index += 1

        raw = []
        generated = {}
        for words in groups(unmasked)[1:]:
            key = words[0]
            if key == "RECT":
                corners = brackets(words)
                raw.append((words[1], corners_box(corners[0], corners[1])))
            elif key == "POLYGON":
                raise Unparsed(f"{where}: via {name} has a polygon")
            elif key == "VIARULE":
                generated["VIARULE"] = words[1]
            elif key == "LAYERS":
                generated["LAYERS"] = tuple(words[1:4])
            elif key in GENERATED_SIZES:
                generated[key] = tuple(int(value) for value in words[1:1 + GENERATED_SIZES[key]])
            elif key != "PATTERN":
                raise Unparsed(f"{where}: via {name}: + {' '.join(words)}")
        if generated:
            raw = generated_via(generated, where)
        self.vias[name] = self.make_via(name, raw, where)

    # rules
    def read_rule(self, tokens, where):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unparsed(f"{where}: {' '.join(tokens[:8])}")
        rule = Rule(tokens[1])
        for words in groups(tokens[2:])[1:]:
            if words[0] in RULE_SKIPPED:
                continue
            if words[0] != "LAYER":
                raise Unparsed(f"{where}: rule {rule.name}: + {' '.join(words)}")
            layer = self.routing_layer(words[1], where)
            values = dict(zip(words[2::2], words[3::2]))
            for key in values:
                if key not in ("WIDTH", "SPACING", "DIAGWIDTH"):
                    raise Unparsed(f"{where}: rule {rule.name} layer {layer}: {key}")
            if "WIDTH" in values:
                rule.widths[layer] = int(values["WIDTH"])
            if "SPACING" in values:
                rule.spacings[layer] = int(values["SPACING"])
        self.rules[rule.name] = rule

    # pins
    def read_pin(self, tokens, where):
        parts = groups(tokens)
        if len(parts[0]) < 2 or parts[0][0] != "-":
            raise Unparsed(f"{where}: {' '.join(tokens[:8])}")
        name = parts[0][1]
        net = None
        ports = []
        port = {"shapes": [], "place": None}
        for words in parts[1:]:
            key = words[0]
            if key == "NET":
                net = words[1]
            elif key == "PORT":
                if port["shapes"]:
                    ports.append(port)
                port = {"shapes": [], "place": None}
            elif key == "LAYER":
                corners = brackets(words)
                port["shapes"].append((words[1], corners_box(corners[0], corners[1])))
            elif key == "VIA":
                x, y = brackets(words)[0]
                for layer, box in self.via(words[1], where).metal:
                    port["shapes"].append((layer, moved(box, x, y)))
            elif key in ("PLACED", "FIXED", "COVER"):
                port["place"] = brackets(words)[0] + (words[-1],)
            elif key == "POLYGON":
                raise Unparsed(f"{where}: pin {name} has a polygon")
            elif key not in PIN_SKIPPED and not key.startswith("ANTENNA"):
                raise Unparsed(f"{where}: pin {name}: + {' '.join(words)}")
        ports.append(port)
        if net is None:
            return

        number = self.shapes.net(net)
        kind = self.shapes.kind(f"pin {name}")
        for port in ports:
            if port["place"] is None:
                continue
            x, y, orientation = port["place"]
            if orientation not in ORIENTATIONS:
                raise Unparsed(f"{where}: pin {name} orientation {orientation}")
            for layer, box in port["shapes"]:
                self.shapes.add(layer, placed(box, orientation, x, y), number, kind)
                self.pin_nets.append(number)

    # fill
    def read_fill(self, tokens, where):
        parts = groups(tokens)
        head = parts[0]
        if len(head) < 3 or head[0] != "-":
            raise Unparsed(f"{where}: {' '.join(tokens[:8])}")
        words = [word for part in parts for word in part]
        if "POLYGON" in words:
            raise Unparsed(f"{where}: fill polygon")
        number = self.shapes.net("(fill)")
        kind = self.shapes.kind("fill")
        points = brackets(words)
        if head[1] == "LAYER":
            for first, second in zip(points[0::2], points[1::2]):
                self.shapes.add(head[2], corners_box(first, second), number, kind)
        elif head[1] == "VIA":
            for x, y in points:
                for layer, box in self.via(head[2], where).metal:
                    self.shapes.add(layer, moved(box, x, y), number, kind)
        else:
            raise Unparsed(f"{where}: fill {head[1]}")

    # points and vias of a path
    @staticmethod
    def point(tokens, index, x, y, where):
        if tokens[index + 3] == ")":
            end, extension = index + 4, None
        elif tokens[index + 4] == ")":
            end, extension = index + 5, int(tokens[index + 3])
        else:
            raise Unparsed(f"{where}: point {' '.join(tokens[index:index + 5])}")
        word = tokens[index + 1]
        new_x = x if word == "*" else int(word)
        word = tokens[index + 2]
        new_y = y if word == "*" else int(word)
        if new_x is None or new_y is None:
            raise Unparsed(f"{where}: * with no point before it")
        return end, new_x, new_y, extension

    @staticmethod
    def via_orientation(tokens, index):
        if index < len(tokens) and tokens[index] in ORIENTATIONS:
            return index + 1, tokens[index]
        return index, "N"

    # regular wiring
    def read_wiring(self, tokens, index, sink, where):
        count = len(tokens)
        while True:
            if index + 1 >= count:
                raise Unparsed(f"{where}: wiring ends early")
            layer = self.routing_layer(tokens[index], where)
            index += 1
            taper = None
            if tokens[index] == "TAPER":
                taper = "TAPER"
                index += 1
            elif tokens[index] == "TAPERRULE":
                taper = tokens[index + 1]
                self.rule(taper)
                index += 2
            if tokens[index] == "STYLE":
                raise Unparsed(f"{where}: STYLE on a wire is not judged")

            x = y = extension = None
            while index < count:
                word = tokens[index]
                if word == "(":
                    index, new_x, new_y, new_extension = self.point(tokens, index, x, y, where)
                    if x is not None:
                        sink.segment(layer, taper, x, y, extension, new_x, new_y, new_extension)
                    x, y, extension = new_x, new_y, new_extension
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+":
                    return index
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if x is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise Unparsed(f"{where}: RECT {' '.join(tokens[index + 1:index + 7])}")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    sink.patch(layer, taper, corners_box((x + dx1, y + dy1), (x + dx2, y + dy2)))
                    index += 7
                elif word == "VIRTUAL":
                    index, x, y, extension = self.point(tokens, index + 1, x, y, where)
                elif word in (")", ";"):
                    raise Unparsed(f"{where}: {word} out of place in the wiring")
                else:
                    if x is None:
                        raise Unparsed(f"{where}: via {word} before any point")
                    via = self.via(word, where)
                    index, orientation = self.via_orientation(tokens, index + 1)
                    sink.via(via, orientation, x, y, taper)
                    layer = via.other_layer(layer, where)
                    extension = None
            else:
                return index

    # DEF allows the rule after the wiring, so it is looked for first.
    def read_net(self, tokens, where):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unparsed(f"{where}: {' '.join(tokens[:8])}")
        name = tokens[1]
        where = f"{where}, net {name}"

        rule = None
        if "NONDEFAULTRULE" in tokens:
            position = tokens.index("NONDEFAULTRULE")
            if tokens[position - 1] == "+":
                rule = self.rule(tokens[position + 1])
        self.net_rules[name] = rule.name if rule else None
        if rule is None and self.nets == "ruled":
            return
        if rule is not None and self.nets == "other":
            return
        if rule is None:
            sink = OtherNet(self, name)
        else:
            sink = RuledNet(self, name, rule, where)
            self.ruled.append(sink)

        count = len(tokens)
        index = 2
        while index < count:
            word = tokens[index]
            if word in ("(", "MUSTJOIN"):
                index = tokens.index(")", index) + 1
            elif word == "+" and index + 1 < count:
                key = tokens[index + 1]
                if key in NET_WIRING:
                    index = self.read_wiring(tokens, index + 2, sink, where)
                elif key == "NONDEFAULTRULE" or key in NET_VALUES:
                    index += 3
                elif key == "FIXEDBUMP":
                    index += 2
                elif key == "PROPERTY":
                    index += 2
                    while index < count and tokens[index] != "+":
                        index += 1
                else:
                    raise Unparsed(f"{where}: + {key} is not read")
            else:
                raise Unparsed(f"{where}: {' '.join(tokens[index:index + 6])}")

    # Special wires end flush at their points unless a point gives an
    # extension, as OpenDB reads them; a width of 0 carries vias only.
    def read_special_wiring(self, tokens, index, net, where):
        count = len(tokens)
        shapes = self.shapes
        while True:
            if index + 1 >= count:
                raise Unparsed(f"{where}: special wiring ends early")
            layer = self.routing_layer(tokens[index], where)
            half = int(tokens[index + 1]) // 2
            index += 2
            shape = "special"
            while index + 2 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "STYLE":
                    raise Unparsed(f"{where}: STYLE on a special wire is not judged")
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
            wire_kind = shapes.kind(f"{shape} wire")

            x = y = extension = None
            while index < count:
                word = tokens[index]
                if word == "(":
                    index, new_x, new_y, new_extension = self.point(tokens, index, x, y, where)
                    if x is not None and (new_x, new_y) != (x, y):
                        box = wire_box(x, y, extension or 0, new_x, new_y, new_extension or 0, half)
                        shapes.add(layer, box, net, wire_kind)
                    x, y, extension = new_x, new_y, new_extension
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+":
                    return index
                elif word == "MASK":
                    index += 2
                elif word in (")", ";"):
                    raise Unparsed(f"{where}: {word} out of place in the special wiring")
                else:
                    if x is None:
                        raise Unparsed(f"{where}: via {word} before any point")
                    via = self.via(word, where)
                    index, orientation = self.via_orientation(tokens, index + 1)
                    columns = rows = 1
                    step_x = step_y = 0
                    if index < count and tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            raise Unparsed(f"{where}: via array {' '.join(tokens[index:index + 7])}")
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        index += 7
                    via_kind = shapes.kind(f"{shape} via {via.name}")
                    for column in range(columns):
                        for row in range(rows):
                            for metal, box in via.shapes(orientation):
                                shapes.add(metal, moved(box, x + column * step_x, y + row * step_y), net, via_kind)
                    layer = via.other_layer(layer, where)
                    extension = None
            else:
                return index

    def read_special_net(self, tokens, where):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unparsed(f"{where}: {' '.join(tokens[:8])}")
        name = tokens[1]
        where = f"{where}, special net {name}"
        net = self.shapes.net(name)
        if self.nets == "ruled":
            if any(before == "+" and word in SPECIAL_WIRING for before, word in zip(tokens, tokens[1:])):
                self.special_nets.add(net)
            return
        shapes = self.shapes
        shape = "special"

        count = len(tokens)
        index = 2
        while index < count:
            word = tokens[index]
            if word == "(":
                index = tokens.index(")", index) + 1
                continue
            if word != "+" or index + 1 >= count:
                raise Unparsed(f"{where}: {' '.join(tokens[index:index + 6])}")
            key = tokens[index + 1]
            index += 2
            if key in SPECIAL_WIRING:
                self.special_nets.add(net)
                if key == "SHIELD":
                    index += 1
                if index < count and tokens[index] != "+":
                    index = self.read_special_wiring(tokens, index, net, where)
            elif key == "SHAPE":
                shape = tokens[index]
                index += 1
            elif key == "MASK":
                index += 1
            elif key == "RECT":
                corners = brackets(tokens[index + 1:index + 9])
                layer = self.routing_layer(tokens[index], where)
                shapes.add(layer, corners_box(corners[0], corners[1]), net, shapes.kind(f"{shape} rect"))
                index += 9
            elif key == "VIA":
                via = self.via(tokens[index], where)
                index, orientation = self.via_orientation(tokens, index + 1)
                kind = shapes.kind(f"{shape} via {via.name}")
                while index < count and tokens[index] == "(":
                    index, x, y, _ = self.point(tokens, index, None, None, where)
                    for metal, box in via.shapes(orientation):
                        shapes.add(metal, moved(box, x, y), net, kind)
            elif key == "POLYGON":
                raise Unparsed(f"{where}: special polygon is not judged")
            elif key in NET_VALUES:
                index += 1
            elif key == "FIXEDBUMP":
                pass
            elif key == "PROPERTY":
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                raise Unparsed(f"{where}: + {key} is not read")

    # file
    def handle(self, section, statement, where):
        handlers = {
            "VIAS":            self.read_via,
            "NONDEFAULTRULES": self.read_rule,
            "PINS":            self.read_pin,
            "SPECIALNETS":     self.read_special_net,
            "NETS":            self.read_net,
            "FILLS":           self.read_fill,
        }
        if self.nets == "ruled" and section in ("PINS", "FILLS"):
            return
        try:
            handlers[section](statement, where)
        except (Unparsed, ValueError, IndexError) as error:
            message = str(error)
            if message.startswith(where):
                raise
            raise Unparsed(f"{where}: {message or type(error).__name__}") from error

    def read(self, path):
        section = None
        skipped = None
        open_statement = False
        statement = []
        start = 0

        with open(path) as source:
            for number, line in enumerate(source, 1):
                if skipped:
                    stripped = line.lstrip()
                    if stripped.startswith(skipped[0]) and stripped.split()[:len(skipped)] == list(skipped):
                        skipped = None
                    continue
                if "#" in line:
                    line = COMMENT.sub("", line)
                words = QUOTED.findall(line) if '"' in line else line.split()
                if not words:
                    continue

                # outside the sections read
                if section is None:
                    where = f"{path} line {number}"
                    keyword = words[0]
                    if open_statement:
                        open_statement = ";" not in words
                    elif keyword == "UNITS":
                        self.start_units(words, where)
                    elif keyword in DEF_SECTIONS:
                        if self.units is None:
                            raise Unparsed(f"{where}: {keyword} before UNITS")
                        if keyword == "NONDEFAULTRULES":
                            self.has_rules = True
                        elif keyword != "VIAS":
                            self.start_shapes(path)
                        section = keyword
                        statement = []
                    elif keyword in DEF_SKIPPED:
                        skipped = ("END", keyword)
                    elif keyword == "BEGINEXT":
                        skipped = ("ENDEXT",)
                    elif keyword in DEF_STATEMENTS:
                        open_statement = ";" not in words
                    elif keyword == "END" and words[1:2] == ["DESIGN"]:
                        break
                    else:
                        raise Unparsed(f"{where}: {keyword} is not read")
                    continue

                # statements of a section
                if not statement and words[0] == "END":
                    if words[1:2] != [section]:
                        raise Unparsed(f"{path} line {number}: {' '.join(words)} inside {section}")
                    section = None
                    continue
                if not statement:
                    start = number
                if ";" not in words:
                    statement.extend(words)
                    continue
                begin = 0
                for position, word in enumerate(words):
                    if word == ";":
                        statement.extend(words[begin:position])
                        if statement:
                            self.handle(section, statement, f"{path} line {start}")
                        statement = []
                        start = number
                        begin = position + 1
                statement.extend(words[begin:])

        if section is not None or skipped:
            raise Unparsed(f"{path}: ends inside {section or skipped[-1]}")
        if self.units is None:
            raise Unparsed(f"{path}: no UNITS")


# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Ruled shapes, grown by their spacing, go into 2 um cells of one grid a
# layer; each other shape meets only the ruled shapes of the cells it
# covers, and is kept once a ruled net, at its least distance.
def close_shapes(ruled_nets, shapes, units):
    cell = 2 * units
    found = {}

    for layer, values in shapes.by_layer.items():
        grid = {}
        low_x = low_y = 1 << 62
        high_x = high_y = -(1 << 62)
        for ruled in ruled_nets:
            spacing = ruled.rule.spacings.get(layer)
            if spacing is None:
                continue
            for shape_layer, box, kind in ruled.judged:
                if shape_layer != layer:
                    continue
                entry = (ruled, box, kind, spacing * spacing)
                x1, y1, x2, y2 = box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing
                low_x, low_y, high_x, high_y = min(low_x, x1), min(low_y, y1), max(high_x, x2), max(high_y, y2)
                for column in range(x1 // cell, x2 // cell + 1):
                    for row in range(y1 // cell, y2 // cell + 1):
                        grid.setdefault((column, row), []).append(entry)
        if not grid:
            continue

        for offset in range(0, len(values), 6):
            x1, y1, x2, y2, net, kind = values[offset:offset + 6]
            if x2 < low_x or x1 > high_x or y2 < low_y or y1 > high_y:
                continue
            other = (x1, y1, x2, y2)
            seen = set()
            for column in range(x1 // cell, x2 // cell + 1):
                for row in range(y1 // cell, y2 // cell + 1):
                    for entry in grid.get((column, row), ()):
                        if id(entry) in seen:
                            continue
                        seen.add(id(entry))
                        ruled, box, ruled_kind, limit = entry
                        if ruled.net == net:
                            continue
                        squared = gap_squared(box, other)
                        if squared >= limit:
                            continue
                        key = (ruled.name, layer, offset)
                        if key not in found or squared < found[key]["squared"]:
                            found[key] = {"squared": squared, "ruled": ruled, "layer": layer, "other": other,
                                          "net": net, "kind": kind, "box": box, "ruled kind": ruled_kind}
    return sorted(found.values(), key=lambda finding: (finding["ruled"].name, finding["layer"],
                                                       finding["squared"], finding["other"]))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# numbers right, text left, one decimal on distances
def table(rows):
    text = [[f"{value:.1f}" if isinstance(value, float) else str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(rows[0]))]
    lines = []
    for values, cells in zip(rows, text):
        line = [cell.rjust(width) if isinstance(value, (int, float)) else cell.ljust(width)
                for value, cell, width in zip(values, cells, widths)]
        lines.append("  ".join(line).rstrip())
    return lines


def sources(options):
    return [f"Rule spacing check of {options.def_file}",
            f"Shapes of ruled nets, with their TAPER state, from {options.rule_def or options.def_file}",
            f"Shapes of every other net from {options.def_file}"]


def write_report(path, options, reader, ruled_nets, findings):
    units = reader.units
    digits = max(len(str(units)) - 1, 3)
    names = reader.shapes.net_names
    kinds = reader.shapes.kind_names

    def um(box):
        x1, y1, x2, y2 = (f"{value / units:.{digits}f}" for value in box)
        return f"({x1} {y1}) ({x2} {y2})"

    def nm(value):
        return value * 1000 / units

    lines = sources(options) + [f"LEF: {' '.join(options.lef)}", ""]

    # rules
    for rule in sorted({ruled.rule for ruled in ruled_nets}, key=lambda rule: rule.name):
        lines.append(f"Rule {rule.name}, in nm")
        rows = [("layer", "default width", "rule width", "rule spacing")]
        for layer, spacing in rule.spacings.items():
            default = reader.default_widths[layer]
            rows.append((layer, round(nm(default)), round(nm(rule.widths.get(layer, default))), round(nm(spacing))))
        lines += table(rows) + [""]

    # ruled nets
    lines.append("Ruled nets by layer: shapes judged, shapes of TAPER paths left out or judged,")
    lines.append("and shapes of other nets too close")
    rows = [("net", "rule", "layer", "judged", "TAPER left out", "TAPER judged", "too close")]
    for ruled in ruled_nets:
        for layer, counts in ruled.counts.items():
            close = sum(1 for finding in findings if finding["ruled"] is ruled and finding["layer"] == layer)
            rows.append((ruled.name, ruled.rule.name, layer, counts["judged"], counts["left out"],
                         counts["TAPER judged"], close))
    lines += table(rows) + [""]
    lines.append("TAPER holds for a whole path: its segments, via metal and patches.")
    lines.append("On a layer where the rule keeps the default width, a TAPER path is the router's")
    lines.append("pin access and its shapes there are left out.")
    lines.append("On a layer the rule widens, every shape is judged: segments at the rule's width,")
    lines.append("via metal and patches as written.")
    ruled_ids = {ruled.net for ruled in ruled_nets}
    ruled_pins = sum(1 for net in reader.pin_nets if net in ruled_ids)
    if ruled_pins:
        lines.append(f"Pin shapes of ruled nets, not judged: {ruled_pins}")
    lines.append("")

    # shapes read
    counts = ", ".join(f"{layer} {len(values) // 6}" for layer, values in reader.shapes.by_layer.items())
    lines += [f"Shapes of all nets read on the rule's layers: {counts}", ""]

    # offending shapes
    lines.append("Shapes of other nets closer than the rule's spacing (rectangles in um)")
    if findings:
        rows = [("net", "layer", "other net", "other shape", "distance nm", "rule nm", "other rectangle",
                 "ruled shape", "ruled rectangle")]
        for finding in findings:
            ruled, layer = finding["ruled"], finding["layer"]
            rows.append((ruled.name, layer, names[finding["net"]], kinds[finding["kind"]],
                         nm(finding["squared"] ** 0.5), round(nm(ruled.rule.spacings[layer])),
                         um(finding["other"]), kinds[finding["ruled kind"]], um(finding["box"])))
        lines += table(rows)
    else:
        lines.append("none")
    lines.append("")

    verdict = "RULE SPACING CHECK FAIL" if findings else "RULE SPACING CHECK PASS"
    lines.append(verdict)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return verdict


def write_failure(path, options, message):
    lines = sources(options) + ["", f"cannot run: {message}", "", "RULE SPACING CHECK FAIL"]
    try:
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"rule spacing check cannot write its report: {error}", file=sys.stderr)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The ruled nets of --rule-def replace those of --def, so both DEFs must
# name the same nets under the same rules, in the same units.
def same_rules(rule_reader, reader):
    if reader.units != rule_reader.units:
        raise Unparsed(f"--rule-def has {rule_reader.units} units a micron and --def {reader.units}")
    for ruled in rule_reader.ruled:
        if ruled.name not in reader.net_rules:
            raise Unparsed(f"net {ruled.name} under rule {ruled.rule.name} in --rule-def is not in --def")
        rule = reader.net_rules[ruled.name]
        if rule != ruled.rule.name:
            raise Unparsed(f"net {ruled.name} is under rule {ruled.rule.name} in --rule-def "
                           f"and under {rule or 'no rule'} in --def")
        other = reader.rules[rule]
        if (other.widths, other.spacings) != (ruled.rule.widths, ruled.rule.spacings):
            raise Unparsed(f"rule {rule} gives other widths or spacings in --def than in --rule-def")
    ruled_names = {ruled.name for ruled in rule_reader.ruled}
    for name, rule in reader.net_rules.items():
        if rule and name not in ruled_names:
            raise Unparsed(f"net {name} is under rule {rule} in --def and under "
                           f"{rule_reader.net_rules.get(name) or 'no rule'} in --rule-def")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rule-def", dest="rule_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        layers = {}
        lef_vias = {}
        for path in options.lef:
            read_lef(path, layers, lef_vias)

        # ruled and other nets
        if options.rule_def:
            rule_reader = DefReader(layers, lef_vias, "ruled")
            rule_reader.read(options.rule_def)
            if rule_reader.shapes is None:
                raise Unparsed(f"{options.rule_def} has no nets")
            reader = DefReader(layers, lef_vias, "other", rule_reader.shapes)
            reader.read(options.def_file)
        else:
            reader = rule_reader = DefReader(layers, lef_vias)
            reader.read(options.def_file)

        # what the check needs
        rule_source = options.rule_def or options.def_file
        if not rule_reader.has_rules:
            raise Unparsed(f"{rule_source} has no NONDEFAULTRULES section")
        if not rule_reader.ruled:
            raise Unparsed(f"no net in {rule_source} carries a NONDEFAULTRULE")
        if reader is not rule_reader:
            same_rules(rule_reader, reader)
        special_nets = reader.special_nets | rule_reader.special_nets
        for ruled in rule_reader.ruled:
            if not ruled.judged:
                raise Unparsed(f"net {ruled.name} under rule {ruled.rule.name} has no shape to judge")
            if ruled.net in special_nets:
                raise Unparsed(f"net {ruled.name} under rule {ruled.rule.name} has special wiring, "
                               "which is not judged")

        findings = close_shapes(rule_reader.ruled, reader.shapes, reader.units)
    except (OSError, ValueError, IndexError, Unparsed) as error:
        message = str(error) or type(error).__name__
        print(f"rule spacing check cannot run: {message}", file=sys.stderr)
        write_failure(options.report, options, message)
        return 2

    try:
        verdict = write_report(options.report, options, reader, rule_reader.ruled, findings)
    except OSError as error:
        print(f"rule spacing check cannot write its report: {error}", file=sys.stderr)
        return 2
    print(f"{len(rule_reader.ruled)} ruled nets, {len(findings)} shapes of other nets too close")
    print(verdict)
    return 0 if not findings else 1


if __name__ == "__main__":
    sys.exit(main())
