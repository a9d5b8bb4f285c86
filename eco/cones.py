# ----------------------------------------------------------------------------
# cones.py : changed register cones, written as edits for the database
# ----------------------------------------------------------------------------
import argparse
import glob
import hashlib
import json
import re
import sys

STOPS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
FLOPS = re.compile(r"^(DFF|SDF)")
CELL_TYPE = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
MOST_LEAVES = 24
MOST_LEAF_LOADS = 2
LEAF_BUFFER = "BUFx4_ASAP7_75t_L"


def base_name(name):
    match = CELL_TYPE.match(name)
    return match.group(1) if match else name


# Output functions of the cell types used, as Python expressions: the
# kit's Liberty writes sums of products with !, * and +.
def functions(patterns, types):
    found = {}
    for path in sorted(set(sum((glob.glob(pattern) for pattern in patterns), []))):
        text = open(path, errors="replace").read()
        for cell_type in types - set(found):
            start = text.find(f"cell ({cell_type})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            pins = re.findall(r'pin \((\w+)\)\s*\{[^{}]*?direction : output;.*?function : "([^"]*)"', body, re.S)
            found[cell_type] = {pin: "-1" if function.strip() == "1" else function.replace("!", "~").replace("*", "&").replace("+", "|")
                                for pin, function in pins}
    missing = types - set(found)
    if missing:
        raise SystemExit(f"cones.py: no Liberty function for {' '.join(sorted(missing))}")
    return found


def truth_tables(leaves):
    """One truth table a leaf, as an integer over every input combination."""
    rows = 1 << len(leaves)
    tables = {}
    for index, leaf in enumerate(leaves):
        width = 1 << index
        table = ((1 << width) - 1) << width
        span = 2 * width
        while span < rows:
            table |= table << span
            span *= 2
        tables[leaf] = table
    return tables, (1 << rows) - 1


class Netlist:
    def __init__(self, path, register):
        module = json.load(open(path))["modules"]
        self.top = next(name for name, body in module.items() if body.get("cells") and not body.get("attributes", {}).get("blackbox"))
        body = module[self.top]
        self.cells = body["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)
        self.ports = {}
        for name, port in body["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        pattern = re.compile(re.escape(register) + r"\[[0-9]+\]$")
        self.flops = {base_name(name): name for name in self.cells if pattern.match(base_name(name))}
        self.memo = {}

    def leaf(self, bit):
        if bit in self.drivers:
            name, pin = self.drivers[bit]
            cell_type = self.cells[name]["type"]
            if FLOPS.match(cell_type):
                return ("register", base_name(name), pin)
            if STOPS.match(cell_type):
                return ("instance", name, pin)
            return None
        if bit in self.ports:
            return ("port", self.ports[bit])
        raise SystemExit(f"cones.py: {self.top}: bit {bit} has no driver and is no port")

    # structure of the logic behind a bit, leaves by name and gates by type
    def signature(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf:
            text = "/".join(leaf)
        else:
            name, pin = self.drivers[bit]
            cell = self.cells[name]
            inputs = sorted((p, b[0]) for p, b in cell["connections"].items() if cell["port_directions"][p] == "input")
            text = cell["type"] + ":" + pin + "(" + ",".join(p + "=" + self.signature(b) for p, b in inputs) + ")"
        self.memo[bit] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[bit]

    def leaves(self, bit, found):
        leaf = self.leaf(bit)
        if leaf:
            found.add(leaf)
            return
        name, _ = self.drivers[bit]
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                self.leaves(bits[0], found)

    def evaluate(self, bit, tables, functions, memo):
        if bit in memo:
            return memo[bit]
        leaf = self.leaf(bit)
        if leaf:
            value = tables[leaf]
        else:
            name, pin = self.drivers[bit]
            cell = self.cells[name]
            values = {p: self.evaluate(b[0], tables, functions, memo)
                      for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
            value = eval(functions[cell["type"]][pin], {}, values)
        memo[bit] = value
        return value

    def d_bit(self, base):
        return self.cells[self.flops[base]]["connections"]["D"][0]

    def cone(self, bit, gates):
        if self.leaf(bit) or bit in gates:
            return
        name, _ = self.drivers[bit]
        gates[bit] = name
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                self.cone(bits[0], gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    new = Netlist(args.new, args.register)
    old = Netlist(args.old, args.register)
    if sorted(new.flops) != sorted(old.flops):
        raise SystemExit(f"cones.py: the bits of {args.register} differ between the netlists")

    def index(base):
        return int(base[base.rindex("[") + 1:-1])

    # A bit whose structure differs is compared by function over all values
    # of its leaves; past MOST_LEAVES it is taken as changed.
    types = {cell["type"] for netlist in (new, old) for cell in netlist.cells.values() if not STOPS.match(cell["type"])}
    table = functions(args.liberty, types)
    report = [f"{'bit':<22} {'old cell':<34} {'new cell':<34} cone"]
    changed = []
    for base in sorted(new.flops, key=index):
        if new.signature(new.d_bit(base)) == old.signature(old.d_bit(base)):
            verdict = "same structure"
        else:
            leaves = set()
            new.leaves(new.d_bit(base), leaves)
            old.leaves(old.d_bit(base), leaves)
            verdict = "changed"
            if len(leaves) <= MOST_LEAVES:
                tables, full = truth_tables(sorted(leaves))
                ones = [netlist.evaluate(netlist.d_bit(base), tables, table, {}) & full for netlist in (new, old)]
                if ones[0] == ones[1]:
                    verdict = "same function"
        if verdict == "changed":
            changed.append(base)
        report.append(f"{base:<22} {old.flops[base]:<34} {new.flops[base]:<34} {verdict}")

    gates = {}
    for base in changed:
        new.cone(new.d_bit(base), gates)

    # New nets are numbered in the order of the sorted gates, and leaves
    # keep their own entry, so that a run repeats its names.
    nets = {}
    leaves = {}
    lines = []

    def net_key(bit):
        leaf = new.leaf(bit)
        if leaf:
            if leaf not in leaves:
                leaves[leaf] = f"{args.prefix}_leaf{len(leaves)}"
            return leaves[leaf]
        if bit not in nets:
            nets[bit] = f"{args.prefix}_net{len(nets)}"
        return nets[bit]

    cells = []
    for name in sorted(set(gates.values())):
        cell = new.cells[name]
        connections = []
        for pin in sorted(cell["connections"]):
            bit = cell["connections"][pin][0]
            if isinstance(bit, str):
                raise SystemExit(f"cones.py: {name}/{pin} is tied to constant {bit}")
            connections.append([pin, net_key(bit)])
        cells.append([args.prefix + "_" + name.strip("_").replace("$", "_"), cell["type"], connections])
    loads = [[base, net_key(new.d_bit(base))] for base in changed]

    # A leaf that would take more than MOST_LEAF_LOADS new pins drives them
    # through a buffer of its own. Taken directly, the reset synchronizer's
    # output, whose flop drives a single buffer, slowed the clock gate
    # enables behind it by 90 ps.
    taken = {}
    for _, _, connections in cells:
        for pin, key in connections:
            taken[key] = taken.get(key, 0) + 1
    for _, key in loads:
        taken[key] = taken.get(key, 0) + 1
    buffered = {}
    for key in sorted(leaves.values()):
        if taken.get(key, 0) > MOST_LEAF_LOADS:
            buffered[key] = f"{args.prefix}_buffered{len(buffered)}"
    for _, _, connections in cells:
        for connection in connections:
            if connection[1] in buffered:
                connection[1] = buffered[connection[1]]
    for load in loads:
        load[1] = buffered.get(load[1], load[1])
    for index, (key, net) in enumerate(buffered.items()):
        cells.append([f"{args.prefix}_buffer{index}", LEAF_BUFFER, [["A", key], ["Y", net]]])

    for gate, cell_type, connections in cells:
        lines.append(f"gate\t{gate}\t{cell_type}")
        lines += [f"pin\t{gate}\t{pin}\t{key}" for pin, key in connections]
    lines += [f"load\t{base}\tD\t{key}" for base, key in loads]
    for leaf, key in sorted(leaves.items(), key=lambda item: item[1]):
        lines.append("\t".join(("leaf", key) + leaf))

    with open(args.edits, "w") as edits:
        edits.write("\n".join(lines) + "\n")

    report += ["", f"{len(changed)} of {len(new.flops)} bits changed: {' '.join(changed) or 'none'}",
               f"{len(set(gates.values()))} gates, {len(nets)} nets and {len(leaves)} leaves carried, "
               f"{len(buffered)} leaves buffered"]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    if not changed:
        raise SystemExit("cones.py: no bit of the register changed")


if __name__ == "__main__":
    main()
