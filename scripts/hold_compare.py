#!/usr/bin/env python3
# Hold slack on the global routes against the routed figure

import argparse
import csv
import statistics
import sys


def read_slacks(path):
    with open(path) as handle:
        slacks = {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(handle)}
    if not slacks:
        sys.exit(f"hold_compare: FAIL: no endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("global_route", help="hold_endpoints.tcl table on the global routes")
    parser.add_argument("routed", help="hold_endpoints.tcl table on the extracted wires")
    parser.add_argument("--bound", type=float, default=50.0, help="both tables hold every endpoint under this (ps)")
    args = parser.parse_args()

    early = read_slacks(args.global_route)
    late = read_slacks(args.routed)
    both = sorted(set(early) & set(late))
    if not both:
        sys.exit("hold_compare: FAIL: no endpoint in both tables")

    # Change from the global routes to the routed wires, on endpoints that both tables hold
    changes = sorted(late[name] - early[name] for name in both)
    print(f"hold_compare: {len(both)} endpoints in both tables, {len(early)} and {len(late)} in each")
    print(f"change routed - global route (ps): mean {statistics.mean(changes):+.2f}, "
          f"5th percentile {changes[len(changes) // 20]:+.2f}, worst {changes[0]:+.2f}")
    misses = [name for name in late if late[name] < 0]
    print(f"routed misses: {len(misses)}; worst routed {min(late.values()):+.2f} ps, "
          f"worst on the global routes {min(early.values()):+.2f} ps")
    for name in sorted(misses, key=lambda name: late[name])[:10]:
        before = f"{early[name]:+.2f}" if name in early else f"over {args.bound:.0f}"
        print(f"  {name}: {before} -> {late[name]:+.2f} ps")


if __name__ == "__main__":
    main()
