#!/usr/bin/env python3
import argparse
import csv
import os
import sys


def read_table(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return {(row["pin"], row["check"]): row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="largest slack difference in ps")
    parser.add_argument("--groups", default="ul_in=64,ahb_hrdata=32,scan_out=9",
                        help="port of the instance pins compared and the number expected of each")
    parser.add_argument("--shown", type=int, default=5, help="failures printed for each corner and check")
    args = parser.parse_args()

    groups = {}
    for item in args.groups.split(","):
        name, _, count = item.partition("=")
        groups[name] = int(count)

    def group_of(pin):
        return pin.rpartition("/")[2].partition("[")[0]

    failures = 0
    print(f"{'corner':6} {'check':6} {'group':10} {'paths':>5} {'model_ps':>9} {'flat_ps':>9} {'worst_diff_ps':>13}  pin")
    for corner in args.corners:
        model = read_table(os.path.join(args.dir, f"{corner}_model.tsv"))
        flat = read_table(os.path.join(args.dir, f"{corner}_flat.tsv"))
        if model is None or flat is None:
            print(f"FAIL compare_instances: {corner} has no model or flat table")
            failures += 1
            continue

        for check in ("setup", "hold"):
            all_keys = set(key for key in set(model) | set(flat) if key[1] == check)
            strays = sorted(key[0] for key in all_keys if group_of(key[0]) not in groups)
            if strays:
                print(f"FAIL compare_instances: {corner} {check} has paths through pins of no group: {strays[:5]}")
                failures += 1
            for group, expected in groups.items():
                keys = sorted(key for key in all_keys if group_of(key[0]) == group)
                if len(keys) != expected:
                    print(f"FAIL compare_instances: {corner} {check} {group} has {len(keys)} boundary paths, "
                          f"not {expected}")
                    failures += 1
                worst = None
                over = []
                for key in keys:
                    if key not in model or key not in flat:
                        side = "model" if key not in model else "flat"
                        print(f"FAIL compare_instances: {corner} {check} through {key[0]} has no {side} path")
                        failures += 1
                        continue
                    model_slack = float(model[key]["slack_ps"])
                    flat_slack = float(flat[key]["slack_ps"])
                    difference = model_slack - flat_slack
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, model_slack, flat_slack, key[0])
                    if abs(difference) > args.limit:
                        over.append((abs(difference), f"FAIL compare_instances: {corner} {check} through {key[0]}: "
                                     f"model {model_slack:.1f} ps, flat {flat_slack:.1f} ps ({flat[key]['endpoint']})"))
                if worst is not None:
                    difference, model_slack, flat_slack, pin = worst
                    print(f"{corner:6} {check:6} {group:10} {len(keys):5d} {model_slack:9.1f} {flat_slack:9.1f} "
                          f"{difference:13.1f}  {pin}")
                failures += len(over)
                for _, line in sorted(over, reverse=True)[:args.shown]:
                    print(line)
                if len(over) > args.shown:
                    print(f"  and {len(over) - args.shown} more {corner} {check} {group} paths over {args.limit:g} ps")

    if failures:
        print(f"compare_instances: {failures} failure(s), limit {args.limit:g} ps")
        sys.exit(1)
    print(f"PASS compare_instances: every boundary path within {args.limit:g} ps at {' '.join(args.corners)}")


if __name__ == "__main__":
    main()
