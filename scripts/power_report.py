#!/usr/bin/env python3
"""Power of sign-off runs by group, threshold voltage and unit, and register clocking by unit, from each run's
per-instance power table, final netlist and activity."""

import argparse
import collections
import csv
import os
import re
import sys
import tomllib

GROUPS = ("srams", "clock tree", "registers", "combinational")
FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def macro_adders(limits):
    with open(limits, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return power.get("macro_mw", {})


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "srams"
    # the flow names its own tree cells clk_*, and the tree builder clkbuf_* and clkload*
    if instance.startswith("clk") or cell.startswith("ICG"):
        return "clock tree"
    if re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell):
        return "registers"
    return "combinational"


def flavour_of(cell):
    if cell.startswith("fakeram"):
        return "sram"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        return "other"
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def named_unit(instance):
    head = instance.split(".")[0]
    return head if head.startswith(("u_", "g_")) else None


class Netlist:
    """Cells, pin connections and drivers of a flat netlist."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            self.cells[name] = cell
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", body, re.S):
                pins[pin] = [net.lstrip("\\") for net in re.findall(r"\\\S+|[\w\[\]]+", nets)]
                if pin in OUTPUT_PINS:
                    for net in pins[pin]:
                        self.drivers[net] = name
            self.pins[name] = pins
        if not self.cells:
            fail(f"{path} holds no cell instances")

    def inputs(self, name):
        return [net for pin, nets in self.pins[name].items() if pin not in OUTPUT_PINS for net in nets]

    def units(self):
        """Each cell whose name lost its unit takes the unit of the nearest named cell that it drives."""
        units = {name: named_unit(name) for name in self.cells}
        queue = collections.deque(name for name, unit in units.items() if unit)
        while queue:
            name = queue.popleft()
            for net in self.inputs(name):
                driver = self.drivers.get(net)
                if driver is not None and units.get(driver) is None:
                    units[driver] = units[name]
                    queue.append(driver)
        return units

    def clock_source(self, net):
        """The clock gate and the port behind a clock net, through the buffers and inverters of the tree."""
        gate = None
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return gate, net
            cell = self.cells[driver]
            if cell.startswith("ICG"):
                gate = gate or driver
                net = self.pins[driver]["CLK"][0]
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                net = self.pins[driver]["A"][0]
            else:
                return gate, None
        return gate, None


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"{path} holds no activity")
    return rates


def register_clocking(netlist, units, rates):
    """Registers of each unit, the share behind a clock gate and the share of cycles in which they are clocked."""
    found = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, cell in netlist.cells.items():
        if not re.match(r"(SDF|DFF)", cell) or "CLK" not in netlist.pins[name]:
            continue
        gate, port = netlist.clock_source(netlist.pins[name]["CLK"][0])
        if port not in rates or f"{name}.CLK" not in rates:
            fail(f"no clock or activity for {name}")
        entry = found[(unit_of(name, units), port)]
        entry[0] += 1
        entry[1] += gate is not None
        entry[2] += rates[f"{name}.CLK"] / rates[port]
    return found


def unit_of(instance, units):
    unit = named_unit(instance) or units.get(instance)
    return unit or "(drives no named cell)"


def read_table(path, adders, netlist):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    flavours = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    added = 0.0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", *FIELDS} <= set(reader.fieldnames):
            fail(f"{path} lacks the columns instance, cell, {', '.join(FIELDS)}")
        for line, row in enumerate(reader, start=2):
            try:
                values = [float(row[field]) * 1e3 for field in FIELDS]
            except (TypeError, ValueError):
                fail(f"{path} line {line}: unreadable power figures")
            cell = row["cell"]
            if re.match(r"(FILLER|DECAP|TAPCELL)", cell) and values[3] == 0.0:
                continue
            entry = groups[group_of(row["instance"], cell)]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
            flavour = flavours[flavour_of(cell)]
            flavour[0] += 1
            flavour[1] += values[2]
            unit = units[unit_of(row["instance"], netlist)]
            unit[0] += 1
            unit[1] += values[3]
            if cell in adders:
                added += float(adders[cell])
    if not groups:
        fail(f"{path} has no instances")
    return groups, flavours, units, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+",
                        help="each run as LABEL=TABLE,NETLIST,ACTIVITY: power/instances.tsv, the final netlist, activity/activity.tcl")
    parser.add_argument("--limits", default="signoff/pimc.limits.toml")
    args = parser.parse_args()
    adders = macro_adders(args.limits)

    runs = []
    clocking = []
    for item in args.tables:
        label, _, paths = item.rpartition("=")
        files = paths.split(",")
        if len(files) != 3:
            fail(f"{item} does not name a table, a netlist and an activity file")
        for path in files:
            if not os.path.isfile(path):
                fail(f"no file {path}")
        table, netlist_path, activity = files
        netlist = Netlist(netlist_path)
        units = netlist.units()
        runs.append((label or table, read_table(table, adders, units)))
        clocking.append(register_clocking(netlist, units, read_activity(activity)))

    labels = [label for label, _ in runs]
    print("power by group at the sign-off's corner, mW (internal, switching, leakage, total)")
    print(f"{'group':22s}" + "".join(f"{label:>44s}" for label in labels))
    totals = [0.0] * len(runs)
    logic = [0.0] * len(runs)
    for group in GROUPS:
        cells = []
        for index, (_, (groups, _, _, _)) in enumerate(runs):
            count, internal, switching, leakage, total = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
            totals[index] += total
            if group != "srams":
                logic[index] += total
            cells.append(f"{count:7d} {internal:8.3f} {switching:8.3f} {leakage:8.3f} {total:8.3f}")
        print(f"{group:22s}" + "".join(f"{cell:>44s}" for cell in cells))
    print(f"{'sram adders':22s}" + "".join(f"{run[1][3]:44.3f}" for run in runs))
    print(f"{'logic':22s}" + "".join(f"{value:44.3f}" for value in logic))
    print(f"{'all':22s}" + "".join(f"{totals[index] + runs[index][1][3]:44.3f}" for index in range(len(runs))))

    print("\nleakage by threshold voltage, mW (cells, leakage)")
    for flavour in ("SLVT", "LVT", "RVT", "sram", "other"):
        cells = [run[1][1].get(flavour, [0, 0.0]) for run in runs]
        if not any(count for count, _ in cells):
            continue
        print(f"{flavour:22s}" + "".join(f"{count:>30d} {leakage:12.3f}" for count, leakage in cells))

    print("\npower by unit, mW (cells, total); a cell whose name lost its unit counts with the nearest named cell it drives")
    names = sorted({name for run in runs for name in run[1][2]}, key=lambda name: -max(run[1][2].get(name, [0, 0.0])[1] for run in runs))
    for name in names:
        cells = [run[1][2].get(name, [0, 0.0]) for run in runs]
        print(f"{name:22s}" + "".join(f"{count:>30d} {total:12.3f}" for count, total in cells))
    print_clocking(labels, clocking)


def print_clocking(labels, clocking):
    print("\nregisters by unit and clock: count, share behind a clock gate, mean share of cycles clocked")
    keys = sorted({key for found in clocking for key in found}, key=lambda key: (key[1], -max(found.get(key, [0])[0] for found in clocking)))
    for key in keys:
        cells = []
        for found in clocking:
            count, gated, clocked = found.get(key, [0, 0, 0.0])
            cells.append(f"{count:>8d} {100.0 * gated / max(count, 1):8.1f}% {100.0 * clocked / max(count, 1):8.1f}%" if count else f"{'':>28s}")
        print(f"{key[0] + ' ' + key[1]:28s}" + "".join(f"{cell:>32s}" for cell in cells))


if __name__ == "__main__":
    main()
