# ----------------------------------------------------------------------------
# check_view_pins.py : Liberty ports against the LEF abstract and RTL
# ----------------------------------------------------------------------------
import argparse
import json
import os
import sys
import tomllib

from check_view_files import Unparsed, read_lef, read_liberty, read_rtl_ports, split_bit

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}


def rtl_view(path, top):
    ports = {}
    for name, (direction, msb, lsb) in read_rtl_ports(path, top).items():
        ports[name] = {"direction": direction, "bits": None if msb is None else (msb, lsb)}
    return ports


# Bits of a bus become one port, with its index range written high to low.
def lef_view(macro):
    ports = {}
    supplies = {}
    indices = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_TYPES:
            supplies[name] = SUPPLY_TYPES[pin["use"]]
            continue
        base, bit = split_bit(name)
        port = ports.setdefault(base, {"direction": set(), "bits": None})
        port["direction"].add(LEF_DIRECTIONS.get(pin["direction"], pin["direction"]))
        if bit is not None:
            indices.setdefault(base, []).append(bit)
    problems = []
    for base, port in ports.items():
        if len(port["direction"]) != 1:
            problems.append(f"LEF bus {base} has bits of directions {sorted(port['direction'])}")
        port["direction"] = sorted(port["direction"])[0]
        if base in indices:
            bits = sorted(indices[base])
            if bits != list(range(bits[0], bits[-1] + 1)):
                problems.append(f"LEF bus {base} has gaps in its bits")
            port["bits"] = (bits[-1], bits[0])
    return ports, supplies, problems


def liberty_view(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"library {library.args} holds {len(cells)} cells")
    cell = cells[0]
    types = {group.args[0]: group.attributes for group in library.find("type")}
    ports = {}
    clocks = set()
    problems = []
    for pin in cell.find("pin"):
        name = pin.args[0]
        ports[name] = {"direction": pin.attributes.get("direction"), "bits": None}
        if pin.attributes.get("clock") == "true":
            clocks.add(name)
    for bus in cell.find("bus"):
        name = bus.args[0]
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            problems.append(f"Liberty bus {name} has no type group")
            continue
        width = int(kind["bit_width"])
        high, low = int(kind["bit_from"]), int(kind["bit_to"])
        if abs(high - low) + 1 != width:
            problems.append(f"Liberty type of {name} is {width} bits wide but runs {high} to {low}")
        direction = bus.attributes.get("direction")
        members = {split_bit(member.args[0])[1]: member.attributes.get("direction") for member in bus.find("pin")}
        if set(members) != set(range(min(high, low), max(high, low) + 1)):
            problems.append(f"Liberty bus {name} lists bits {sorted(members)[:3]}... for {high} to {low}")
        if any(value not in (None, direction) for value in members.values()):
            problems.append(f"Liberty bus {name} has bits of another direction than {direction}")
        ports[name] = {"direction": direction, "bits": (max(high, low), min(high, low))}
        if bus.attributes.get("clock") == "true":
            clocks.add(name)
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    return ports, clocks, supplies, problems


def compare(label, ports, reference, reference_label):
    problems = []
    for name in sorted(set(ports) | set(reference)):
        if name not in ports:
            problems.append(f"{label} has no port {name} of {reference_label}")
        elif name not in reference:
            problems.append(f"{label} port {name} is not in {reference_label}")
        else:
            for key in ("direction", "bits"):
                if ports[name][key] != reference[name][key]:
                    problems.append(f"{label} port {name}: {key} {ports[name][key]}, "
                                    f"{reference_label} {reference[name][key]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/dmtrx.limits.toml")
    parser.add_argument("--rtl", default="rtl/dmtrx.sv")
    parser.add_argument("--corners", default="slow fast")
    options = parser.parse_args()

    problems = []
    try:
        with open(options.design) as source:
            design = json.load(source)
        top = design["top"]
        rtl = rtl_view(options.rtl, top)
        lef_ports, lef_supplies, found = lef_view(read_lef(os.path.join(options.views, f"{top}.lef")))
        problems += found
        problems += compare("LEF", lef_ports, rtl, "the RTL")

        # The models are written in func mode, so their clock pins are the
        # func clocks of the limits, and scan_clk is a plain input.
        with open(options.limits, "rb") as source:
            limits = tomllib.load(source)
        functional_clocks = {clock["name"] for clock in limits["timing"]["clock"] if "func" in clock["modes"]}
        if not functional_clocks:
            raise Unparsed(f"{options.limits} gives no func clock")
        for clock in sorted(functional_clocks):
            if rtl.get(clock, {}).get("direction") != "input" or lef_ports.get(clock, {}).get("direction") != "input":
                problems.append(f"clock {clock} is not an input of both the RTL and the LEF")

        for corner in options.corners.split():
            path = os.path.join(options.views, f"{top}_{corner}.lib")
            ports, clocks, supplies, found = liberty_view(read_liberty(path))
            label = f"Liberty {corner}"
            problems += found
            problems += compare(label, ports, rtl, "the RTL")
            if clocks != functional_clocks:
                problems.append(f"{label} clock pins {sorted(clocks)}, func clocks of the limits {sorted(functional_clocks)}")
            if supplies != lef_supplies:
                problems.append(f"{label} supply pins {supplies}, LEF {lef_supplies}")
            print(f"{label}: {len(ports)} ports, clocks {' '.join(sorted(clocks))}, "
                  f"supplies {' '.join(sorted(supplies))}")
        print(f"LEF: {len(lef_ports)} ports, supplies {' '.join(sorted(lef_supplies))}; RTL: {len(rtl)} ports")
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, Unparsed) as error:
        print(f"FAIL  view pins: cannot run: {error}")
        return 1

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL  view pins: {len(problems)} mismatch{'es' if len(problems) > 1 else ''}")
        return 1
    print("PASS  view pins: clock pins, directions and bus widths agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
