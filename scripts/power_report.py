#!/usr/bin/env python3
"""Power of one sign-off run by group, by threshold voltage and by unit, from its per-instance table."""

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


def netlist_units(path):
    """Each cell whose name lost its unit takes the unit of the nearest named cell that it drives."""
    with open(path) as handle:
        text = handle.read()
    drivers = {}
    inputs = {}
    units = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        units[name] = named_unit(name)
        nets_in = []
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", body, re.S):
            for net in re.findall(r"\\\S+|[\w\[\]]+", nets):
                net = net.lstrip("\\")
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    nets_in.append(net)
        inputs[name] = nets_in
    if not units:
        fail(f"{path} holds no cell instances")
    queue = collections.deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            driver = drivers.get(net)
            if driver is not None and units.get(driver) is None:
                units[driver] = units[name]
                queue.append(driver)
    return units


def unit_of(instance, units):
    unit = named_unit(instance) or units.get(instance)
    return unit or "(drives no named cell)"


def read_table(path, adders, units):
    netlist = units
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
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of each run with its final netlist, as LABEL=TABLE,NETLIST")
    parser.add_argument("--limits", default="signoff/pimc.limits.toml")
    args = parser.parse_args()
    adders = macro_adders(args.limits)

    runs = []
    for item in args.tables:
        label, _, paths = item.rpartition("=")
        table, _, netlist = paths.partition(",")
        if not netlist:
            fail(f"{item} names no netlist")
        for path in (table, netlist):
            if not os.path.isfile(path):
                fail(f"no file {path}")
        runs.append((label or table, read_table(table, adders, netlist_units(netlist))))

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


if __name__ == "__main__":
    main()
