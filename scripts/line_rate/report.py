#!/usr/bin/env python3
# =============================================================================
# report.py                 per-frame summary of the line rate runs
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.92
LINE = re.compile(r"^RATE line (\d+) cycles (\d+) rate ([0-9.]+) fills (\d+)")


def frame_result(log, rc, first, last):
    """Worst line, its rate, the count under the limit and the problems of
    one frame's run."""
    problems = []
    if not log.exists():
        return None, None, 0, ["no log"]
    text = log.read_text(errors="replace").splitlines()
    code = rc.read_text().strip() if rc.exists() else ""
    if code == "124":
        problems.append("timed out")
    elif code != "0":
        problems.append("exit status %s" % (code or "missing"))
    if not any(line.startswith("BENCH PASS") for line in text):
        errors = [line for line in text if line.startswith(("ERROR", "BENCH FAIL", "%Error"))]
        problems.append("no BENCH PASS" + (" (%s)" % errors[0] if errors else ""))

    rates = {}
    for line in text:
        match = LINE.match(line)
        if match:
            rates[int(match.group(1))] = int(match.group(2))
    missing = [number for number in range(first, last + 1) if number not in rates]
    if missing:
        problems.append("%d lines without a rate, first %d" % (len(missing), missing[0]))
    if not rates:
        return None, None, 0, problems

    figures = {number: 1920.0 / cycles for number, cycles in rates.items() if first <= number <= last}
    worst = min(figures, key=lambda number: figures[number])
    under = sum(rate < LIMIT for rate in figures.values())
    if under:
        problems.append("%d lines under %.2f" % (under, LIMIT))
    return worst, figures[worst], under, problems


def main():
    parser = argparse.ArgumentParser(description="Summarize the line rate runs.")
    parser.add_argument("frames", help="frame list: name, first line, last line, plusargs")
    parser.add_argument("logs", help="folder of NAME.log and NAME.rc")
    parser.add_argument("--rtl", default="", help="RTL commit named in the report")
    options = parser.parse_args()

    rows = []
    failed = 0
    for entry in Path(options.frames).read_text().splitlines():
        if not entry.strip():
            continue
        name, first, last = entry.split()[:3]
        first, last = int(first), int(last)
        logs = Path(options.logs)
        worst, rate, under, problems = frame_result(logs / (name + ".log"), logs / (name + ".rc"), first, last)
        failed += bool(problems)
        rows.append((name, "%d-%d" % (first, last), "-" if worst is None else str(worst),
                     "-" if rate is None else "%.4f" % rate, str(under),
                     "; ".join(problems) or "pass"))

    header = ("frame", "lines", "worst", "rate", "under", "verdict")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["Line rate, 1920 over the cycles from a line's first coordinate accepted to the next line's"]
    if options.rtl:
        lines.append("RTL %s" % options.rtl)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("LINE RATE %s: %d of %d frames failed" % ("FAIL" if failed else "PASS", failed, len(rows)))
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
