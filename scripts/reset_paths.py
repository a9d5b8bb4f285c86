#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_paths.py : asynchronous reset paths into unreset register loads
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$mux"}
RESET_PORTS = {"SRST", "ARST"}
CLOCK_PORTS = {"CLK", "WCLK", "RCLK"}
GATE = "ICGx1_ASAP7_75t_R"


def stop(text):
    print(f"RESET PATHS ERROR: {text}")
    sys.exit(2)


# ============================================================================
# Netlist
# ============================================================================
# Hierarchy is kept through read_slang so that the synchronizer outputs can
# be marked and the clock gates and macros stay cells after flatten.
def synthesize(top, files, sync, keep, json_path):
    for name in files:
        if not (ROOT / name).is_file():
            stop(f"missing file {name}")
    script = "; ".join([
        f"read_slang --keep-hierarchy --top {top} {' '.join(files)}",
        f"hierarchy -top {top}",
        "setattr -mod -set keep_hierarchy 1 " + " ".join(f"{m} {m}$*" for m in keep),
        f"setattr -set reset_output 1 {sync}/w:rst_out {sync}$*/w:rst_out",
        "proc", "flatten", "opt_clean", "opt_dff", "opt_clean",
        f"write_json {json_path}",
    ])
    log = Path(json_path).with_suffix(".log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                                capture_output=True, text=True, cwd=ROOT)
    except OSError as error:
        stop(f"cannot run yosys: {error}")
    if result.returncode != 0:
        print((log.read_text() if log.is_file() else result.stdout + result.stderr)[-3000:])
        stop("yosys failed")
    try:
        return json.loads(Path(json_path).read_text())["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the netlist {json_path}: {error}")


def is_flop(kind):
    return kind.startswith("$") and ("dff" in kind or "dlatch" in kind or kind in {"$sr", "$ff"})


def is_memory(cell):
    return cell["type"] in {"$memwr_v2", "$mem_v2"} or (
        cell["type"] == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2))


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = defaultdict(list)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.memo = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names[bit].append((name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.sinks[bit].append((name, port, index))

        # Each synchronizer output under its top-most name
        self.resets = {}
        for name, net in module["netnames"].items():
            if net["attributes"].get("reset_output"):
                bit = net["bits"][0]
                aliases = [n for n, _ in self.names[bit] if not n.startswith("$")]
                self.resets[min(aliases, key=lambda n: (n.count("."), len(n)))] = bit

    def outputs(self, name, port, index):
        cell = self.cells[name]
        conn = cell["connections"]
        if cell["type"] in BITWISE and port != "S" and len(conn[port]) == len(conn["Y"]):
            return [conn["Y"][index]]
        directions = cell.get("port_directions", {})
        return [bit for p, d in directions.items() if d == "output" for bit in conn[p]]

    # Whether a bit is sure to hold value while the reset is 1
    def asserts(self, bit, reset, value, depth=0):
        key = (bit, reset, value)
        if key not in self.memo:
            self.memo[key] = self.evaluate(bit, reset, value, depth)
        return self.memo[key]

    def evaluate(self, bit, reset, value, depth):
        if bit == reset:
            return value == 1
        if bit in ("0", "1"):
            return int(bit) == value
        if depth > 40 or bit not in self.driver:
            return False
        name, _, index = self.driver[bit]
        kind = self.cells[name]["type"]
        conn = self.cells[name]["connections"]

        def each(port, v):
            return [self.asserts(b, reset, v, depth + 1) for b in conn[port]]

        if kind in {"$and", "$or"} and len(conn["A"]) == len(conn["B"]) == len(conn["Y"]):
            a = self.asserts(conn["A"][index], reset, value, depth + 1)
            b = self.asserts(conn["B"][index], reset, value, depth + 1)
            return (a or b) if (kind == "$or") == (value == 1) else (a and b)
        if kind == "$not" and len(conn["A"]) == len(conn["Y"]):
            return self.asserts(conn["A"][index], reset, 1 - value, depth + 1)
        if index != 0:
            return False
        if kind in {"$reduce_or", "$reduce_bool", "$logic_not"}:
            want = 1 - value if kind == "$logic_not" else value
            return any(each("A", 1)) if want == 1 else all(each("A", 0))
        if kind == "$reduce_and":
            return all(each("A", 1)) if value == 1 else any(each("A", 0))
        if kind in {"$logic_or", "$logic_and"}:
            sides = [any(each(p, 1)) if value == 1 else all(each(p, 0)) for p in ("A", "B")]
            return any(sides) if (kind == "$logic_or") == (value == 1) else all(sides)
        if kind == "$mux" and len(conn["Y"]) == 1:
            if self.asserts(conn["S"][0], reset, 1, depth + 1):
                return self.asserts(conn["B"][0], reset, value, depth + 1)
            if self.asserts(conn["S"][0], reset, 0, depth + 1):
                return self.asserts(conn["A"][0], reset, value, depth + 1)
            return all(self.asserts(conn[p][0], reset, value, depth + 1) for p in ("A", "B"))
        return False

    # A flop bit is cleared when its reset input asserts with the reset, or
    # when its data is then constant and its enable open
    def cleared(self, name, index, reset):
        cell = self.cells[name]
        kind = cell["type"]
        conn = cell["connections"]
        if not is_flop(kind):
            return False

        def polarity(port):
            return int(cell["parameters"].get(port + "_POLARITY", "1"), 2)

        enabled = "EN" not in conn or self.asserts(conn["EN"][0], reset, polarity("EN"))
        for port in RESET_PORTS & conn.keys():
            if self.asserts(conn[port][0], reset, polarity(port)) and (kind != "$sdffce" or enabled):
                return True
        if "D" in conn and enabled and not {"SET", "CLR", "AD"} & conn.keys():
            data = conn["D"][index]
            return self.asserts(data, reset, 0) or self.asserts(data, reset, 1)
        return False

    def register(self, name, index):
        """Register name and bit of a flop bit, or the memory or macro."""
        cell = self.cells[name]
        if cell["type"].startswith("$mem"):
            return cell["parameters"]["MEMID"].lstrip("\\") + " (memory)", None
        if not is_flop(cell["type"]):
            return f"{name} ({cell['type'].split('$')[0]})", None
        bit = cell["connections"]["Q"][index]
        names = [(n, i) for n, i in self.names.get(bit, []) if not n.startswith("$")]
        if not names:
            return f"{name} (unnamed flop)", index
        return max(names, key=lambda item: (item[0].endswith("_q"), item[0].count("."), -len(item[0])))


# ============================================================================
# Walk
# ============================================================================
def walk(net, reset):
    """Flop, memory and kept cell inputs that the reset reaches through logic."""
    seen = {reset}
    todo = [reset]
    endpoints = []
    while todo:
        bit = todo.pop()
        for name, port, index in net.sinks.get(bit, []):
            cell = net.cells[name]
            if cell["type"] == "$scopeinfo":
                continue
            if is_flop(cell["type"]) or is_memory(cell) or not cell["type"].startswith("$"):
                endpoints.append((name, port, index))
                continue
            for out in net.outputs(name, port, index):
                if out not in seen and out not in ("0", "1", "x", "z"):
                    seen.add(out)
                    todo.append(out)
    return endpoints


def clocked_by(net, clock):
    for name, port, _ in net.sinks.get(clock, []):
        if port.upper() in CLOCK_PORTS:
            for index in range(max(1, len(net.cells[name]["connections"].get("Q", [])))):
                yield name, index


def check(net, reset):
    """Registers reached and not cleared, as {(register, input): bits}."""
    found = defaultdict(set)
    for name, port, index in walk(net, reset):
        cell = net.cells[name]
        kind = cell["type"]
        if is_flop(kind) and port in RESET_PORTS:
            continue
        if kind.split("$")[0] == GATE and port == "ENA":
            for loose, bit in clocked_by(net, cell["connections"]["GCLK"][0]):
                if not net.cleared(loose, bit, reset):
                    register, position = net.register(loose, bit)
                    found[(register, f"clock gate {name} ENA")].add(position)
            continue
        if is_flop(kind) and port in {"D", "EN"}:
            for bit in range(len(cell["connections"]["Q"])) if port == "EN" else [index]:
                if not net.cleared(name, bit, reset):
                    register, position = net.register(name, bit)
                    found[(register, port)].add(position)
            continue
        register, _ = net.register(name, index)
        found[(register, port)].add(None)
    return found


def bits_text(positions):
    positions = sorted(p for p in positions if p is not None)
    if not positions:
        return ""
    if len(positions) == 1:
        return f"[{positions[0]}]"
    if positions == list(range(positions[0], positions[-1] + 1)):
        return f"[{positions[-1]}:{positions[0]}]"
    return "[" + ",".join(str(p) for p in positions) + "]"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(
        description="Paths from reset synchronizer outputs into the loads of registers that they do not clear")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", help="top module instead of the design file's")
    parser.add_argument("--files", nargs="+", help="source files instead of the design file's and the models")
    parser.add_argument("--sync", default="reset_sync", help="reset synchronizer module")
    parser.add_argument("--domain-reset", default="rst_dsp", help="reset whose paths are listed for information")
    parser.add_argument("--json", help="keep the netlist in this file")
    args = parser.parse_args()

    keep = [GATE]
    if args.files:
        files = [str(Path(name).resolve()) for name in args.files]
        top = args.top
    else:
        try:
            design = json.loads((ROOT / args.design).read_text())
            files = design["files"] + sorted(glob.glob("tb/macros/*.sv", root_dir=ROOT))
            files += ["tb/cells/asap7_cells.sv"]
            top = args.top or design["top"]
            keep += design.get("macros", [])
        except (OSError, ValueError, KeyError) as error:
            stop(f"cannot read {args.design}: {error}")
    if not top:
        stop("no top module given")

    with tempfile.TemporaryDirectory() as scratch:
        json_path = str(Path(args.json).resolve()) if args.json else str(Path(scratch) / "reset_paths.json")
        net = Netlist(synthesize(top, files, args.sync, keep, json_path))
    if not net.resets:
        stop(f"no {args.sync} output found in {top}")

    violations = 0
    for reset_name, reset in sorted(net.resets.items()):
        found = check(net, reset)
        if reset_name == args.domain_reset:
            print(f"{reset_name}: {len(found)} registers reached and not cleared (information)")
            label = "reached"
        else:
            print(f"{reset_name}: {len(found)} violations")
            label = "VIOLATION"
            violations += len(found)
        for (register, port), positions in sorted(found.items()):
            print(f"  {label} {reset_name} -> {register}{bits_text(positions)} ({port})")

    if violations:
        print(f"RESET PATHS FAIL: {violations} violations")
        return 1
    print("RESET PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
