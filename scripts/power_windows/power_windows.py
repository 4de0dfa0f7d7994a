#!/usr/bin/env python3
# =============================================================================
# power_windows.py          power of each workload line's window
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

WINDOW_NOTE = re.compile(r"^NOTE window (\d+): (\d+) to (\d+) ns, fill responses (\d+) to way 0 and (\d+) to way 1")
FROM_LINE = re.compile(r'^(from_ns\s*=\s*)"[^"]*"', re.M)
TO_LINE = re.compile(r'^(to_ns\s*=\s*)"[^"]*"', re.M)


def fail(message):
    print(f"POWER WINDOWS FAIL: {message}")
    sys.exit(1)


def signoff(config, only, out):
    command = ["signoff", "run", str(config), "--only", only, "--out", str(out)]
    with open(f"{out}.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    report = Path(out) / "report.json"
    if not report.exists():
        return None
    return json.loads(report.read_text())


def configured_window(config_text):
    names = []
    for pattern in (FROM_LINE, TO_LINE):
        found = pattern.search(config_text)
        if not found:
            fail("the configuration's [power] table names no from_ns or to_ns figure")
        names.append(found.group(0).split('"')[1])
    return names


# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------

def measure(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    config_text = Path(args.config).read_text()

    # Windows and their fills from the workload run of the bench
    bench = signoff(args.config, "lock,design,bench", out / "bench")
    if bench is None or bench.get("verdict", "").startswith("SIGNOFF FAIL"):
        fail(f"the bench run did not pass ({out / 'bench.log'})")
    logs = list((out / "bench" / "bench").glob("run.test=workload*.log"))
    if len(logs) != 1:
        fail(f"expected one workload run log in {out / 'bench' / 'bench'}, found {len(logs)}")
    windows = {}
    for line in logs[0].read_text().splitlines():
        found = WINDOW_NOTE.match(line)
        if found:
            number, start, end, way0, way1 = map(int, found.groups())
            windows[number] = {"from": start, "to": end, "way0": way0, "way1": way1}
    if not windows:
        fail(f"no window line in {logs[0]}")

    # One power run for each window, at the configuration's corner and sources
    def run(number):
        text = FROM_LINE.sub(rf'\1"window_{number}_from_ns"', config_text)
        text = TO_LINE.sub(rf'\1"window_{number}_to_ns"', text)
        window_config = out / f"granby_dve_window_{number}.toml"
        window_config.write_text(text)
        report = signoff(window_config, "power", out / f"window_{number}")
        if report is None or "power_mw" not in report.get("figures", {}):
            return number, None
        return number, report["figures"]["power_mw"]

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, power in pool.map(run, sorted(windows)):
            windows[number]["power"] = power

    with open(out / "windows.tsv", "w") as table:
        table.write("window\tfrom_ns\tto_ns\tfills_way0\tfills_way1\tpower_mw\n")
        for number in sorted(windows):
            w = windows[number]
            power = "" if w["power"] is None else f"{w['power']:.3f}"
            table.write(f"{number}\t{w['from']}\t{w['to']}\t{w['way0']}\t{w['way1']}\t{power}\n")
    missing = [number for number in windows if windows[number]["power"] is None]
    if missing:
        fail(f"no power_mw from the power runs of windows {missing} (logs in {out})")


# -----------------------------------------------------------------------------
# Judge
# -----------------------------------------------------------------------------

def judge(args):
    table = Path(args.table)
    if not table.exists():
        fail(f"{table} is missing")
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:] if line.strip()]
    if not rows:
        fail(f"{table} holds no window")
    windows = {}
    for row in rows:
        if len(row) != 6 or not row[5]:
            fail(f"unreadable row in {table}: {row}")
        windows[int(row[0])] = {"from": int(row[1]), "to": int(row[2]), "way0": int(row[3]),
                                "way1": int(row[4]), "power": float(row[5])}

    print(f"{'window':>7} {'from ns':>9} {'to ns':>9} {'way 0':>6} {'way 1':>6} {'power mW':>9}  every data macro filled")
    for number in sorted(windows):
        w = windows[number]
        filled = w["way0"] > 0 and w["way1"] > 0
        print(f"{number:>7} {w['from']:>9} {w['to']:>9} {w['way0']:>6} {w['way1']:>6} {w['power']:>9.2f}  "
              f"{'yes' if filled else 'no'}")
    filled = [number for number in windows if windows[number]["way0"] > 0 and windows[number]["way1"] > 0]
    if not filled:
        fail("no window fills every data macro")
    peak = max(filled, key=lambda number: windows[number]["power"])
    print(f"peak window: line {peak}, {windows[peak]['power']:.2f} mW")

    # The configuration must name the peak window
    start_name, end_name = configured_window(Path(args.config).read_text())
    bench = json.loads(Path(args.bench_report).read_text()).get("figures", {})
    named = [bench.get(f"bench_{name}") for name in (start_name, end_name)]
    if None in named:
        fail(f"the bench gives no figure {start_name} or {end_name}")
    if [int(value) for value in named] != [windows[peak]["from"], windows[peak]["to"]]:
        fail(f"the configuration's window ({start_name} {int(named[0])} to {end_name} {int(named[1])} ns) "
             f"is not the peak window of line {peak} ({windows[peak]['from']} to {windows[peak]['to']} ns)")
    print(f"POWER WINDOWS PASS: the configuration's window is that of line {peak}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure")
    run.add_argument("--config", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--jobs", type=int, default=2)
    check = commands.add_parser("judge")
    check.add_argument("--config", required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--bench-report", required=True)
    args = parser.parse_args()
    measure(args) if args.command == "measure" else judge(args)


if __name__ == "__main__":
    main()
