#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# cells that the project models itself
OWN_MODELS = {"ICGx1_ASAP7_75t_L", "fakeram_256x128"}

# clock-to-output delay given to every flop, in ns
CLOCK_TO_OUTPUT = 0.05


def fail(message):
    print(f"make_bench: {message}", file=sys.stderr)
    sys.exit(1)


def read_kit(folder):
    modules = {}
    primitives = {}
    license = ""
    for name in KIT_FILES:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            fail(f"no cell model {path}")
        text = open(path).read()
        if not license and text.startswith("//"):
            license = re.match(r"((?://[^\n]*\n)+)", text).group(1)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules, primitives, license


def read_netlist(netlist):
    if not os.path.exists(netlist):
        fail(f"no netlist {netlist}")
    cells = set()
    scan_flops = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R)|fakeram_\w+)\s+(\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells.add(match.group(1))
                if match.group(1).startswith("SDFH"):
                    scan_flops.add(match.group(2).replace("\\", ""))
    return cells, scan_flops


def model_for(cell, modules):
    rvt = re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", cell)
    if rvt not in modules:
        fail(f"the kit has no model {rvt} for {cell}")
    text = modules[rvt].replace(rvt, cell, 1)
    # the timing section only feeds the specify block, which Icarus skips, so it is left out to shorten the run, and
    # the delayed inputs of the timing checks become the inputs themselves
    text = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", text, flags=re.S)
    text = re.sub(r"\n\s*wire delayed_[A-Za-z0-9]+(?:, delayed_[A-Za-z0-9]+)*;", "", text)
    text = text.replace("delayed_", "")
    if "specify" in text:
        fail(f"the timing section of {cell} was not recognized")
    # zero-delay flops behind a clock tree race their neighbours, so each flop output gets a delay
    if re.search(r"\baltos_(?:dff|latch)", text):
        text, count = re.subn(r"\bbuf \((Q|QN), ", rf"buf #{CLOCK_TO_OUTPUT} (\1, ", text)
        if count == 0:
            fail(f"no output buffer found in the model of {cell}")
    return text


def read_chains(report):
    if not os.path.exists(report):
        fail(f"no chain report {report}")
    chains = []
    current = None
    with open(report) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) \((\w+)\), scan_in\[(\d+)\] to scan_out\[(\d+)\]", line)
            if header:
                current = {"index": int(header.group(1)), "clock": header.group(2), "flops": []}
                chains.append(current)
            elif current is not None and line.startswith("  ") and line.strip():
                current["flops"].append(line.strip())
    if not chains:
        fail(f"no chain found in {report}")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"chain {chain['index']} is listed in place {position}")
        if chain["clock"] not in ("clk", "hclk"):
            fail(f"chain {position} is on an unknown clock {chain['clock']}")
        if not chain["flops"]:
            fail(f"chain {position} is empty")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules, primitives, license = read_kit(args.kit)
    cells, scan_flops = read_netlist(args.netlist)
    chains = read_chains(args.chains)

    # the report must belong to this netlist: every scan flop on exactly one chain
    listed = [flop.replace("\\", "") for chain in chains for flop in chain["flops"]]
    unknown = sorted(set(listed) - scan_flops)
    if unknown:
        fail(f"{len(unknown)} flops of the chain report are no scan flops of the netlist, such as {unknown[0]}")
    if len(listed) != len(set(listed)) or len(listed) != len(scan_flops):
        fail(f"the report lists {len(listed)} flop entries for {len(scan_flops)} scan flops in the netlist")
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write("// generated by scripts/scan_shift/make_bench.py from the kit's RVT models\n")
        handle.write(license + "\n`timescale 1ns/1ps\n\n")
        for primitive in primitives.values():
            handle.write(primitive + "\n\n")
        for cell in sorted(cells - OWN_MODELS):
            handle.write(model_for(cell, modules) + "\n\n")

    with open(os.path.join(args.out, "chains.vh"), "w") as handle:
        handle.write(f"// generated by scripts/scan_shift/make_bench.py from {args.chains}\n")
        handle.write(f"localparam CHAINS = {len(chains)};\n")
        handle.write(f"localparam LONGEST = {max(len(chain['flops']) for chain in chains)};\n\n")
        handle.write("function integer chain_length(input integer chain);\n  case (chain)\n")
        for chain in chains:
            handle.write(f"    {chain['index']}: chain_length = {len(chain['flops'])};\n")
        handle.write("    default: chain_length = 0;\n  endcase\nendfunction\n\n")
        handle.write("function chain_on_hclk(input integer chain);\n  case (chain)\n")
        for chain in chains:
            handle.write(f"    {chain['index']}: chain_on_hclk = {int(chain['clock'] == 'hclk')};\n")
        handle.write("    default: chain_on_hclk = 0;\n  endcase\nendfunction\n")

    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    print(f"make_bench: {len(cells)} cell types, {len(chains)} chains of {lengths} flops")


if __name__ == "__main__":
    main()
