#!/usr/bin/env python3
# Generates the bad input of compare-instances-bad: a copy of a Liberty view in which the clock-to-output
# delays of one pin (cell_rise and cell_fall of its timing groups) are scaled by a factor.
import argparse
import re
import sys


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit("scale_arc: unbalanced braces")


def scale_values(match, factor):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * factor:.5f}",
                     match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    found = re.search(r'pin\(\s*"?' + re.escape(args.pin) + r'"?\s*\)', text)
    if not found:
        sys.exit(f"scale_arc: no pin {args.pin} in {args.lib}")
    end = block_end(text, found.end())
    body = text[found.end():end]
    scaled, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\()([^)]*)(\))",
                            lambda match: scale_values(match, args.factor), body)
    if count == 0:
        sys.exit(f"scale_arc: {args.pin} has no delay table")
    open(args.out, "w").write(text[:found.end()] + scaled + text[end:])
    print(f"scale_arc: {count} delay tables of {args.pin} scaled by {args.factor}")


if __name__ == "__main__":
    main()
