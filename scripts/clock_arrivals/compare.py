#!/usr/bin/env python3
# =============================================================================
# compare.py                clk arrivals of earlier stages against the route
# =============================================================================

import argparse
import collections
import statistics
import sys


COLUMNS = ["sink", "arrival_ns", "tap", "levels", "leaf_driver", "setup_slack_ns", "launch_slack_ns"]


def slack(text):
    return None if text == "-" else float(text)


def load(path, full=False):
    """Sink -> (arrival, tap), or with full the leaf driver and both slacks too."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != COLUMNS[:2]:
            sys.exit(f"compare: {path} is no arrival table")
        if full and header != COLUMNS:
            sys.exit(f"compare: {path} has no leaf driver and slack columns")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"compare: {path} line {number} has {len(fields)} fields, not {len(header)}")
            sink, arrival, tap = fields[:3]
            rows[sink] = (float(arrival), tap)
            if full:
                rows[sink] += (fields[4].split()[0], slack(fields[5]), slack(fields[6]))
    if not rows:
        sys.exit(f"compare: {path} holds no sink")
    return rows


def window_report(routed, window, floors):
    """Sinks that a skew window from the earliest leaves out, with the setup
    slack that holds them late, and the leaf groups that each floor would
    have to delay, with the slack of the paths that they launch."""
    earliest = min(row[0] for row in routed.values())
    late = sorted((row[0], sink, row) for sink, row in routed.items() if row[0] > earliest + window)
    print()
    print(f"window {window:.3f} ns from the earliest sink ({earliest:.3f} ns): {len(late)} sinks later")
    for arrival, sink, (_, tap, leaf, setup, launch) in reversed(late[-40:]):
        shown = lambda value: "-" if value is None else f"{value:+.3f}"
        print(f"  {arrival:.3f} {sink} {tap} leaf {leaf} setup {shown(setup)} launch {shown(launch)}")
    setups = [row[3] for _, _, row in late if row[3] is not None]
    if setups:
        print(f"  worst setup slack among them {min(setups):+.3f} ns")
    for floor in floors:
        groups = collections.defaultdict(list)
        for sink, row in routed.items():
            if row[0] < floor:
                groups[row[2]].append(row)
        launches = [row[4] for rows in groups.values() for row in rows if row[4] is not None]
        worst = f"{min(launches):+.3f} ns" if launches else "none"
        print(f"floor {floor:.3f} ns: {sum(len(rows) for rows in groups.values())} sinks on {len(groups)} leaf nets "
              f"earlier, worst launch slack {worst}")


parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True)
parser.add_argument("--window", type=float, help="skew window (ns) for the late and early sink report")
parser.add_argument("--floors", type=float, nargs="*", default=[], help="early floors (ns) for that report")
parser.add_argument("stages", nargs="*", help="name=table of an earlier stage")
args = parser.parse_args()
if not args.stages and args.window is None:
    sys.exit("compare: give an earlier stage's table, --window, or both")

routed = load(args.routed, full=args.window is not None)
stages = []
for item in args.stages:
    name, _, path = item.partition("=")
    table = load(path)
    missing = [sink for sink in routed if sink not in table]
    if missing:
        sys.exit(f"compare: {len(missing)} routed sinks missing from {path}, first {missing[0]}")
    stages.append((name, table))

# Spread and shift
values = [row[0] for row in routed.values()]
print(f"routed: {len(values)} sinks, {min(values):.3f} to {max(values):.3f} ns, spread {max(values) - min(values):.3f} ns")
for name, table in stages:
    estimate = [table[sink][0] for sink in routed]
    shift = [routed[sink][0] - table[sink][0] for sink in routed]
    print(f"{name}: {min(estimate):.3f} to {max(estimate):.3f} ns, spread {max(estimate) - min(estimate):.3f} ns; "
          f"routed minus {name}: mean {statistics.mean(shift):+.3f}, sd {statistics.pstdev(shift):.3f}, "
          f"{min(shift):+.3f} to {max(shift):+.3f} ns")

# By tap
by_tap = collections.defaultdict(list)
for sink, row in routed.items():
    by_tap[row[1]].append(sink)
print()
print(f"{'tap':<20} {'sinks':>6} {'routed mean':>12} {'routed range':>16}" + "".join(f" {name + ' mean':>12} {'shift':>7}" for name, _ in stages))
for tap, sinks in sorted(by_tap.items(), key=lambda item: statistics.mean(routed[s][0] for s in item[1])):
    arrivals = [routed[s][0] for s in sinks]
    line = f"{tap:<20} {len(sinks):>6} {statistics.mean(arrivals):>12.3f} {min(arrivals):>7.3f} to {max(arrivals):.3f}"
    for _, table in stages:
        mean = statistics.mean(table[s][0] for s in sinks)
        line += f" {mean:>12.3f} {statistics.mean(arrivals) - mean:>+7.3f}"
    print(line)

if args.window is not None:
    window_report(routed, args.window, args.floors)
