#!/usr/bin/env python3
# Clock tree slew, estimated against routed

import argparse
import csv
import sys


def read_rows(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = {row["net"]: row for row in csv.DictReader(lines)}
    if not rows:
        sys.exit(f"clock_wires_compare: FAIL: no tree net in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="clock_wires.tcl table on estimated wires")
    parser.add_argument("routed", help="clock_wires.tcl table on extracted wires")
    parser.add_argument("--limit", type=float, default=60.0, help="clock-path slew limit (ps)")
    args = parser.parse_args()

    estimate = read_rows(args.estimate)
    routed = read_rows(args.routed)
    missing = sorted(set(routed) - set(estimate))
    if missing:
        print(f"clock_wires_compare: {len(missing)} routed tree nets not in the estimate, first {missing[0]}")

    # Compare the worst input slew of each net that both tables hold
    kinds = {}
    for name, row in routed.items():
        if name not in estimate:
            continue
        estimated = float(estimate[name]["worst_slew_ps"])
        extracted = float(row["worst_slew_ps"])
        if estimated <= 0.0:
            continue
        kinds.setdefault(row["kind"], []).append((extracted / estimated, estimated, extracted, name))
    if not kinds:
        sys.exit("clock_wires_compare: FAIL: no net in both tables")

    print(f"{'Kind':8} {'Nets':>6} {'Mean':>7} {'Max':>7} {'Est. worst':>11} {'Routed worst':>13} {'Over':>5}")
    worst_ratio = None
    for kind in ("root", "level", "gate", "leaf"):
        items = kinds.get(kind, [])
        if not items:
            continue
        ratios = [item[0] for item in items]
        over = sum(1 for item in items if item[2] > args.limit)
        print(f"{kind:8} {len(items):6d} {sum(ratios) / len(ratios):7.3f} {max(ratios):7.3f} "
              f"{max(item[1] for item in items):11.1f} {max(item[2] for item in items):13.1f} {over:5d}")
        top = max(items)
        if worst_ratio is None or top > worst_ratio:
            worst_ratio = top
    ratio, estimated, extracted, name = worst_ratio
    print(f"Highest ratio {ratio:.3f}: {name}, {estimated:.1f} ps estimated, {extracted:.1f} ps routed")


if __name__ == "__main__":
    main()
