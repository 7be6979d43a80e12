#!/usr/bin/env python3
"""Bad inputs of the rtl_delta check, written from the design's synthesized netlist.

- enable.v: the clock gate of u_spec0's SRAM takes u_spec1's chip enable on its ENA pin.
- logic.v: the first flip-flop of the netlist takes the D net of the second one.
The check must fail on each.

usage: make_bad.py DESIGN_NETLIST OUT_DIR
"""
import os
import re
import sys


def block(text, instance):
    """Start and end of an instance statement, by its (escaped) name."""
    match = re.search(r"\n\s+\S+ \\?" + re.escape(instance) + r" ?\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"make_bad: no instance {instance}")
    return match.start(), match.end()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    text = open(source).read()

    start, end = block(text, "u_spec1.u_gate.u_icg")
    other_enable = re.search(r"\.ENA\((.*?)\)", text[start:end]).group(1)
    start, end = block(text, "u_spec0.u_gate.u_icg")
    gate = text[start:end]
    own_enable = re.search(r"\.ENA\((.*?)\)", gate).group(1)
    bad = text[:start] + gate.replace(f".ENA({own_enable})", f".ENA({other_enable})") + text[end:]
    if bad == text:
        sys.exit("make_bad: the enable was not changed")
    open(os.path.join(out_dir, "enable.v"), "w").write(bad)
    print(f"make_bad enable.v: u_spec0.u_gate.u_icg ENA {own_enable.strip()} -> {other_enable.strip()}")

    flops = list(re.finditer(r"\n\s+DFF\S+ (\\\S+ |\S+) \((.*?)\);", text, re.S))
    if len(flops) < 2:
        sys.exit("make_bad: fewer than two flip-flops")
    first, second = flops[0], flops[1]
    first_d = re.search(r"\.D\((.*?)\)", first.group(2)).group(1)
    second_d = re.search(r"\.D\((.*?)\)", second.group(2)).group(1)
    if first_d == second_d:
        sys.exit("make_bad: the first two flip-flops share their D net")
    changed = first.group(0).replace(f".D({first_d})", f".D({second_d})")
    bad = text[:first.start()] + changed + text[first.end():]
    open(os.path.join(out_dir, "logic.v"), "w").write(bad)
    print(f"make_bad logic.v: {first.group(1).strip()} D {first_d.strip()} -> {second_d.strip()}")


if __name__ == "__main__":
    main()
