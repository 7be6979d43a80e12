#!/usr/bin/env python3
"""Bad inputs for scripts/check_lef.py: writes one mutated copy of a LEF abstract for each case below into OUT_DIR,
and prints each case's name with the miss that the check must report for it."""
import re
import sys

CASES = {
    # an east bus pin one M4 track (48 nm) above its west pin
    "bus_offset": ("ul_out[5] at M4",
                   lambda text: shift_pin(text, "ul_out[5]", 0.0, 0.048)),
    # a pin pulled 0.2 um into the block
    "off_edge": ("is not on the south edge",
                 lambda text: shift_pin(text, "ahb_hsel", 0.0, 0.2)),
    # a port left out of the abstract
    "missing_pin": ("port scan_out[3] has no pin",
                    lambda text: re.sub(r"  PIN scan_out\[3\]\n.*?  END scan_out\[3\]\n", "", text, count=1, flags=re.S)),
    # a pin with the wrong direction
    "direction": ("pin ahb_hresp is INPUT",
                  lambda text: re.sub(r"(  PIN ahb_hresp\n    DIRECTION )OUTPUT", r"\1INPUT", text, count=1)),
    # the obstructions of one used layer dropped
    "no_m6_obstruction": ("no obstruction on M6",
                          lambda text: drop_obstruction(text, "M6")),
    # the supply straps on M6 instead of M7
    "strap_layer": ("VDD has no M7 strap",
                    lambda text: re.sub(r"(  PIN VDD\n(?:.*\n)*?      LAYER )M7", r"\1M6", text, count=1)),
}


def shift_pin(text, name, dx, dy):
    pattern = re.compile(r"(  PIN " + re.escape(name) + r"\n(?:.*\n)*?        RECT )([-\d. ]+)( ;)")

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)} {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f}{match.group(3)}"

    result, count = pattern.subn(move, text, count=1)
    if count != 1:
        sys.exit(f"mutate: no pin {name}")
    return result


def drop_obstruction(text, layer):
    head, separator, tail = text.partition("  OBS\n")
    if not separator:
        sys.exit("mutate: no OBS section")
    result, count = re.subn(r"[ \t]*LAYER " + layer + r" ;\n([ \t]*RECT [^\n]*\n)+", "", tail, count=1)
    if count != 1:
        sys.exit(f"mutate: no obstruction on {layer}")
    return head + separator + result


def main():
    source, out_dir = sys.argv[1:3]
    text = open(source).read()
    for name, (miss, mutate) in CASES.items():
        mutated = mutate(text)
        if mutated == text:
            sys.exit(f"mutate: case {name} changed nothing")
        with open(f"{out_dir}/{name}.lef", "w") as handle:
            handle.write(mutated)
        print(f"{name}\t{miss}")


if __name__ == "__main__":
    main()
