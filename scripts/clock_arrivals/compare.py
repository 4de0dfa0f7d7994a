#!/usr/bin/env python3
# =============================================================================
# compare.py                clk arrivals of earlier stages against the route
# =============================================================================

import argparse
import collections
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["sink", "arrival_ns"]:
            sys.exit(f"compare: {path} is no arrival table")
        for line in handle:
            sink, arrival, tap, _ = line.rstrip("\n").split("\t")
            rows[sink] = (float(arrival), tap)
    if not rows:
        sys.exit(f"compare: {path} holds no sink")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True)
parser.add_argument("stages", nargs="+", help="name=table of an earlier stage")
args = parser.parse_args()

routed = load(args.routed)
stages = []
for item in args.stages:
    name, _, path = item.partition("=")
    table = load(path)
    missing = [sink for sink in routed if sink not in table]
    if missing:
        sys.exit(f"compare: {len(missing)} routed sinks missing from {path}, first {missing[0]}")
    stages.append((name, table))

# Spread and shift
values = [arrival for arrival, _ in routed.values()]
print(f"routed: {len(values)} sinks, {min(values):.3f} to {max(values):.3f} ns, spread {max(values) - min(values):.3f} ns")
for name, table in stages:
    estimate = [table[sink][0] for sink in routed]
    shift = [routed[sink][0] - table[sink][0] for sink in routed]
    print(f"{name}: {min(estimate):.3f} to {max(estimate):.3f} ns, spread {max(estimate) - min(estimate):.3f} ns; "
          f"routed minus {name}: mean {statistics.mean(shift):+.3f}, sd {statistics.pstdev(shift):.3f}, "
          f"{min(shift):+.3f} to {max(shift):+.3f} ns")

# By tap
by_tap = collections.defaultdict(list)
for sink, (arrival, tap) in routed.items():
    by_tap[tap].append(sink)
print()
print(f"{'tap':<20} {'sinks':>6} {'routed mean':>12} {'routed range':>16}" + "".join(f" {name + ' mean':>12} {'shift':>7}" for name, _ in stages))
for tap, sinks in sorted(by_tap.items(), key=lambda item: statistics.mean(routed[s][0] for s in item[1])):
    arrivals = [routed[s][0] for s in sinks]
    line = f"{tap:<20} {len(sinks):>6} {statistics.mean(arrivals):>12.3f} {min(arrivals):>7.3f} to {max(arrivals):.3f}"
    for _, table in stages:
        mean = statistics.mean(table[s][0] for s in sinks)
        line += f" {mean:>12.3f} {statistics.mean(arrivals) - mean:>+7.3f}"
    print(line)
