#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# line_rate.py  Model of the line rate frames, beside the RTL's figures
# ---------------------------------------------------------------------------

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import csv
import dataclasses
import re
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from attempts import ATTEMPTS
from cache import PORT_CONFLICTS, STALL_CAUSES, simulate
from run import REPOSITORY, TARGET, table
from setindex import by_name
from workload import config_mapping, first_decision, pixel_levels, pixel_quads

import dve_model as model

sys.path.insert(0, str(REPOSITORY / "scripts" / "line_rate"))

from frames import FRAMES, globe

WIDTH = 1920
RTL_LINE = re.compile(r"^RATE line (\d+) cycles (\d+) rate ([0-9.]+) fills (\d+)")
RTL_TOLERANCE = 0.03


# ---------------------------------------------------------------------------
# Bit-exact source coordinates of a whole line, as dve_model.geometry
# ---------------------------------------------------------------------------

def wrap(value, bits):
    value = value & ((1 << bits) - 1)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def cordic(x, y, z, count):
    for i in range(count):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + model.ATAN_TABLE[i], z - model.ATAN_TABLE[i]))
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = z & 0xFFFF
    return x, y, z


def line_coordinates(config, line, count):
    x = np.arange(WIDTH, dtype=np.int64)
    dx = wrap(x - config.cx, 13)
    dy = wrap(np.full(WIDTH, line - config.cy, dtype=np.int64), 13)
    px = saturate((dx * config.inv_radius) >> 6, 16)
    py = saturate((dy * config.inv_radius) >> 6, 16)
    s = px * px + py * py
    inside = (s < (1 << 28)) & bool(config.enable)
    disc = np.where(inside, np.minimum(((1 << 28) - s) >> 4, model.DISC_MAX), 0)

    # Integer root, corrected after the floating-point estimate
    root = np.floor(np.sqrt(disc.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > disc, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= disc, root + 1, root)
    pz14 = root << 2

    rows = [saturate((m0 * px + m1 * py + m2 * pz14) >> 14, 18) for m0, m1, m2 in config.matrix()]
    X, Y, Z = rows
    x0 = wrap(X << 1, 20)
    y0 = wrap(Y << 1, 20)
    fold = x0 < 0
    z0 = np.where(fold, 0x8000, 0)
    x0, y0 = np.where(fold, wrap(-x0, 20), x0), np.where(fold, wrap(-y0, 20), y0)
    m, _, lon = cordic(x0, y0, z0, count)
    _, _, lat = cordic(m, wrap(Z << 1, 20), np.zeros(WIDTH, dtype=np.int64), count)
    lat = wrap(lat, 16)

    width = config.width
    height = config.height
    ua = (lon * config.u_scale) >> 16
    ub = (ua + config.u_offset) & 0x1FFFF
    ub = np.where(ub >= 16 * width, ub - 16 * width, ub)
    la = np.clip(lat + 0x4000, 0, 0x8000)
    va = (la * config.v_scale) >> 15
    vb = np.minimum(va + config.v_offset, 16 * (height - 1))
    return inside, ub, vb


def frame_lines(writes, first, last, reduction, set_function_name):
    config = model.decode_registers(dict(writes))
    count = model.iterations()
    mapping = config_mapping(config)
    set_function = by_name(set_function_name)
    lines = []
    start = 0
    for line in range(first, last + 1):
        inside, ub, vb = line_coordinates(config, line, count)
        pixels, reads = pixel_quads(inside, ub, vb, mapping, set_function, reduction, "bank", start_level=start)
        lines.append((line, pixels, reads))
        if reduction.carry_start:
            decision = first_decision(inside, reduction)
            if decision is not None:
                start = int(pixel_levels(inside, ub, vb, config.width, reduction, start)[decision])
    return lines


# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

def frame_job(arguments):
    name, first, last, writes, attempt_name, seed, order, conflict = arguments
    attempt = ATTEMPTS[attempt_name]
    lines = frame_lines(writes, first, last, attempt.reduction, attempt.set_function)
    pipeline = dataclasses.replace(attempt.pipeline, fill_order=order)
    if conflict:
        pipeline = dataclasses.replace(pipeline, port_conflict=conflict)
    results = simulate(lines, pipeline, seed=seed)

    # Each line ends at the next line's first accept, the last at its own end
    rows = []
    for index, result in enumerate(results):
        if index + 1 < len(results):
            cycles = results[index + 1].start - result.start
        else:
            cycles = result.cycles
        rows.append(dict(line=result.line, cycles=cycles, rate=WIDTH / cycles, fills=result.fills,
                         replays=result.replays, tag_writes=result.tag_writes, overflows=result.overflows,
                         **{cause: result.stalls[cause] for cause in STALL_CAUSES}))
    return name, attempt_name, rows


def spin_job(arguments):
    spin, attempt_name, seed, order, conflict = arguments
    _, _, rows = frame_job(("globe_%d" % spin, 0, 1079, globe(float(spin)), attempt_name, seed, order, conflict))
    worst = min(rows, key=lambda row: row["rate"])
    return [spin, "%.4f" % worst["rate"], worst["line"], sum(row["rate"] < TARGET for row in rows),
            worst["no_free_way"], worst["tag_write_queue"]]


def rtl_rates(log):
    rates = {}
    if log.exists():
        for text in log.read_text(errors="replace").splitlines():
            match = RTL_LINE.match(text)
            if match:
                rates[int(match.group(1))] = 1920.0 / int(match.group(2))
    return rates


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Model the frames of the line rate runs.")
    parser.add_argument("--attempt", default="levels", choices=list(ATTEMPTS))
    parser.add_argument("--frames", nargs="*", help="frame names (default: every frame)")
    parser.add_argument("--rtl-logs", default=str(REPOSITORY / "build" / "line_rate" / "logs"),
                        help="folder of the RTL runs' logs, NAME.ORDER.log")
    parser.add_argument("--output", default=str(REPOSITORY / "build" / "line_rate" / "model"))
    parser.add_argument("--workers", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--order", default="due", choices=("due", "oldest"),
                        help="fill responses earliest due first or oldest request first")
    parser.add_argument("--port-conflict", choices=PORT_CONFLICTS,
                        help="port A read against port B write (default: that of the attempt)")
    parser.add_argument("--iterations", type=int,
                        help="CORDIC iterations (default: CORDIC_ITERATIONS of the RTL package)")
    parser.add_argument("--spin-step", type=int, default=0,
                        help="run the radius 540 sphere at every multiple of this many degrees of spin instead")
    options = parser.parse_args()
    if options.iterations:
        model.set_iterations(options.iterations)
    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    started = time.time()
    run_name = options.attempt
    conflict = options.port_conflict
    if conflict:
        run_name += "_" + conflict
    if options.order != "due" or options.seed != 1 or options.iterations:
        run_name += "_%s_seed%d_i%d" % (options.order, options.seed, model.iterations())

    if options.spin_step:
        jobs = [(spin, options.attempt, options.seed, options.order, conflict)
                for spin in range(0, 360, options.spin_step)]
        with Pool(options.workers) as pool:
            rows = list(pool.imap(spin_job, jobs))
        text = ("Radius 540 over 1920 x 1080 against spin, attempt %s, seed %d\n" % (options.attempt, options.seed)
                + table(["spin", "worst", "line", "under", "no_free_way", "tag_write_queue"], rows)
                + "\n\nElapsed %.0f s\n" % (time.time() - started))
        (output / ("%s_spins.txt" % run_name)).write_text(text)
        print(text)
        return

    jobs = [(name, first, last, writes, options.attempt, options.seed, options.order, conflict)
            for name, first, last, writes in FRAMES if not options.frames or name in options.frames]
    summary = []
    detail = []
    with Pool(options.workers) as pool, open(output / ("%s.csv" % run_name), "w", newline="") as handle:
        writer = csv.writer(handle)
        columns = ["line", "cycles", "rate", "fills", "replays", "tag_writes", "overflows"] + list(STALL_CAUSES)
        writer.writerow(["frame", "attempt"] + columns + ["rtl_rate"])
        for name, attempt_name, rows in pool.imap(frame_job, jobs):
            rtl = rtl_rates(Path(options.rtl_logs) / ("%s.%s.log" % (name, options.order)))
            for row in rows:
                writer.writerow([name, attempt_name] + [("%.4f" % row[key]) if key == "rate" else row[key]
                                                        for key in columns]
                                + ["%.4f" % rtl[row["line"]] if row["line"] in rtl else ""])
            worst = min(rows, key=lambda row: row["rate"])
            under = sum(row["rate"] < TARGET for row in rows)
            rtl_worst = min(rtl, key=rtl.get) if rtl else None

            # RTL less model, over the frame and over the lines that either puts under the target
            pairs = [(rtl[row["line"]], row["rate"]) for row in rows if row["line"] in rtl]
            low = [pair for pair in pairs if min(pair) < TARGET]
            apart = sum(abs(a - b) > RTL_TOLERANCE for a, b in pairs)
            summary.append([name, "%.4f" % worst["rate"], worst["line"], under,
                            "%.4f" % rtl[worst["line"]] if worst["line"] in rtl else "-",
                            "-" if rtl_worst is None else "%.4f (%d)" % (rtl[rtl_worst], rtl_worst),
                            sum(rate < TARGET for rate in rtl.values()) if rtl else "-",
                            "%+.4f" % np.mean([a - b for a, b in pairs]) if pairs else "-",
                            "%+.4f" % np.mean([a - b for a, b in low]) if low else "-",
                            apart if pairs else "-"]
                           + [worst[cause] for cause in STALL_CAUSES])

            # Stall classes of the RTL's worst lines in the model
            for line in sorted(rtl, key=rtl.get)[:3]:
                row = next((row for row in rows if row["line"] == line), None)
                if row is not None:
                    detail.append([name, line, "%.4f" % rtl[line], "%.4f" % row["rate"], row["fills"],
                                   row["replays"]] + [row[cause] for cause in STALL_CAUSES])
            print("%s done, %.0f s" % (name, time.time() - started), flush=True)

    order = "earliest due first" if options.order == "due" else "oldest request first"
    pipeline = ATTEMPTS[options.attempt].pipeline
    report = ["Model attempt %s, fill latency seed %d, %s, %d CORDIC iterations, port conflict %s"
              % (options.attempt, options.seed, order, model.iterations(), conflict or pipeline.port_conflict),
              table(["frame", "worst", "line", "under", "rtl there", "rtl worst (line)", "rtl under", "rtl-model",
                     "under only", "apart %.2f" % RTL_TOLERANCE] + list(STALL_CAUSES),
                    summary),
              "",
              "The RTL's three worst lines of each frame in the model",
              table(["frame", "line", "rtl", "model", "fills", "replays"] + list(STALL_CAUSES), detail),
              "",
              "Elapsed %.0f s" % (time.time() - started)]
    text = "\n".join(report) + "\n"
    (output / ("%s.txt" % run_name)).write_text(text)
    print(text)


if __name__ == "__main__":
    main()
