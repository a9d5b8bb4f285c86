# ----------------------------------------------------------------------------
# check_view_files.py : LEF, Liberty and RTL port readers
# ----------------------------------------------------------------------------
import re


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Statements that carry nothing the checks judge
LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "DATABASE",
               "SYMMETRY", "ORIGIN", "SITE", "SHAPE")


def read_lef(path):
    """The first macro: name, size, pins by name and obstruction rectangles by layer."""
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"{path} line {number}"
            if keyword in LEF_SKIPPED:
                continue
            if keyword == "UNITS" or line == "END UNITS":
                continue
            if keyword == "MACRO" and macro is None:
                macro = {"name": words[1], "size": None, "pins": {}, "obs": {}}
            elif macro is None:
                raise Unparsed(f"{where}: {line}")
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("port", "obs") and layer:
                box = tuple(float(value) for value in words[-4:])
                if section == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif keyword == "END":
                if section == "port":
                    section = "pin"
                elif section in ("pin", "obs"):
                    section = None
                layer = None
            else:
                raise Unparsed(f"{where}: {line}")
    if macro is None or macro["size"] is None:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    return macro


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path} line {line}: {text[position:position + 40]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token.strip('"'), text.count("\n", 0, position) + 1))
        position = match.end()
    return tokens


def read_liberty(path):
    """The library as nested groups, each with its attributes."""
    tokens = liberty_tokens(path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            found = tokens[index] if index < len(tokens) else ("end of file", "last")
            raise Unparsed(f"{path} line {found[1]}: {value!r} expected, {found[0]!r} found")
        index += 1

    def statement(parent):
        nonlocal index
        name = tokens[index][0]
        index += 1
        if tokens[index][0] == ":":
            index += 1
            value = tokens[index][0]
            index += 1
            # the semicolon of a simple attribute is optional
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            parent.attributes[name] = value
            return
        expect("(")
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                args.append(tokens[index][0])
            index += 1
        expect(")")
        if tokens[index][0] == "{":
            index += 1
            group = Group(name, args)
            while tokens[index][0] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            expect(";")
            parent.attributes[name] = args

    top = Group("file", [])
    try:
        while index < len(tokens):
            statement(top)
    except IndexError:
        raise Unparsed(f"{path}: ends inside a group")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
PORT = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:(?:signed|unsigned)\s+)?"
                  r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")


def read_rtl_ports(path, module):
    """{port: (direction, msb, lsb)} of an ANSI module header, lsb and msb None for a bit."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        raise Unparsed(f"{path}: no module {module}")
    position = match.end()

    def parenthesised(start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return text[start + 1:index], index + 1
        raise Unparsed(f"{path}: module {module} header does not close")

    rest = text[position:].lstrip()
    position = len(text) - len(rest)
    if rest.startswith("#"):
        _, position = parenthesised(text.index("(", position))
    body, _ = parenthesised(text.index("(", position))

    ports = {}
    direction = None
    bits = (None, None)
    for entry in body.split(","):
        entry = " ".join(entry.split())
        found = PORT.match(entry)
        if not found:
            raise Unparsed(f"{path}: port declaration {entry!r}")
        if found.group(1):
            direction = found.group(1)
            bits = (None, None)
        elif direction is None:
            raise Unparsed(f"{path}: port {entry!r} without a direction")
        if found.group(2) is not None:
            bits = (int(found.group(2)), int(found.group(3)))
        ports[found.group(4)] = (direction, *bits)
    return ports


def split_bit(name):
    """('bus', 3) for 'bus[3]', ('name', None) for a single bit."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)
