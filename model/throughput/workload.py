# ---------------------------------------------------------------------------
# workload.py  Raster line streams for the cache model
# ---------------------------------------------------------------------------

import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from geometry import RASTER_WIDTH, quad_blocks, texel_fixed

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import dve_model


# ---------------------------------------------------------------------------
# Reduced sources
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Reduction:
    """Reduced source for the texel reads.

    pixel: each pixel reads level L of a mip chain, the smallest L at which
    its texel step from the pixel before it on the line is at most limit.
    latitude: each block row of the source is decimated along u alone by
    2^L, where L keeps the step along a latitude circle, centre_step / cos
    latitude, at most limit.
    """
    kind: str = "none"
    limit: float = 1.0
    levels: int = 3
    span: int = 8
    mode: str = "blocked"
    hysteresis: float = 1.0
    lead: int = 1

    # A line starts at the level that the line before took at its first
    # decision rather than at level 0 (whole frames of line_rate.py only)
    carry_start: bool = False


NO_REDUCTION = Reduction()


@dataclass(frozen=True)
class Mapping:
    """What the level choice needs to know of the configured mapping."""
    width: int
    height: int
    centre_step: float
    pole_to_pole: float
    v_offset: float = 0.0


def pixel_levels(inside, ub, vb, width, reduction, start=0):
    """Level of each pixel from the texel step of the line around it.

    The step is the larger of |du| and |dv| over the last span pixels,
    divided by span, because the CORDIC error of one pixel is about as large
    as the step itself. blocked: the level is decided once per span, from
    the step that ends lead pixels before it, and holds for the whole span;
    rolling: every pixel takes the step over the span pixels before it. A
    level goes up when the step passes limit at the current level and down
    only when it falls below hysteresis times the limit of the level below.
    A line starts at level start, and a pixel without a step keeps the
    level before it.
    """
    span = reduction.span
    count = len(ub)
    du = np.zeros(count, dtype=np.int64)
    dv = np.zeros(count, dtype=np.int64)
    du[span:] = ub[span:] - ub[:-span]
    dv[span:] = vb[span:] - vb[:-span]
    du = np.mod(du + 8 * width, 16 * width) - 8 * width
    step = (np.maximum(np.abs(du), np.abs(dv)) / (16.0 * span)).tolist()
    known = np.zeros(count, dtype=bool)
    known[span:] = inside[span:] & inside[:-span]
    known = known.tolist()

    levels = [start] * count
    level = start
    for index in range(count):
        if reduction.mode == "blocked":
            source = index - reduction.lead
            decide = index % span == 0 and source >= 0 and known[source]
        else:
            decide = known[index]
            source = index
        if decide:
            value = step[source]
            while level < reduction.levels and value > reduction.limit * 2 ** level:
                level += 1
            while level > 0 and value < reduction.hysteresis * reduction.limit * 2 ** (level - 1):
                level -= 1
        levels[index] = level
    return np.array(levels, dtype=np.int64)


def first_decision(inside, reduction):
    """Index of the first span start at which a blocked line measures its
    step, or None."""
    span = reduction.span
    for index in range(span, len(inside), span):
        source = index - reduction.lead
        if source >= span and inside[source] and inside[source - span]:
            return index
    return None


def band_levels(mapping, reduction):
    """Level of each block row along u, from the latitude of its row nearest
    the pole."""
    rows = (mapping.height + 1) // 2
    edges = np.stack([2.0 * np.arange(rows), 2.0 * np.arange(rows) + 2.0], axis=1)
    latitude = math.pi * (edges - mapping.v_offset) / mapping.pole_to_pole - math.pi / 2.0
    cosine = np.clip(np.cos(latitude).min(axis=1), 0.0, 1.0)
    levels = np.full(rows, reduction.levels, dtype=np.int64)
    for level in range(reduction.levels - 1, -1, -1):
        fits = mapping.centre_step <= cosine * reduction.limit * 2 ** level
        levels = np.where(fits, level, levels)
    return levels


def level_size(size, level):
    """Width or height of a level, rounded up to a multiple of four texels
    as dve_model.level_sizes gives it, so that the two rows of a quad that
    wraps still differ in bv[0]."""
    return 4 * (((size >> 2) + (1 << level) - 1) >> level)


def pixel_quads(inside, ub, vb, mapping, set_function, reduction=NO_REDUCTION, order="quad",
                bands=None, start_level=0):
    """Per-pixel tuples of (set, line) for the distinct lines of each quad,
    and per-pixel tuples of the set that each bank reads.

    A line is (level << 20) | (bv << 10) | bu. order gives the order of the
    distinct lines, by quad position (u0 v0, u1 v0, u0 v1, u1 v1) or by
    bank {v[0], u[0]}. The quad of each level is that of
    dve_model.level_quad, with the bias b_L taken off ub and vb before the
    shift.
    """
    width = mapping.width
    height = mapping.height
    count = len(ub)
    if reduction.kind == "pixel":
        pixel_level = pixel_levels(inside, ub, vb, width, reduction, start_level)
    else:
        pixel_level = np.zeros(count, dtype=np.int64)

    # Rows of the quad, each with its own level and columns
    level_height = level_size(height, pixel_level)
    v_biased = np.maximum(vb - dve_model.level_bias(pixel_level), 0)
    vb_level = np.minimum(v_biased >> pixel_level, 16 * (level_height - 1))
    v0 = vb_level >> 4
    v1 = np.where(v0 + 1 == level_height, 0, v0 + 1)
    rows = []
    for v in (v0, v1):
        if reduction.kind == "latitude":
            level = bands[v >> 1]
        else:
            level = pixel_level
        level_width = level_size(width, level)
        u_biased = ub - dve_model.level_bias(level)
        u_biased = np.where(u_biased < 0, u_biased + 16 * width, u_biased) & 0x7FFF
        u0 = (u_biased >> level) >> 4
        u1 = np.where(u0 + 1 == level_width, 0, (u0 + 1) & (0x7FF >> level))
        rows.append((v, level, u0, u1))

    positions = []
    for v, level, u0, u1 in rows:
        for u in (u0, u1):
            bu = u >> 1
            bv = v >> 1
            safe_u = np.where(inside, bu, 0)
            safe_v = np.where(inside, bv, 0)
            sets = set_function.set_index(safe_u, safe_v, level)
            lines = (level << 20) | (safe_v << 10) | safe_u
            bank = ((v & 1) << 1) | (u & 1)
            positions.append((sets, lines, bank))

    by_bank = [None] * 4
    for bank in range(4):
        sets = np.zeros(count, dtype=np.int64)
        lines = np.zeros(count, dtype=np.int64)
        for position_sets, position_lines, position_bank in positions:
            sets = np.where(position_bank == bank, position_sets, sets)
            lines = np.where(position_bank == bank, position_lines, lines)
        by_bank[bank] = (sets, lines)

    walk = by_bank if order == "bank" else [(sets, lines) for sets, lines, _ in positions]
    walk_sets = np.stack([sets for sets, _ in walk], axis=1).tolist()
    walk_lines = np.stack([lines for _, lines in walk], axis=1).tolist()
    bank_sets = np.stack([sets for sets, _ in by_bank], axis=1).tolist()
    flags = inside.tolist()

    pixels = []
    reads = []
    for index in range(count):
        if not flags[index]:
            pixels.append(())
            reads.append(())
            continue
        distinct = {}
        for position in range(4):
            distinct.setdefault(walk_lines[index][position], walk_sets[index][position])
        pixels.append(tuple((set_index, line) for line, set_index in distinct.items()))
        reads.append(tuple(bank_sets[index]))
    return pixels, reads


def effect_mapping(effect):
    return Mapping(effect.texture_width, effect.texture_height, effect.center_step(),
                   float(effect.texture_height), effect.v_offset_texels)


# ---------------------------------------------------------------------------
# Floating-point frames
# ---------------------------------------------------------------------------

def line_stream(effect, set_function, line, reduction=NO_REDUCTION):
    """One raster line as per-pixel tuples of (set, block), one entry per
    distinct block of the quad, and per-pixel tuples of the set that each
    bank reads on port A."""
    if reduction.kind != "none":
        mapping = effect_mapping(effect)
        bands = band_levels(mapping, reduction) if reduction.kind == "latitude" else None
        inside, ub, vb = texel_fixed(effect, line)
        return pixel_quads(inside, ub, vb, mapping, set_function, reduction, "quad", bands)

    inside, bu, bv = quad_blocks(effect, line)
    valid = bu >= 0
    safe_u = np.where(valid, bu, 0)
    safe_v = np.where(valid, bv, 0)
    sets = set_function.set_index(safe_u, safe_v)
    blocks = (safe_v << 10) | safe_u
    sets = np.where(valid, sets, -1).tolist()
    blocks = blocks.tolist()
    pixels = []
    for pixel in range(RASTER_WIDTH):
        row_sets = sets[pixel]
        row_blocks = blocks[pixel]
        pixels.append(tuple((row_sets[k], row_blocks[k]) for k in range(4) if row_sets[k] >= 0))
    bank_sets = bank_read_sets(inside, bu, sets)
    return pixels, bank_sets


def bank_read_sets(inside, bu, sets):
    """Set read by each bank, indexed by bank {v[0], u[0]}."""
    sets = np.asarray(sets)
    column_split = bu[:, 1] >= 0
    row_split = bu[:, 2] >= 0
    both = column_split & row_split

    # Set of each quad position (column i, row j)
    position = {
        (0, 0): sets[:, 0],
        (1, 0): np.where(column_split, sets[:, 1], sets[:, 0]),
        (0, 1): np.where(row_split, sets[:, 2], sets[:, 0]),
        (1, 1): np.where(both, sets[:, 3],
                         np.where(column_split, sets[:, 1],
                                  np.where(row_split, sets[:, 2], sets[:, 0]))),
    }

    # u0 odd exactly when the columns split, v0 likewise
    banks = np.zeros((len(sets), 4), dtype=np.int64)
    for (column, row), values in position.items():
        bank = (((row_split.astype(int) + row) & 1) << 1) | ((column_split.astype(int) + column) & 1)
        for index in range(4):
            banks[:, index] = np.where(bank == index, values, banks[:, index])
    result = [tuple(row) if flag else () for row, flag in zip(banks.tolist(), inside.tolist())]
    return result


def frame_stream(effect, set_function, lines, reduction=NO_REDUCTION):
    frame = []
    for line in lines:
        pixels, bank_sets = line_stream(effect, set_function, line, reduction)
        frame.append((line, pixels, bank_sets))
    return frame


# ---------------------------------------------------------------------------
# Testbench case replay
# ---------------------------------------------------------------------------

def case_frames(case_file, set_function, reduction=NO_REDUCTION):
    """Frames of a testbench case as lists of (line, pixels, bank_sets),
    with every quad taken from the bit-exact reference model."""
    frames = []
    coordinates = []
    for config, seed, word in dve_model.replay_case(case_file):
        x, y = dve_model.split_raster_word(word)
        result = dve_model.trace(config, x, y, seed)
        coordinates.append((config, word, result))

    # Lines in input order, each with the configuration it was traced with
    line_runs = []
    for index, (config, word, _) in enumerate(coordinates):
        if (word >> 25) & 1:
            frames.append([])
        if (word >> 27) & 1:
            line_runs.append([config, (word >> 12) & 0xFFF, len(frames) - 1, index, index + 1])
        else:
            line_runs[-1][4] = index + 1

    for config, number, frame, start, stop in line_runs:
        results = [result for _, _, result in coordinates[start:stop]]
        inside = np.array([bool(result["inside"]) for result in results])
        ub = np.array([result["ub"] for result in results], dtype=np.int64)
        vb = np.array([result["vb"] for result in results], dtype=np.int64)
        mapping = config_mapping(config)
        bands = band_levels(mapping, reduction) if reduction.kind == "latitude" else None
        pixels, reads = pixel_quads(inside, ub, vb, mapping, set_function, reduction, "bank", bands)
        frames[frame].append((number, pixels, reads))
    return frames


def config_mapping(config):
    radius = 2.0 ** 20 / config.inv_radius
    turn = config.u_scale / 16.0
    return Mapping(config.width, config.height, turn / (2.0 * math.pi * radius),
                   config.v_scale / 16.0, config.v_offset / 16.0)
