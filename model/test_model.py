#!/usr/bin/env python3
# =============================================================================
# test_model.py             self-tests of the granby-dve reference model
# =============================================================================

import dataclasses
import math
import random
import sys
import traceback

import numpy

import dve_model as model
from gen_cases import random_rotation

N = model.iterations()
K = model.cordic_gain(N)
TURN = 65536.0
LSB = 2.0 * math.pi / TURN


# =============================================================================
# Angle error bound
# =============================================================================

# The bound is the sum of the worst cases of each error source, in angle
# LSBs (2^-16 turn), for the iteration count of the RTL.
#
# Angle terms, common to both CORDICs:
#   residual  A vectoring CORDIC stops within atan(2^-(N-1)) of the angle
#             of the vector it was given (5.09 LSB at N = 12).
#   table     Each a_i differs from 2^16 atan(2^-i) / 2 pi by its rounding,
#             and the errors add at worst (1.95 LSB at N = 12).
#
# Position terms, divided by the length of the vector a CORDIC sees:
#   matrix    Each Q2.14 entry is within 2^-15 of R (or of K R for the
#             height row), and |px| + |py| + |pz| <= sqrt(3), so a product
#             row is off by at most sqrt(3) 2^-15. The floor of >>> 14 adds
#             up to 2^-14. One component: E = (sqrt(3)/2 + 1) 2^-14.
#             A pair of components: sqrt(2) E.
#   datapath  Each iteration floors two shifted values (under 2^-15 each),
#             and later iterations scale that error by at most K, the same
#             gain the vector gets. Relative to the unscaled vector:
#             sqrt(2) N 2^-15 per CORDIC.
#
# Longitude sees (X, Y) of length r = cos(lat):
#   |dlon| <= residual + table + (sqrt(2) E + sqrt(2) N 2^-15) / r
# Latitude sees (m, 2Z), which is K times a vector of length |P|. Its first
# component carries the longitude position and datapath errors, its second
# the height row error E / K, and its own datapath adds sqrt(2) N 2^-15.
# |P| >= 1 - 2^-11 because pz is a floored root:
#   |dlat| <= residual + table
#             + (sqrt(2) E + 2 sqrt(2) N 2^-15 + E / K) / (1 - 2^-11)
#
# At N = 12 this gives 7.04 + 7.08 / r LSB for longitude and 20.3 LSB for
# latitude. A third matrix row left without K gives errors of up to about
# 2500 LSB at 45 degrees of latitude.

RESIDUAL_LSB = math.atan(2.0 ** -(N - 1)) / LSB
TABLE_LSB = sum(abs(model.ATAN_TABLE[i] - math.atan(2.0 ** -i) / LSB) for i in range(N))
ROTATION_ERROR = (math.sqrt(3.0) / 2.0 + 1.0) * 2.0 ** -14
DATAPATH_ERROR = math.sqrt(2.0) * N * 2.0 ** -15

LON_BOUND_LSB = RESIDUAL_LSB + TABLE_LSB
LON_RADIAL_LSB = (math.sqrt(2.0) * ROTATION_ERROR + DATAPATH_ERROR) / LSB
LAT_BOUND_LSB = RESIDUAL_LSB + TABLE_LSB + (
    math.sqrt(2.0) * ROTATION_ERROR + 2.0 * DATAPATH_ERROR + ROTATION_ERROR / K
) / (1.0 - 2.0 ** -11) / LSB

# Below this radius (about 0.1 degree from a pole) the longitude bound
# exceeds 4096 LSB and says nothing, so longitude goes unchecked there.
LON_MIN_RADIUS = 2.0 ** -9


# =============================================================================
# Test runner
# =============================================================================

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# =============================================================================
# Angle accuracy
# =============================================================================

def angle_errors(config, rotation_matrix, px, py):
    """Model and double-precision angles of the surface point (px, py)."""
    _, inside, disc = model.depth(px, py)
    if not inside:
        return None
    pz14 = math.isqrt(disc) << 2
    X, Y, Z = model.rotate(config, px, py, pz14)
    lon, _, lat = model.angles(X, Y, Z, N)

    point = (px / 16384.0, py / 16384.0, pz14 / 16384.0)
    xd, yd, zd = (sum(r * p for r, p in zip(row, point)) for row in rotation_matrix)
    radius = math.hypot(xd, yd)
    lat_error = lat - math.atan2(zd, radius) / LSB
    lon_error = None
    if radius >= LON_MIN_RADIUS:
        lon_error = (lon - math.atan2(yd, xd) / LSB + TURN / 2) % TURN - TURN / 2
    return lon_error, lat_error, radius


def align(source, target):
    """A rotation taking unit vector source to unit vector target."""
    axis = (source[1] * target[2] - source[2] * target[1],
            source[2] * target[0] - source[0] * target[2],
            source[0] * target[1] - source[1] * target[0])
    sine = math.sqrt(sum(c * c for c in axis))
    cosine = sum(s * t for s, t in zip(source, target))
    if sine < 1e-12:
        if cosine > 0:
            return model.IDENTITY
        perpendicular = (1.0, 0.0, 0.0) if abs(source[0]) < 0.9 else (0.0, 1.0, 0.0)
        return model.rotation(perpendicular, math.pi)
    return model.rotation(axis, math.atan2(sine, cosine))


def unit(vector):
    norm = math.sqrt(sum(c * c for c in vector))
    return tuple(c / norm for c in vector)


def direction(lon_degrees, lat_degrees):
    lon = math.radians(lon_degrees)
    lat = math.radians(lat_degrees)
    return (math.cos(lat) * math.cos(lon), math.cos(lat) * math.sin(lon), math.sin(lat))


# Permutation rotations are exact in Q2.14, so X, Y or Z lands exactly on 0.
EXACT_ROTATIONS = (
    ((1, 0, 0), (0, 1, 0), (0, 0, 1)),
    ((1, 0, 0), (0, -1, 0), (0, 0, -1)),
    ((0, 0, 1), (1, 0, 0), (0, 1, 0)),
    ((0, 1, 0), (0, 0, 1), (1, 0, 0)),
    ((0, 0, -1), (0, 1, 0), (1, 0, 0)),
    ((1, 0, 0), (0, 0, -1), (0, 1, 0)),
)


def sphere_points(rng):
    """(rotation, px, py) samples: exact axes, directed targets and a sweep."""
    samples = []

    # Exact rotations along the axes of the disc and at its centre
    axis_points = [(0, 0)]
    for magnitude in (1, 3, 100, 4096, 11585, 16000, 16383):
        for sx, sy in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            axis_points.append((sx * magnitude, sy * magnitude))
        axis_points += [(magnitude, -1), (-magnitude, 1), (1, magnitude), (-1, -magnitude)]
    for rotation_matrix in EXACT_ROTATIONS:
        for px, py in axis_points:
            samples.append((rotation_matrix, px, py))

    # Poles, equator and quadrant edges reached from random visible points
    targets = [(0.0, 90.0), (0.0, -90.0), (37.0, 89.9), (210.0, -89.9),
               (0.0, 89.0), (180.0, -89.0)]
    for lat in (0.0, 0.01, -0.01, 30.0, -30.0, 45.0, -45.0, 60.0, -60.0, 85.0, -85.0):
        for lon in (0.0, 90.0, 180.0, 270.0, 0.005, -0.005, 89.995, 90.005,
                    179.995, 180.005, 269.995, 270.005, 45.0, 135.0, 225.0, 315.0):
            targets.append((lon, lat))
    for lon, lat in targets:
        for _ in range(4):
            while True:
                visible = unit((rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(0.05, 1)))
                if visible[0] ** 2 + visible[1] ** 2 < 0.998:
                    break
            px = round(visible[0] * 16384)
            py = round(visible[1] * 16384)
            target = direction(lon, lat)
            spin = model.rotation(target, rng.uniform(0, 2 * math.pi))
            rotation_matrix = model.multiply(spin, align(visible, target))
            samples.append((rotation_matrix, px, py))

    # Random rotations over a grid of the disc
    for _ in range(6):
        rotation_matrix = random_rotation(rng)
        for py in range(-16383, 16384, 397):
            for px in range(-16383, 16384, 397):
                samples.append((rotation_matrix, px, py))
    return samples


def angle_survey(height_gain=None):
    rng = random.Random(8)
    configs = {}
    worst = {"lon": 0.0, "lat": 0.0, "lon_excess": -1e9, "lat_excess": -1e9}
    failures = []
    checked = 0
    for rotation_matrix, px, py in sphere_points(rng):
        if rotation_matrix not in configs:
            configs[rotation_matrix] = model.make_config(
                radius=100, rotation_matrix=rotation_matrix, height_gain=height_gain)
        result = angle_errors(configs[rotation_matrix], rotation_matrix, px, py)
        if result is None:
            continue
        lon_error, lat_error, radius = result
        checked += 1

        lat_excess = abs(lat_error) - LAT_BOUND_LSB
        worst["lat"] = max(worst["lat"], abs(lat_error))
        worst["lat_excess"] = max(worst["lat_excess"], lat_excess)
        if lat_excess > 0:
            failures.append(f"lat error {lat_error:.2f} LSB at px {px} py {py}")
        if lon_error is not None:
            lon_excess = abs(lon_error) - (LON_BOUND_LSB + LON_RADIAL_LSB / radius)
            if radius >= 0.5:
                worst["lon"] = max(worst["lon"], abs(lon_error))
            worst["lon_excess"] = max(worst["lon_excess"], lon_excess)
            if lon_excess > 0:
                failures.append(f"lon error {lon_error:.2f} LSB at px {px} py {py} "
                                f"(r {radius:.4f})")
    return checked, worst, failures


@test
def angles_within_bound():
    checked, worst, failures = angle_survey()
    print(f"    {checked} points, N = {N}: lat bound {LAT_BOUND_LSB:.2f} LSB, "
          f"worst {worst['lat']:.2f}; lon bound {LON_BOUND_LSB:.2f} + "
          f"{LON_RADIAL_LSB:.2f} / r LSB, worst {worst['lon']:.2f} at r >= 0.5, "
          f"least margin {-worst['lon_excess']:.2f}")
    check(not failures, f"{len(failures)} points outside the bound, first: "
          + "; ".join(failures[:3]))


@test
def angle_check_catches_unscaled_height_row():
    checked, worst, failures = angle_survey(height_gain=1.0)
    print(f"    third row without K: {len(failures)} of {checked} points fail, "
          f"worst lat error {worst['lat']:.0f} LSB")
    check(len(failures) > checked // 4,
          "the angle check does not see a third matrix row without the gain")


@test
def atan_table_and_gain():
    for i, value in enumerate(model.ATAN_TABLE):
        check(value == math.floor(math.atan(2.0 ** -i) / LSB + 0.5), f"a_{i} = {value}")
    for count in range(10, 15):
        check(model.round_q14(model.cordic_gain(count)) == 26981, f"K at N = {count}")


# =============================================================================
# Setup and depth
# =============================================================================

@test
def depth_saturates_at_centre():
    _, inside, disc = model.depth(0, 0)
    check(inside == 1 and disc == (1 << 24) - 1, f"disc {disc} at s = 0")
    check(math.isqrt(disc) == 4095, "pz at the centre")
    _, inside, disc = model.depth(1, 0)
    check(disc == ((1 << 28) - 1) >> 4, "disc at s = 1")


@test
def silhouette_and_enable():
    config = model.make_config(radius=64, centre=(500, 400))
    check(model.trace(config, 500 + 63, 400, 0)["inside"] == 1, "inside at r - 1")
    check(model.trace(config, 500 + 64, 400, 0)["inside"] == 0, "outside at r")
    check(model.trace(config, 500 + 64, 400, 0)["pix_data"] == model.BACKGROUND,
          "background value")
    disabled = dataclasses.replace(config, enable=0)
    for x in range(440, 560, 7):
        result = model.trace(disabled, x, 400, 0)
        check(result["pix_data"] == model.BACKGROUND and result["key"] == 0,
              f"enable 0 at x {x}")


@test
def output_fields_in_range():
    rng = random.Random(3)
    for _ in range(3000):
        config = model.make_config(radius=rng.uniform(20, 1100),
                                   centre=(rng.randrange(1920), rng.randrange(1080)),
                                   rotation_matrix=model.rotation(
                                       (rng.gauss(0, 1), rng.gauss(0, 1), rng.gauss(0, 1)),
                                       rng.uniform(0, 6.3)),
                                   light=(rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-1, 1)),
                                   ambient=rng.randrange(256), key_gain=rng.randrange(65536))
        result = model.trace(config, rng.randrange(1920), rng.randrange(1080), rng.getrandbits(32))
        check(0 <= result["pix_data"] < 1 << 40, "pix_data width")
        check(0 <= result["intensity"] <= 255 and 0 <= result["key"] <= 1023, "intensity or key")
        check(0 <= result["pz"] <= 4095, "pz width")
        if result["filtered"] is not None:
            check(all(0 <= f <= 1023 for f in result["filtered"]), "filter width")


@test
def bilinear_extremes():
    full = (1023 << 20) | (1023 << 10) | 1023
    for fu in range(16):
        for fv in range(16):
            check(model.bilinear(full, full, full, full, fu, fv) == (1023, 1023, 1023),
                  f"full scale at {fu}, {fv}")
            check(model.bilinear(0, 0, 0, 0, fu, fv) == (0, 0, 0), "zero")
    check(model.bilinear(100, 300, 500, 700, 8, 8) == (400, 0, 0), "centre of the quad")


# =============================================================================
# Address generation and wrap rules
# =============================================================================

def texture_config(width, height, **fields):
    base = model.make_config(radius=100, width=width, height=height)
    return dataclasses.replace(base, **fields)


@test
def u_wraps_at_last_column():
    for width in (4, 8, 12, 1020, 1920, 2048):
        last = 16 * width - 16
        config = texture_config(width, 64, u_scale=16 * width, u_offset=last + 5)
        quad = model.address(config, 0, 0)
        check(quad["u0"] == width - 1 and quad["u1"] == 0 and quad["fu"] == 5,
              f"W {width}: {quad}")

        # ub past 16 W is reduced once
        config = texture_config(width, 64, u_scale=16 * width, u_offset=16 * width - 1)
        quad = model.address(config, 0xFFFF, 0)
        ua = (0xFFFF * 16 * width) >> 16
        check(quad["ub"] == ua + 16 * width - 1 - 16 * width, f"W {width}: ub {quad['ub']}")
        check(quad["u0"] < width, f"W {width}: u0 {quad['u0']} after the wrap")


@test
def u1_wraps_modulo_2048():
    # Legal maps never get here. An offset past 16 W leaves ub[14:4] at 2047
    # after the single reduction, and u1 then wraps by its own width.
    config = texture_config(1024, 64, u_scale=16 * 1024, u_offset=0x7FF0 + 16 * 1024)
    quad = model.address(config, 0, 0)
    check(quad["u0"] == 0x7FF and quad["u1"] == 0, f"{quad}")


@test
def v_clamps_at_last_row():
    for height in (4, 8, 1080, 1536):
        top = 16 * (height - 1)
        for v_offset in (top - 1, top, top + 7, 0xFFFF):
            config = texture_config(64, height, v_scale=16 * (height - 1), v_offset=v_offset)
            quad = model.address(config, 0, 0x4000)
            check(quad["vb"] == top, f"H {height}: vb {quad['vb']} not clamped")
            check(quad["v0"] == height - 1 and quad["fv"] == 0 and quad["v1"] == 0,
                  f"H {height}: {quad}")
        config = texture_config(64, height, v_scale=16 * (height - 1), v_offset=0)
        quad = model.address(config, 0, 0)
        check(quad["vb"] == (16 * (height - 1)) // 2, f"H {height}: equator vb {quad['vb']}")


@test
def last_row_and_column_only_with_zero_fraction():
    rng = random.Random(5)
    for _ in range(20000):
        width = 4 * rng.randint(1, 512)
        height = 4 * rng.randint(1, 384)
        config = texture_config(width, height, u_scale=rng.randint(0, 16 * width),
                                u_offset=rng.randrange(16 * width),
                                v_scale=rng.randint(0, 0xFFFF), v_offset=rng.randint(0, 0xFFFF))
        quad = model.address(config, rng.getrandbits(16), model.wrap(rng.getrandbits(16), 16))
        check(quad["u0"] < width and quad["v0"] < height, f"quad outside: {quad}")
        if quad["v0"] == height - 1:
            check(quad["fv"] == 0 and quad["v1"] == 0, f"last row: {quad}")


@test
def block_low_bits_differ_across_wrap():
    for width4 in range(1, 513):
        width = 4 * width4
        last_block = (width - 1) >> 1
        check(last_block & 1 == 1, f"W {width}: block {last_block} of the last column is even")
    for height4 in range(1, 385):
        height = 4 * height4
        check(((height - 1) >> 1) & 1 == 1, f"H {height}: last row block is even")

    # A width that is even but not a multiple of four would put both
    # columns of the wrapped quad in blocks with the same low bit.
    check(((6 - 1) >> 1) & 1 == 0, "counter-example W = 6")

    rng = random.Random(6)
    for _ in range(3000):
        width = 4 * rng.randint(1, 512)
        height = 4 * rng.randint(1, 384)
        config = texture_config(width, height, u_scale=16 * width, u_offset=rng.randrange(16 * width),
                                v_scale=16 * (height - 1), v_offset=0)
        quad = model.address(config, rng.getrandbits(16), model.wrap(rng.getrandbits(16), 16))
        if quad["u1"] != quad["u0"] and (quad["u0"] >> 1) != (quad["u1"] >> 1):
            check((quad["u0"] >> 1) & 1 != (quad["u1"] >> 1) & 1, f"column blocks {quad}")
        if quad["v1"] != quad["v0"] and (quad["v0"] >> 1) != (quad["v1"] >> 1):
            check((quad["v0"] >> 1) & 1 != (quad["v1"] >> 1) & 1, f"row blocks {quad}")


@test
def south_pole_reads_first_rows():
    # Latitude can end a few LSBs past -0x4000 at the south pole. The wrap of
    # la then sends the pixel to the clamped last row (the north pole).
    config = model.make_config(radius=100, rotation_matrix=((1, 0, 0), (0, -1, 0), (0, 0, -1)),
                               width=256, height=256)
    result = model.trace(config, config.cx, config.cy, 0)
    check(result["lat"] >= -0x4000 or result["v0"] < 8,
          f"lat {result['lat']} at the south pole gives la {result['la']:#x}, "
          f"v0 {result['v0']} of {config.height}")


# =============================================================================
# Levels
# =============================================================================

@test
def level_sizes_cover_the_source():
    config = texture_config(1920, 1080)
    check(model.level_sizes(config) == ((1920, 1080), (960, 540), (480, 272), (240, 136)),
          f"1920 x 1080: {model.level_sizes(config)}")
    for width4 in range(1, 513):
        for height4 in (1, 3, 270, 384):
            config = dataclasses.replace(config, width4=width4, height4=height4)
            for level, (width, height) in enumerate(model.level_sizes(config)):
                check(width % 4 == 0 and height % 4 == 0, f"level {level} of {width4}: not a multiple of 4")
                check(width << level >= config.width and height << level >= config.height,
                      f"level {level} of {width4} x {height4} does not cover the source")


@test
def level_thresholds():
    cases = (
        (0, 64, 0), (0, 65, 1), (0, 128, 1), (0, 129, 2), (0, 257, 3), (0, 5000, 3),
        (1, 52, 1), (1, 51, 0), (1, 128, 1), (1, 129, 2),
        (2, 103, 2), (2, 102, 1), (2, 51, 0), (2, 256, 2), (2, 257, 3),
        (3, 205, 3), (3, 204, 2), (3, 102, 1), (3, 0, 0), (3, 9000, 3),
    )
    for level, step, expected in cases:
        got = model.next_level(level, step)
        check(got == expected, f"level {level}, step {step}: {got}, expected {expected}")


@test
def step_takes_the_short_way_round():
    width = 2048
    check(model.span_step(width, (16 * width - 40, 0), (30, 0)) == 70, "across the wrap")
    check(model.span_step(width, (30, 0), (16 * width - 40, 0)) == 70, "back across the wrap")
    check(model.span_step(width, (0, 0), (8 * width, 0)) == 8 * width, "half a turn")
    check(model.span_step(width, (0, 100), (5, 900)) == 800, "v step")


@test
def level_quad_stays_in_its_level():
    rng = random.Random(8)
    for _ in range(20000):
        width = 4 * rng.randint(1, 512)
        height = 4 * rng.randint(1, 384)
        config = texture_config(width, height, u_scale=rng.randint(0, 16 * width),
                                u_offset=rng.randrange(16 * width),
                                v_scale=rng.randint(0, 0xFFFF), v_offset=rng.randint(0, 0xFFFF))
        level = rng.randrange(model.LEVELS)
        level_width, level_height = model.level_sizes(config)[level]
        quad = model.address(config, rng.getrandbits(16), model.wrap(rng.getrandbits(16), 16), level)
        check(quad["u0"] < level_width and quad["v0"] < level_height, f"quad outside its level: {quad}")
        check(quad["u1"] < level_width and quad["v1"] < level_height, f"quad outside its level: {quad}")
        if quad["v0"] == level_height - 1:
            check(quad["fv"] == 0 and quad["v1"] == 0, f"last row of level {level}: {quad}")
        if (quad["u0"] >> 1) != (quad["u1"] >> 1):
            check((quad["u0"] >> 1) & 1 != (quad["u1"] >> 1) & 1, f"column blocks {quad}")
        if (quad["v0"] >> 1) != (quad["v1"] >> 1):
            check((quad["v0"] >> 1) & 1 != (quad["v1"] >> 1) & 1, f"row blocks {quad}")


@test
def level_columns_fit_their_tag_codes():
    # Under a longitude mapping beyond the source, u0 and u1 of level L stay
    # below 2^(11 - L), so that a block column fits the level's tag code.
    rng = random.Random(9)
    for _ in range(20000):
        width = 4 * rng.randint(1, 512)
        config = texture_config(width, 4 * rng.randint(1, 384), u_scale=rng.getrandbits(16),
                                u_offset=rng.getrandbits(16))
        level = rng.randrange(model.LEVELS)
        quad = model.address(config, rng.getrandbits(16), model.wrap(rng.getrandbits(16), 16), level)
        check(quad["u0"] < 2048 >> level and quad["u1"] < 2048 >> level, f"level {level} column: {quad}")


@test
def levels_keep_edges_in_place():
    # An edge between source columns s - 1 and s, with s = 2^L (j + 1), lies
    # at source position s - 0.5. At level L it lies between texels j and
    # j + 1, whose values stand at the centres of their source spans, so the
    # bilinear weights must be equal there.
    config = texture_config(2048, 1024)
    for level in range(1, model.LEVELS):
        for j in range(0, 200, 7):
            edge = 16 * ((1 << level) * (j + 1)) - 8
            quad = model.level_quad(config, edge, edge, level)
            check((quad["u0"], quad["fu"]) == (j, 8), f"level {level}, column edge {j}: {quad}")
            if j + 1 < model.level_sizes(config)[level][1]:
                check((quad["v0"], quad["fv"]) == (j, 8), f"level {level}, row edge {j}: {quad}")
    quad = model.level_quad(config, 3, 3, 2)
    check(quad["u0"] == 511 and quad["u1"] == 0 and quad["vl"] == 0, f"bias across the wrap and at row 0: {quad}")


@test
def level_texel_is_the_rounded_mean():
    seed = 0x51
    config = texture_config(12, 12)
    sizes = model.level_sizes(config)
    check(sizes[1] == (8, 8) and sizes[2] == (4, 4), f"sizes {sizes}")

    def mean(texels):
        result = 0
        for shift in (0, 10, 20):
            total = sum((value >> shift) & 0x3FF for value in texels)
            result |= ((total + 2) >> 2) << shift
        return result

    # Level 1 column 7 covers source columns 14 and 15, which wrap to 2 and
    # 3, and row 7 covers rows 14 and 15, which read row 11.
    for u, v in ((0, 0), (3, 5), (7, 7), (5, 6)):
        columns = [c - 12 if c >= 12 else c for c in (2 * u, 2 * u + 1)]
        rows = [min(r, 11) for r in (2 * v, 2 * v + 1)]
        texels = [model.texel(c, r, seed) for r in rows for c in columns]
        check(model.level_texel(sizes, 1, u, v, seed) == mean(texels), f"level 1 texel ({u}, {v})")
    # A column far beyond the level is taken modulo the width of the level below
    texels = [model.level_texel(sizes, 1, c % 8, r, seed) for r in (2, 3) for c in (2044, 2045)]
    check(model.level_texel(sizes, 2, 1022, 1, seed) == mean(texels), "level 2 column 1022 of a 4-texel level")
    texels = [model.level_texel(sizes, 1, c, r, seed) for r in (2, 3) for c in (6, 7)]
    check(model.level_texel(sizes, 2, 3, 1, seed) == mean(texels), "level 2 from level 1")
    check(mean([0x3FF, 0x3FF, 0x3FF, 0]) == 0x2FF and mean([1, 1, 0, 0]) == 1 and mean([1, 0, 0, 0]) == 0,
          "rounding of the mean")
    block = model.fill_block(3, 2, seed, 2, sizes)
    check(block >> 96 == model.level_texel(sizes, 2, 7, 5, seed), "fill response order at a level")


@test
def levels_match_throughput_model():
    # The cycle-level model's built levels are the reference for the level
    # choice, so the bit-exact model must pick the same level everywhere.
    # Its whole frames carry the start level as line_rate.py does.
    sys.path.insert(0, str(model.REPOSITORY / "model" / "throughput"))
    from attempts import BUILT_LEVELS
    from workload import first_decision, pixel_levels

    folder = model.REPOSITORY / "tests" / "cases"
    compared = 0
    carried_lines = 0
    for name in ("workload", "small_sphere", "levels", "smoke", "random_config", "fields"):
        lines = []
        for config, _, word, result in model.replay_traces(folder / name / "case.hex"):
            if (word >> 27) & 1:
                lines.append([])
            lines[-1].append((config, word, result))
        start = 0
        for line in lines:
            if (line[0][1] >> 25) & 1:
                start = 0
            width = line[0][0].width
            inside = numpy.array([bool(result["inside"]) for _, _, result in line])
            ub = numpy.array([result["ub"] for _, _, result in line], dtype=numpy.int64)
            vb = numpy.array([result["vb"] for _, _, result in line], dtype=numpy.int64)
            expected = pixel_levels(inside, ub, vb, width, BUILT_LEVELS, start).tolist()
            got = [result["level"] for _, _, result in line]
            check(got == expected, f"{name}, line at y {line[0][2]['y']}: levels differ from "
                  f"the throughput model at {[i for i, (a, b) in enumerate(zip(got, expected)) if a != b][:3]}")
            compared += len(line)
            carried_lines += start > 0
            decision = first_decision(inside, BUILT_LEVELS)
            if decision is not None:
                start = expected[decision]
    check(compared > 10000, f"only {compared} coordinates compared")
    check(carried_lines > 0, "no line started above level 0")


@test
def core_reset_restarts_the_level():
    tracker = model.LevelTracker()
    levels = [tracker.advance(2048, index == 0, index == 0, 1, 2000 * index, 0) for index in range(40)]
    check(levels[16:] == [3] * 24 and levels[:16] == [0] * 16, f"levels {levels}")
    tracker.reset()
    check(tracker.advance(2048, 0, 1, 1, 0, 0) == 0, "level after a reset")


@test
def line_starts_at_carried_level():
    # A step of 2000 sixteenths per coordinate takes level 3 at the first
    # decision, coordinate 16. The next line starts there, a line without a
    # decision keeps it, and sof returns the line to level 0.
    def line(tracker, count, step=2000, sof=0, inside=1):
        return [tracker.advance(2048, sof and index == 0, index == 0, inside, step * index, 0)
                for index in range(count)]

    tracker = model.LevelTracker()
    check(line(tracker, 40, sof=1) == [0] * 16 + [3] * 24, "first line of a frame")
    check(line(tracker, 40, step=0) == [3] * 16 + [0] * 24, "line after a level-3 decision")
    check(line(tracker, 40) == [0] * 16 + [3] * 24, "line after a level-0 decision")
    check(line(tracker, 12) == [3] * 12, "short line without a decision")
    check(line(tracker, 40, inside=0) == [3] * 40, "background line without a decision")
    check(line(tracker, 20) == [3] * 20, "line after two lines without a decision")
    check(line(tracker, 20, sof=1) == [0] * 16 + [3] * 4, "first line of the next frame")

    # Only the first decision of a line is carried, not the last
    tracker = model.LevelTracker()
    first = [tracker.advance(2048, index == 0, index == 0, 1, (2000 if index < 12 else 0) * index, 0)
             for index in range(40)]
    check(first[16:24] == [3] * 8 and first[-1] == 0, f"levels {first}")
    check(line(tracker, 1, step=0) == [3], "carried level of the first decision")
    tracker.reset()
    check(line(tracker, 1) == [0], "carried level after a reset")


# =============================================================================
# Registers, texture and cases
# =============================================================================

@test
def register_round_trip():
    rng = random.Random(7)
    for _ in range(200):
        values = {}
        for address, layout in model.REGISTER_FIELDS.items():
            for name, low, width in layout:
                if name in model.SIGNED_FIELDS:
                    values[name] = rng.randint(-32768, 32767)
                else:
                    values[name] = rng.randrange(1 << width)
        config = model.Config(**values)
        registers = dict(model.register_writes(config))
        check(model.decode_registers(registers) == config, "register round trip")
    config = model.make_config(radius=100, rotation_matrix=model.rotation((1, 2, 3), 0.7))
    check(config.m20 == model.round_q14(K * model.rotation((1, 2, 3), 0.7)[2][0]), "m20 scaled by K")


@test
def texture_matches_vectorized_hash():
    seed = 0x1234ABCD
    u, v = numpy.meshgrid(numpy.arange(0, 2048, 37, dtype=numpy.uint64),
                          numpy.arange(0, 1536, 29, dtype=numpy.uint64))
    mask = numpy.uint64(0xFFFFFFFF)
    h = (u * numpy.uint64(0x9E3779B1) + v * numpy.uint64(0x85EBCA77)
         + numpy.uint64(seed * 0xC2B2AE3D & 0xFFFFFFFF)) & mask
    h ^= h >> numpy.uint64(15)
    h = (h * numpy.uint64(0x2C1B3C6D)) & mask
    h ^= h >> numpy.uint64(12)
    h = (h * numpy.uint64(0x297A2D39)) & mask
    h ^= h >> numpy.uint64(15)
    h &= numpy.uint64(0x3FFFFFFF)
    for row in range(0, u.shape[0], 5):
        for column in range(u.shape[1]):
            check(model.texel(int(u[row, column]), int(v[row, column]), seed) == int(h[row, column]),
                  f"texel ({u[row, column]}, {v[row, column]})")
    block = model.fill_block(5, 7, seed)
    check(block >> 96 == model.texel(11, 15, seed), "fill response order")


CASE_NAMES = ("smoke", "hit_latency", "random_config", "fields", "workload", "small_sphere",
              "levels", "review_r1", "review_r2", "review_r3", "review_r5", "review_r7")


@test
def cases_match_model():
    folder = model.REPOSITORY / "tests" / "cases"
    for name in CASE_NAMES:
        case_file = folder / name / "case.hex"
        expected_file = folder / name / "expected.hex"
        check(case_file.exists() and expected_file.exists(), f"{name} is missing")
        header = case_file.read_text().splitlines()[0]
        check(header.startswith("// Generated by model/gen_cases.py"), f"{name}: header")
        check(f"CORDIC_ITERATIONS = {N}." in header, f"{name} was generated with another "
              f"iteration count: {header}")
        expected = [int(line, 16) for line in expected_file.read_text().splitlines()
                    if line and not line.startswith("//")]
        computed = [result["pix_data"] for _, _, _, result in model.replay_traces(case_file)]
        check(len(computed) == len(expected), f"{name}: {len(computed)} coordinates, "
              f"{len(expected)} expected pixels")
        mismatches = [i for i, (a, b) in enumerate(zip(computed, expected)) if a != b]
        check(not mismatches, f"{name}: {len(mismatches)} pixels differ, first at {mismatches[:1]}")


# =============================================================================
# Main
# =============================================================================

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
