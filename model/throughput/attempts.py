#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# attempts.py  Throughput attempts against the present cache
# ---------------------------------------------------------------------------

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import csv
import dataclasses
import sys
import time
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cache import STALL_CAUSES, WINDOW_LIMIT
from cache import simulate
from run import ORIENTATIONS, REPOSITORY, RULES, SET_FUNCTION, TARGET, WORKLOAD_CASE, table, workload_effect
from setindex import by_name
from workload import NO_REDUCTION, Reduction, case_frames, frame_stream

import dve_model


# ---------------------------------------------------------------------------
# Attempts
# ---------------------------------------------------------------------------

# Epochs of 64 pixels in flip-flops, marked by every use, so that hits write
# no tag; the vectors tell whether an epoch may be trusted.
PRESENT = dataclasses.replace(RULES["epoch-vectors"], epoch_in_flops=True)

# The same with epochs of 16 pixels in 5 bits
FLOP_EPOCHS = dataclasses.replace(PRESENT, epoch_shift=4, epoch_bits=5)
BURSTS = dataclasses.replace(FLOP_EPOCHS, tag_write_queue=16, merge_tag_writes=True)

# The address stage measures the step of a span between the pixels 2 and
# 10 before it, so that the decision has two cycles.
PIXEL_LEVELS = Reduction("pixel", limit=1.0, levels=3, span=8, mode="blocked", hysteresis=0.8, lead=2)

# Levels alone as built, at the limit of 0.5 texel per pixel
BUILT_LEVELS = dataclasses.replace(PIXEL_LEVELS, limit=0.5)
LATITUDE_BANDS = Reduction("latitude", limit=1.0, levels=3)


@dataclasses.dataclass(frozen=True)
class Attempt:
    pipeline: object
    reduction: Reduction = NO_REDUCTION
    set_function: str = SET_FUNCTION


ATTEMPTS = {
    "present": Attempt(PRESENT),
    "exact": Attempt(RULES["exact"]),
    "a": Attempt(PRESENT, PIXEL_LEVELS),
    "b": Attempt(BURSTS),
    "b-epochs": Attempt(FLOP_EPOCHS),
    "c": Attempt(PRESENT, LATITUDE_BANDS),
    "a+b": Attempt(FLOP_EPOCHS, PIXEL_LEVELS),
    "c+b": Attempt(FLOP_EPOCHS, LATITUDE_BANDS),
    "levels": Attempt(PRESENT, BUILT_LEVELS),
    "levels-refresh": Attempt(RULES["epoch-vectors"], BUILT_LEVELS),
}


# ---------------------------------------------------------------------------
# Line rate mends on top of levels
# ---------------------------------------------------------------------------

def admitting(records, pipeline=PRESENT):
    """The store admits a pixel while it holds fewer than records, which the
    model counts one stage later."""
    return dataclasses.replace(pipeline, store_limit=records + 1)


# Epochs of 32 pixels in flip-flops, as 3-bit epochs with bit 8 restored
# from the vectors would give
EPOCHS_32 = dataclasses.replace(PRESENT, epoch_shift=5, epoch_bits=4)

# Epochs of 32 pixels in 2 bits, restored by two vectors of 128 pixels;
# a way with neither bit set is free only while the window holds 128 pixels
# or fewer, so the store admits while it holds fewer than 125 records.
SHORT_VECTORS = admitting(125, dataclasses.replace(EPOCHS_32, vector_period=128))

# The same 2048 flip-flops with the store admitting up to 192 records: a
# way without a vector bit is free only while the window holds 128 pixels
# or fewer.
SOFT_VECTORS = admitting(192, dataclasses.replace(EPOCHS_32, vector_period=128, stale_window=128))

# Epochs of 32 pixels back in the tag word (bits 15:13, seq bits 7:5) with
# refresh writes, bit 8 restored by the vectors, and the epoch flip-flops
# given up
TAG_EPOCHS_32 = dataclasses.replace(RULES["epoch-vectors"], epoch_shift=5, epoch_bits=4)

MENDS = {
    "levels-admit-160": Attempt(admitting(160), BUILT_LEVELS),
    "levels-exact": Attempt(RULES["exact"], BUILT_LEVELS),
    "levels-epoch32": Attempt(EPOCHS_32, BUILT_LEVELS),
    "levels-k19": Attempt(PRESENT, BUILT_LEVELS, "k19"),
    "levels-k27": Attempt(PRESENT, BUILT_LEVELS, "k27"),
    "levels-k45": Attempt(PRESENT, BUILT_LEVELS, "k45"),
    "levels-overflow2": Attempt(dataclasses.replace(PRESENT, overflow_lines=2), BUILT_LEVELS),
    "k27-exact": Attempt(RULES["exact"], BUILT_LEVELS, "k27"),
    "k27-epoch32": Attempt(EPOCHS_32, BUILT_LEVELS, "k27"),
    "k27-overflow2": Attempt(dataclasses.replace(PRESENT, overflow_lines=2), BUILT_LEVELS, "k27"),
    "k27-overflow4": Attempt(dataclasses.replace(PRESENT, overflow_lines=4), BUILT_LEVELS, "k27"),
    "k27-epoch16": Attempt(admitting(160, FLOP_EPOCHS), BUILT_LEVELS, "k27"),
    "k27-epoch32-overflow2": Attempt(dataclasses.replace(EPOCHS_32, overflow_lines=2), BUILT_LEVELS, "k27"),
    "k27-exact-overflow2": Attempt(dataclasses.replace(RULES["exact"], overflow_lines=2), BUILT_LEVELS, "k27"),
    "k27-short": Attempt(SHORT_VECTORS, BUILT_LEVELS, "k27"),
    "k27-soft-overflow2": Attempt(dataclasses.replace(SOFT_VECTORS, overflow_lines=2), BUILT_LEVELS, "k27"),
    "k27-overflow3": Attempt(dataclasses.replace(PRESENT, overflow_lines=3), BUILT_LEVELS, "k27"),
    "k27l21-overflow4": Attempt(dataclasses.replace(PRESENT, overflow_lines=4), BUILT_LEVELS, "k27l21"),
    "k27-tag32": Attempt(TAG_EPOCHS_32, BUILT_LEVELS, "k27"),
    "k27-tag32-overflow2": Attempt(dataclasses.replace(TAG_EPOCHS_32, overflow_lines=2), BUILT_LEVELS, "k27"),
    "k27-tag32-overflow3": Attempt(dataclasses.replace(TAG_EPOCHS_32, overflow_lines=3), BUILT_LEVELS, "k27"),
    "k27-tag32-overflow4": Attempt(dataclasses.replace(TAG_EPOCHS_32, overflow_lines=4), BUILT_LEVELS, "k27"),
    "k27-tag32-overflow6": Attempt(dataclasses.replace(TAG_EPOCHS_32, overflow_lines=6), BUILT_LEVELS, "k27"),
}

# Overflow lines on the codes of their sets' ways, with the write kept in
# the port B stage against a read of its set
BORROWED = dataclasses.replace(TAG_EPOCHS_32, overflow_borrows_code=True, port_conflict="stage_keep")
MENDS.update({
    "k27-tag32-overflow4-borrow": Attempt(dataclasses.replace(BORROWED, overflow_lines=4), BUILT_LEVELS, "k27"),
    "k27-tag32-overflow6-borrow": Attempt(dataclasses.replace(BORROWED, overflow_lines=6), BUILT_LEVELS, "k27"),
    "k27-tag32-overflow4-borrow-carry": Attempt(dataclasses.replace(BORROWED, overflow_lines=4),
                                                dataclasses.replace(BUILT_LEVELS, carry_start=True), "k27"),
})

# The line's start level carried from the line before, with the write kept
# in the port B stage, on simpler caches
CARRY = dataclasses.replace(BUILT_LEVELS, carry_start=True)
KEPT = dataclasses.replace(PRESENT, port_conflict="stage_keep")
MENDS.update({
    "levels-carry": Attempt(KEPT, CARRY),
    "k27-carry": Attempt(KEPT, CARRY, "k27"),
    "k27-tag32-carry": Attempt(dataclasses.replace(TAG_EPOCHS_32, port_conflict="stage_keep"), CARRY, "k27"),
    "k27-tag32-overflow2-borrow-carry": Attempt(dataclasses.replace(BORROWED, overflow_lines=2), CARRY, "k27"),
    "k27-carry-limit375": Attempt(KEPT, dataclasses.replace(CARRY, limit=0.375), "k27"),
    "k27-overflow4-borrow-carry": Attempt(dataclasses.replace(KEPT, overflow_lines=4, overflow_borrows_code=True),
                                          CARRY, "k27"),
    "k27-epoch32-overflow4-borrow-carry": Attempt(dataclasses.replace(EPOCHS_32, port_conflict="stage_keep",
                                                                      overflow_lines=4, overflow_borrows_code=True),
                                                  CARRY, "k27"),
})
ATTEMPTS.update(MENDS)

SEED_ATTEMPTS = ("present", "a+b", "c+b", "levels")
LIMIT_SWEEP = (0.5, 0.75, 1.0, 1.25, 1.5)


# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

def attempt_of(entry):
    return ATTEMPTS[entry] if isinstance(entry, str) else entry[1]


def case_job(arguments):
    names, reduction, seeds = arguments
    frames = case_frames(WORKLOAD_CASE, by_name(attempt_of(names[0]).set_function), reduction)
    output = []
    for name in names:
        attempt = ATTEMPTS[name] if isinstance(name, str) else name[1]
        label = name if isinstance(name, str) else name[0]
        stats = {}
        for seed in seeds:
            results = []
            for number, frame in enumerate(frames):
                results.extend(simulate(frame, attempt.pipeline, seed=seed + number, stats=stats))
            output.append((label, seed, results, stats))
    return output


def frame_job(arguments):
    orientation_index, names, reduction = arguments
    name, orientation = ORIENTATIONS[orientation_index]
    set_function = by_name(attempt_of(names[0]).set_function)
    stream = frame_stream(workload_effect(orientation), set_function, range(1080), reduction)
    output = []
    for entry in names:
        attempt = ATTEMPTS[entry] if isinstance(entry, str) else entry[1]
        label = entry if isinstance(entry, str) else entry[0]
        stats = {}
        results = simulate(stream, attempt.pipeline, seed=1 + orientation_index, stats=stats)
        output.append((label, name, results, stats))
    return output


def by_reduction(names):
    """Attempts that share a line stream, keyed by reduction and set function."""
    groups = {}
    for name in names:
        groups.setdefault((ATTEMPTS[name].reduction, ATTEMPTS[name].set_function), []).append(name)
    return groups


def step_profile(line_number, segment=240):
    """Texel step along one line of the workload case, per segment of the
    line: mean |du| and |dv| per pixel, taken over 8 pixels, and the rows
    that the segment reads."""
    coordinates = []
    for config, seed, word in dve_model.replay_case(WORKLOAD_CASE):
        x, y = dve_model.split_raster_word(word)
        if y == line_number:
            result = dve_model.trace(config, x, y, seed)
            coordinates.append((config.width, result["ub"], result["vb"]))
    rows = []
    for start in range(0, len(coordinates) - 8, segment):
        du = []
        dv = []
        for index in range(start, min(start + segment, len(coordinates) - 8)):
            width, ub, vb = coordinates[index]
            _, ub_next, vb_next = coordinates[index + 8]
            step = (ub_next - ub + 8 * width) % (16 * width) - 8 * width
            du.append(abs(step) / 128.0)
            dv.append(abs(vb_next - vb) / 128.0)
        rows_read = [coordinates[index][2] >> 4 for index in range(start, min(start + segment, len(coordinates)))]
        rows.append(["%d-%d" % (start, start + segment - 1), "%.2f" % (sum(du) / len(du)),
                     "%.2f" % (sum(dv) / len(dv)), "%d-%d" % (min(rows_read), max(rows_read))])
    return rows


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(REPOSITORY / "build" / "throughput"))
    parser.add_argument("--attempt", nargs="+", default=["present"], choices=list(ATTEMPTS) + ["all"])
    parser.add_argument("--seeds", type=int, default=20,
                        help="fill latency seeds for the spread of the workload case")
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--frame-limits", type=float, nargs="*", default=[],
                        help="step limits at which the orientation frames are also run")
    parser.add_argument("--leads", type=int, nargs="*", default=[],
                        help="distances from the last pixel of the step to the span, over the seeds")
    options = parser.parse_args()
    names = list(ATTEMPTS) if "all" in options.attempt else options.attempt
    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    started = time.time()
    report = []
    safety = {}

    def emit(text=""):
        print(text, flush=True)
        report.append(text)

    def note_safety(name, stats):
        entry = safety.setdefault(name, {"largest_window": 0, "checked": 0})
        entry["largest_window"] = max(entry["largest_window"], stats.get("largest_window", 0))
        entry["checked"] += stats.get("checked", 0)

    with Pool(options.workers) as pool, open(output / "attempts.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["study", "attempt", "frame", "seed", "line", "cycles", "rate", "replays", "fills",
                         "tag_writes"] + list(STALL_CAUSES))

        def write_line(study, name, frame, seed, result):
            writer.writerow([study, name, frame, seed, result.line, result.cycles, "%.4f" % result.rate,
                             result.replays, result.fills, result.tag_writes]
                            + [result.stalls[cause] for cause in STALL_CAUSES])

        # Testbench workload case, seed 11 as in the rule-set study
        groups = by_reduction(names)
        case = {}
        jobs = [(group, reduction, (11,)) for (reduction, _), group in groups.items()]
        for batch in pool.imap(case_job, jobs):
            for name, seed, results, stats in batch:
                note_safety(name, stats)
                case[name] = results
                for result in results:
                    write_line("case", name, "case", seed, result)
        line_numbers = [result.line for result in case[names[0]]]
        rows = []
        for name in names:
            results = case[name]
            line_810 = results[-1]
            rows.append([name] + ["%.4f" % result.rate for result in results]
                        + ["%.4f" % min(result.rate for result in results),
                           sum(result.fills for result in results),
                           line_810.stalls["no_free_way"], line_810.stalls["tag_write_queue"],
                           line_810.stalls["fill_request_queue"]])
        emit("Testbench workload case %s, fill latency seed 11" % WORKLOAD_CASE.relative_to(REPOSITORY))
        emit(table(["attempt"] + ["line %d" % number for number in line_numbers]
                   + ["worst", "fills", "no way", "tag q", "fill q"], rows))

        emit()
        emit("Texel step along line 810 of the workload case, texels per pixel over 8 pixels")
        emit(table(["pixels", "u step", "v step", "rows v0"], step_profile(810)))

        # Spread over fill latency seeds
        seeded = [name for name in names if name in SEED_ATTEMPTS]
        if seeded and options.seeds > 1:
            seeds = tuple(100 + 3 * index for index in range(options.seeds))
            spread = {}
            jobs = [(group, reduction, seeds) for (reduction, _), group in by_reduction(seeded).items()]
            for batch in pool.imap(case_job, jobs):
                for name, seed, results, stats in batch:
                    note_safety(name, stats)
                    spread.setdefault(name, []).append([result.rate for result in results])
                    for result in results:
                        write_line("seeds", name, "case", seed, result)
            rows = []
            for name in seeded:
                runs = spread[name]
                columns = list(zip(*runs))
                rows.append([name] + ["%.4f / %.4f" % (sum(column) / len(column), min(column))
                                      for column in columns])
            emit()
            emit("Workload case over %d fill latency seeds, mean / lowest" % options.seeds)
            emit(table(["attempt"] + ["line %d" % number for number in line_numbers], rows))

        # Spread against the lead of the level decision
        led = [name for name in seeded if ATTEMPTS[name].reduction.kind == "pixel"]
        if led and options.leads and options.seeds > 1:
            seeds = tuple(100 + 3 * index for index in range(options.seeds))
            jobs = []
            for name in led:
                for lead in options.leads:
                    reduction = dataclasses.replace(ATTEMPTS[name].reduction, lead=lead)
                    jobs.append(([("%s lead %d" % (name, lead), ATTEMPTS[name])], reduction, seeds))
            spread = {}
            for batch in pool.imap(case_job, jobs):
                for label, seed, results, stats in batch:
                    note_safety(label.split()[0], stats)
                    spread.setdefault(label, []).append([result.rate for result in results])
                    for result in results:
                        write_line("leads", label, "case", seed, result)
            rows = []
            for label, runs in spread.items():
                columns = list(zip(*runs))
                rows.append([label] + ["%.4f / %.4f" % (sum(column) / len(column), min(column))
                                       for column in columns])
            emit()
            emit("Workload case against the lead of the level decision, %d seeds, mean / lowest"
                 % options.seeds)
            emit(table(["attempt, lead"] + ["line %d" % number for number in line_numbers], rows))

        # Orientation frames
        jobs = [(index, group, reduction) for (reduction, _), group in groups.items()
                for index in range(len(ORIENTATIONS))]
        frames = {}
        for batch in pool.imap_unordered(frame_job, jobs):
            for name, orientation, results, stats in batch:
                note_safety(name, stats)
                frames[(name, orientation)] = results
                for result in results:
                    write_line("frames", name, orientation, 1, result)
        rows = []
        for name in names:
            row = [name]
            for orientation, _ in ORIENTATIONS:
                results = frames[(name, orientation)]
                worst = min(results, key=lambda result: result.rate)
                passing = sum(result.rate >= TARGET for result in results)
                row += ["%.4f" % worst.rate, worst.line, passing]
            rows.append(row)
        header = ["attempt"]
        for orientation, _ in ORIENTATIONS:
            header += [orientation, "line", "pass"]
        emit()
        emit("Orientation frames, worst line and lines at %.2f or more of 1080" % TARGET)
        emit(table(header, rows))

        # Limit of the reduced sources on the workload case
        swept = [name for name in names if ATTEMPTS[name].reduction.kind != "none"]
        if swept:
            jobs = []
            for name in swept:
                attempt = ATTEMPTS[name]
                for limit in LIMIT_SWEEP:
                    reduction = dataclasses.replace(attempt.reduction, limit=limit)
                    jobs.append(([("%s %.2f" % (name, limit), attempt)], reduction, (11,)))
            rows = []
            for batch in pool.imap(case_job, jobs):
                for label, seed, results, stats in batch:
                    note_safety(label.split()[0], stats)
                    rows.append([label] + ["%.4f" % result.rate for result in results]
                                + [sum(result.fills for result in results)])
                    for result in results:
                        write_line("limits", label, "case", seed, result)
            emit()
            emit("Workload case against the step limit of the reduced source")
            emit(table(["attempt, limit"] + ["line %d" % number for number in line_numbers] + ["fills"], rows))

        # Orientation frames against the limit of the reduced sources
        if swept and options.frame_limits:
            jobs = []
            for name in swept:
                attempt = ATTEMPTS[name]
                for limit in options.frame_limits:
                    reduction = dataclasses.replace(attempt.reduction, limit=limit)
                    label = "%s %.2f" % (name, limit)
                    jobs += [(index, [(label, attempt)], reduction) for index in range(len(ORIENTATIONS))]
            limited = {}
            for batch in pool.imap_unordered(frame_job, jobs):
                for label, orientation, results, stats in batch:
                    note_safety(label.split()[0], stats)
                    limited[(label, orientation)] = results
                    for result in results:
                        write_line("frame limits", label, orientation, 1, result)
            rows = []
            for name in swept:
                for limit in options.frame_limits:
                    label = "%s %.2f" % (name, limit)
                    row = [label]
                    for orientation, _ in ORIENTATIONS:
                        results = limited[(label, orientation)]
                        worst = min(results, key=lambda result: result.rate)
                        passing = sum(result.rate >= TARGET for result in results)
                        row += ["%.4f" % worst.rate, worst.line, passing]
                    rows.append(row)
            header = ["attempt, limit"]
            for orientation, _ in ORIENTATIONS:
                header += [orientation, "line", "pass"]
            emit()
            emit("Orientation frames against the step limit, worst line and lines at %.2f or more" % TARGET)
            emit(table(header, rows))

    emit()
    emit("Victim protection: replacements of a valid line checked against the window")
    emit(table(["attempt", "replacements", "largest window"],
               [[name, entry["checked"], entry["largest_window"]] for name, entry in safety.items()]))
    wide = [name for name, entry in safety.items()
            if ATTEMPTS[name].pipeline.store_limit <= WINDOW_LIMIT - 2 and entry["largest_window"] > WINDOW_LIMIT]
    for name in wide:
        emit("FAIL: the window of attempt %s reached %d pixels" % (name, safety[name]["largest_window"]))
    emit()
    emit("Elapsed %.0f s" % (time.time() - started))
    (output / "attempts.txt").write_text("\n".join(report) + "\n")
    if wide:
        sys.exit(1)


if __name__ == "__main__":
    main()
