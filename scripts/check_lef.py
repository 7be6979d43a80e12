#!/usr/bin/env python3
"""Check the hand-off LEF abstract of pimc against the interface and the floorplan.

Reads the abstract and the final netlist's port list and checks:
  * the macro's size is the die of the floorplan;
  * every port of the netlist is a pin of the abstract, and no other signal pin is, with its direction;
  * each signal pin has one shape, on the edge of its group (ul_in west, ul_out east, bas_ north, the rest south),
    touching that edge, on M4 (west and east) or M5 (north and south);
  * every ul_out bit lies at its ul_in bit's height and on its layer, so that abutted copies connect;
  * VDD and VSS are supply pins with straps on M7 that run the die's height, as many of one as of the other;
  * the obstructions cover every layer that the block routes on (M1 to M7).
Exits 1 on any miss and on anything it cannot parse.
"""
import argparse
import re
import sys

EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
USED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYER = "M7"
TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL check_lef: {message}")
    sys.exit(1)


def parse_lef(path):
    """Return size, pins {name: {direction, use, shapes [(layer, rect)]}} and obstructions {layer: [rect]}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    obstructions = {}
    macros = 0
    pin = None
    section = None  # "pin" or "obs"
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            macros += 1
            if words[1] != "pimc":
                fail(f"line {number}: macro {words[1]}, expected pimc")
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"line {number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
            layer = None
        elif key == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "OBS":
            section = "obs"
            layer = None
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.setdefault(layer, [])
        elif key == "RECT":
            values = [float(value) for value in words[1:5]]
            if len(values) != 4:
                fail(f"line {number}: cannot read {line}")
            if layer is None:
                fail(f"line {number}: a shape without a layer")
            if section == "pin":
                pins[pin]["shapes"].append((layer, values))
            elif section == "obs":
                obstructions[layer].append(values)
            else:
                fail(f"line {number}: a shape outside a pin and the obstructions")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            section = None
            pin = None
        elif key in ("END", "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                     "PORT", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY"):
            pass
        else:
            fail(f"line {number}: unparsed statement {line}")
    if macros != 1 or size is None:
        fail(f"{path} holds {macros} macros and {'no' if size is None else 'a'} size")
    return size, pins, obstructions


def netlist_ports(path):
    """Port names and directions of module pimc in the final netlist, bits expanded."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"\bmodule\s+pimc\b.*?;(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module pimc in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  match.group(1)):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                fail(f"cannot read port {name!r} in {path}")
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        fail(f"no ports read from {path}")
    return ports


def edge_of(name):
    if name.startswith("ul_in["):
        return "west"
    if name.startswith("ul_out["):
        return "east"
    if name.startswith("bas_"):
        return "north"
    return "south"


def touches(edge, rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    return {"west": abs(x0) < TOLERANCE, "east": abs(x1 - width) < TOLERANCE,
            "south": abs(y0) < TOLERANCE, "north": abs(y1 - height) < TOLERANCE}[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    size, pins, obstructions = parse_lef(args.lef)
    misses = []
    if abs(size[0] - args.die[0]) > TOLERANCE or abs(size[1] - args.die[1]) > TOLERANCE:
        misses.append(f"size {size[0]} x {size[1]}, the die is {args.die[0]} x {args.die[1]}")

    ports = netlist_ports(args.netlist)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"pin {name} is no port of the netlist")

    placed = {}
    for name in sorted(set(ports) & set(signals)):
        pin = signals[name]
        if pin["direction"] != ports[name]:
            misses.append(f"pin {name} is {pin['direction']}, the port is {ports[name]}")
        if len(pin["shapes"]) != 1:
            misses.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        edge = edge_of(name)
        if layer != EDGE_LAYER[edge]:
            misses.append(f"pin {name} on {layer}, the {edge} edge's pins are on {EDGE_LAYER[edge]}")
        if not touches(edge, rect, size):
            misses.append(f"pin {name} at {rect} is not on the {edge} edge")
        placed[name] = (layer, rect)

    bus_bits = sorted(int(name[6:-1]) for name in placed if name.startswith("ul_in["))
    if not bus_bits:
        misses.append("no ul_in pin")
    for bit in bus_bits:
        west = placed.get(f"ul_in[{bit}]")
        east = placed.get(f"ul_out[{bit}]")
        if east is None:
            continue
        if west[0] != east[0] or abs(west[1][1] - east[1][1]) > TOLERANCE or abs(west[1][3] - east[1][3]) > TOLERANCE:
            misses.append(f"ul_out[{bit}] at {east[0]} y {east[1][1]}-{east[1][3]}, "
                          f"ul_in[{bit}] at {west[0]} y {west[1][1]}-{west[1][3]}")

    straps = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            misses.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            misses.append(f"{name} is USE {pin['use']}, expected {use}")
        tall = [rect for layer, rect in pin["shapes"]
                if layer == STRAP_LAYER and rect[3] - rect[1] >= 0.95 * size[1]]
        others = [(layer, rect) for layer, rect in pin["shapes"]
                  if layer != STRAP_LAYER or rect[3] - rect[1] < 0.95 * size[1]]
        if not tall:
            misses.append(f"{name} has no {STRAP_LAYER} strap over the die's height")
        if others:
            misses.append(f"{name} has {len(others)} shapes that are no full-height {STRAP_LAYER} strap")
        straps[name] = len(tall)
    if len(set(straps.values())) > 1:
        misses.append(f"strap counts differ: {straps}")

    for layer in USED_LAYERS:
        if not obstructions.get(layer):
            misses.append(f"no obstruction on {layer}")

    counts = {edge: sum(1 for name in placed if edge_of(name) == edge) for edge in EDGE_LAYER}
    print(f"{args.lef}: {size[0]} x {size[1]} um, {len(placed)} signal pins "
          + ", ".join(f"{count} {edge}" for edge, count in counts.items())
          + f", {len(bus_bits)} ul_in/ul_out pairs, straps "
          + ", ".join(f"{name} {count}" for name, count in straps.items())
          + ", obstructions on " + " ".join(sorted(obstructions)))
    for miss in misses[:40]:
        print(f"  miss: {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    print("PASS check_lef")


if __name__ == "__main__":
    main()
