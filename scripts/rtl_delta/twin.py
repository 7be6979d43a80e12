#!/usr/bin/env python3
"""Write the ungated twin of the RTL: the design's files with the SRAM wrapper's clock gate replaced by a wire.

The twin is the release 1.0 function: every SRAM macro sees every clock edge. The wrapper keeps its test_enable
port, which then drives nothing. Prints the twin's file list, for RTL_FILES.

usage: twin.py OUT_DIR
"""
import json
import os
import re
import sys

WRAPPER = "rtl/sram_256x128.v"
GATE = re.compile(r"clock_gate u_gate \(\s*\.clk\s*\(clk\),\s*\.enable\s*\(ce\),\s*\.test_enable\(test_enable\),"
                  r"\s*\.gclk\s*\(macro_clk\)\s*\);", re.S)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    files = json.load(open("design.json"))["files"]
    if WRAPPER not in files:
        sys.exit(f"twin: {WRAPPER} is not among the design's files")
    text = open(WRAPPER).read()
    twin, count = GATE.subn("assign macro_clk = clk;", text)
    if count != 1:
        sys.exit(f"twin: expected one clock gate of ce and test_enable on macro_clk in {WRAPPER}, found {count}")
    twin_path = os.path.join(out_dir, os.path.basename(WRAPPER))
    with open(twin_path + ".tmp", "w") as handle:
        handle.write(twin)
    os.replace(twin_path + ".tmp", twin_path)
    print(" ".join(twin_path if name == WRAPPER else name for name in files))


if __name__ == "__main__":
    main()
