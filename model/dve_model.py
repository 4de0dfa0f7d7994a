#!/usr/bin/env python3
# =============================================================================
# dve_model.py              bit-exact reference model of granby-dve
# =============================================================================

import argparse
import functools
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "dve_pkg.sv"
DEFAULT_ITERATIONS = 12

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

BACKGROUND = (0 << 30) | (512 << 20) | (512 << 10) | 64


# =============================================================================
# CORDIC iteration count
# =============================================================================

def read_iterations(package_file=PACKAGE_FILE):
    try:
        text = Path(package_file).read_text()
    except OSError:
        print(f"warning: {package_file} not found, CORDIC_ITERATIONS "
              f"taken as {DEFAULT_ITERATIONS}", file=sys.stderr)
        return DEFAULT_ITERATIONS

    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bCORDIC_ITERATIONS\s*=\s*(?:\d+\s*'\s*[sS]?[dD]\s*)?(\d+)", text)
    if match is None:
        print(f"warning: no CORDIC_ITERATIONS in {package_file}, taken as "
              f"{DEFAULT_ITERATIONS}", file=sys.stderr)
        return DEFAULT_ITERATIONS

    iterations = int(match.group(1))
    if not 1 <= iterations <= len(ATAN_TABLE):
        raise ValueError(f"CORDIC_ITERATIONS = {iterations} is outside the "
                         f"arctangent table (1 to {len(ATAN_TABLE)})")
    return iterations


_iterations = None


def iterations():
    global _iterations
    if _iterations is None:
        _iterations = read_iterations()
    return _iterations


def set_iterations(count):
    global _iterations
    if not 1 <= count <= len(ATAN_TABLE):
        raise ValueError(f"iteration count {count} outside 1 to {len(ATAN_TABLE)}")
    _iterations = count


def cordic_gain(count):
    gain = 1.0
    for i in range(count):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


# =============================================================================
# Fixed-point helpers
# =============================================================================

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_q14(value):
    return saturate(math.floor(value * 16384.0 + 0.5), 16)


# =============================================================================
# Working configuration
# =============================================================================

@dataclass(frozen=True)
class Config:
    enable: int = 0
    cx: int = 0
    cy: int = 0
    inv_radius: int = 0
    key_gain: int = 0
    lx: int = 0
    ly: int = 0
    lz: int = 0
    ambient: int = 0
    m00: int = 0
    m01: int = 0
    m02: int = 0
    m10: int = 0
    m11: int = 0
    m12: int = 0
    m20: int = 0
    m21: int = 0
    m22: int = 0
    width4: int = 0
    height4: int = 0
    u_scale: int = 0
    u_offset: int = 0
    v_scale: int = 0
    v_offset: int = 0

    @property
    def width(self):
        return 4 * min(max(self.width4, 1), 512)

    @property
    def height(self):
        return 4 * min(max(self.height4, 1), 384)

    def matrix(self):
        return ((self.m00, self.m01, self.m02),
                (self.m10, self.m11, self.m12),
                (self.m20, self.m21, self.m22))


IDENTITY = ((1.0, 0.0, 0.0), (0.0, 1.0, 0.0), (0.0, 0.0, 1.0))


def rotation(axis, angle):
    ax, ay, az = axis
    norm = math.sqrt(ax * ax + ay * ay + az * az)
    ax, ay, az = ax / norm, ay / norm, az / norm
    c = math.cos(angle)
    s = math.sin(angle)
    t = 1.0 - c
    return ((t * ax * ax + c,      t * ax * ay - s * az, t * ax * az + s * ay),
            (t * ax * ay + s * az, t * ay * ay + c,      t * ay * az - s * ax),
            (t * ax * az - s * ay, t * ay * az + s * ax, t * az * az + c))


def multiply(a, b):
    return tuple(tuple(sum(a[r][k] * b[k][c] for k in range(3)) for c in range(3))
                 for r in range(3))


def make_config(*, radius, centre=(960, 540), rotation_matrix=IDENTITY,
                light=(0.0, 0.0, 1.0), ambient=32, key_gain=16384,
                width=256, height=256, u_scale=None, u_offset=0,
                v_scale=None, v_offset=0, enable=1, height_gain=None):
    """Quantize a scene into register values.

    height_gain multiplies the third matrix row and defaults to the CORDIC
    gain of the current iteration count. A value of 1.0 leaves the row
    unscaled and exists only to show that the angle test catches it.
    """
    if width % 4 or height % 4:
        raise ValueError("texture sizes must be multiples of four")
    if not 4 <= width <= 2048 or not 4 <= height <= 1536:
        raise ValueError("texture size out of range")

    inv_radius = math.floor(2.0 ** 20 / radius + 0.5)
    if not 1 <= inv_radius <= 0xFFFF:
        raise ValueError(f"radius {radius} gives inv_radius {inv_radius}")

    norm = math.sqrt(sum(c * c for c in light))
    lx, ly, lz = (round_q14(c / norm) for c in light)

    if height_gain is None:
        height_gain = cordic_gain(iterations())
    rows = [[round_q14(rotation_matrix[r][c]) for c in range(3)] for r in range(2)]
    rows.append([round_q14(height_gain * rotation_matrix[2][c]) for c in range(3)])

    if u_scale is None:
        u_scale = 16 * width
    if v_scale is None:
        v_scale = 16 * (height - 1)

    return Config(enable=enable, cx=centre[0], cy=centre[1],
                  inv_radius=inv_radius, key_gain=key_gain,
                  lx=lx, ly=ly, lz=lz, ambient=ambient,
                  m00=rows[0][0], m01=rows[0][1], m02=rows[0][2],
                  m10=rows[1][0], m11=rows[1][1], m12=rows[1][2],
                  m20=rows[2][0], m21=rows[2][1], m22=rows[2][2],
                  width4=width // 4, height4=height // 4,
                  u_scale=u_scale, u_offset=u_offset,
                  v_scale=v_scale, v_offset=v_offset)


# =============================================================================
# Register map
# =============================================================================

# address: ((field, low bit, width), ...)
REGISTER_FIELDS = {
    0x004: (("enable", 0, 1),),
    0x020: (("cx", 0, 12), ("cy", 16, 12)),
    0x024: (("inv_radius", 0, 16),),
    0x028: (("key_gain", 0, 16),),
    0x02C: (("lx", 0, 16), ("ly", 16, 16)),
    0x030: (("lz", 0, 16), ("ambient", 16, 8)),
    0x040: (("m00", 0, 16),),
    0x044: (("m01", 0, 16),),
    0x048: (("m02", 0, 16),),
    0x04C: (("m10", 0, 16),),
    0x050: (("m11", 0, 16),),
    0x054: (("m12", 0, 16),),
    0x058: (("m20", 0, 16),),
    0x05C: (("m21", 0, 16),),
    0x060: (("m22", 0, 16),),
    0x070: (("width4", 0, 10), ("height4", 16, 10)),
    0x074: (("u_scale", 0, 16), ("u_offset", 16, 16)),
    0x078: (("v_scale", 0, 16), ("v_offset", 16, 16)),
}

SIGNED_FIELDS = {"lx", "ly", "lz", "m00", "m01", "m02", "m10", "m11", "m12",
                 "m20", "m21", "m22"}


def register_writes(config):
    """Return the (address, data) writes that load config into the shadow registers."""
    writes = []
    for address, layout in REGISTER_FIELDS.items():
        data = 0
        for name, low, width in layout:
            value = getattr(config, name)
            if name in SIGNED_FIELDS:
                if not -(1 << 15) <= value < (1 << 15):
                    raise ValueError(f"{name} = {value} does not fit 16 bits")
            elif not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            data |= (value & ((1 << width) - 1)) << low
        writes.append((address, data))
    return writes


def decode_registers(registers):
    """Build a Config from a dict of register address to 32-bit data."""
    values = {}
    for address, layout in REGISTER_FIELDS.items():
        data = registers.get(address, 0)
        for name, low, width in layout:
            value = (data >> low) & ((1 << width) - 1)
            if name in SIGNED_FIELDS:
                value = wrap(value, width)
            values[name] = value
    return Config(**values)


# =============================================================================
# Frame-store texture
# =============================================================================

MASK32 = 0xFFFFFFFF


def texel(u, v, seed):
    h = (u * 0x9E3779B1 + v * 0x85EBCA77 + seed * 0xC2B2AE3D) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h & 0x3FFFFFFF


LEVELS = 4


def level_sizes(config):
    """Width and height of levels 0 to 3, each a multiple of four."""
    w4 = min(max(config.width4, 1), 512)
    h4 = min(max(config.height4, 1), 384)
    return tuple((4 * -(-w4 // (1 << level)), 4 * -(-h4 // (1 << level)))
                 for level in range(LEVELS))


@functools.lru_cache(maxsize=1 << 20)
def level_texel(sizes, level, u, v, seed):
    """Texel (u, v) of a level, the rounded mean of four texels of the level
    below it, channel by channel."""
    if level == 0:
        return texel(u, v, seed)
    width, height = sizes[level - 1]
    sums = [0, 0, 0]
    for row in (2 * v, 2 * v + 1):
        row = min(row, height - 1)
        for column in (2 * u, 2 * u + 1):
            column %= width
            for index, value in enumerate(channels(level_texel(sizes, level - 1, column, row, seed))):
                sums[index] += value
    luma, cb, cr = ((total + 2) >> 2 for total in sums)
    return (cr << 20) | (cb << 10) | luma


def fill_block(bu, bv, seed, level=0, sizes=None):
    """The 128-bit fill response for block (bu, bv) of a level."""
    u = 2 * bu
    v = 2 * bv
    if level == 0:
        return (texel(u, v, seed)
                | texel(u + 1, v, seed) << 32
                | texel(u, v + 1, seed) << 64
                | texel(u + 1, v + 1, seed) << 96)
    return (level_texel(sizes, level, u, v, seed)
            | level_texel(sizes, level, u + 1, v, seed) << 32
            | level_texel(sizes, level, u, v + 1, seed) << 64
            | level_texel(sizes, level, u + 1, v + 1, seed) << 96)


# =============================================================================
# Pixel arithmetic
# =============================================================================

# disc = (2^28 - s) >> 4 reaches 2^24 at s = 0, which does not fit its 24
# bits. It is saturated to 2^24 - 1, so the root stays within 12 bits.
DISC_MAX = (1 << 24) - 1


def cordic(x, y, z, count):
    for i in range(count):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = wrap(x, 20)
        y = wrap(y, 20)
        z &= 0xFFFF
    return x, y, z


def depth(px, py, enable=1):
    s = px * px + py * py
    inside = int(bool(enable) and s < (1 << 28))
    disc = min(((1 << 28) - s) >> 4, DISC_MAX) if inside else 0
    return s, inside, disc


def setup(config, x, y):
    dx = wrap(x - config.cx, 13)
    dy = wrap(y - config.cy, 13)
    px = saturate((dx * config.inv_radius) >> 6, 16)
    py = saturate((dy * config.inv_radius) >> 6, 16)
    s, inside, disc = depth(px, py, config.enable)
    key = min(1023, ((disc >> 8) * config.key_gain) >> 16) if inside else 0
    return dx, dy, px, py, s, inside, disc, key


def rotate(config, px, py, pz14):
    point = (px, py, pz14)
    return tuple(saturate(sum(m * p for m, p in zip(row, point)) >> 14, 18)
                 for row in config.matrix())


def shade_intensity(config, px, py, pz14):
    d = (config.lx * px + config.ly * py + config.lz * pz14) >> 20
    return min(255, config.ambient + max(0, min(255, d)))


def angles(X, Y, Z, count):
    x0 = wrap(X << 1, 20)
    y0 = wrap(Y << 1, 20)
    if x0 < 0:
        x0, y0, z0 = wrap(-x0, 20), wrap(-y0, 20), 0x8000
    else:
        z0 = 0
    m, _, lon = cordic(x0, y0, z0, count)

    _, _, lat = cordic(m, wrap(Z << 1, 20), 0, count)
    lat = wrap(lat, 16)
    return lon, m, lat


def source_coordinates(config, lon, lat):
    width = config.width
    height = config.height

    ua = (lon * config.u_scale) >> 16
    ub = (ua + config.u_offset) & 0x1FFFF
    if ub >= 16 * width:
        ub -= 16 * width

    la = min(max(lat + 0x4000, 0), 0x8000)
    va = (la * config.v_scale) >> 15
    vb = min(va + config.v_offset, 16 * (height - 1))
    return {"ua": ua, "ub": ub, "la": la, "va": va, "vb": vb}


def level_bias(level):
    """Half a texel of the level less half a source texel, in sixteenths of a
    source texel, so that every level puts a texel's value at its centre."""
    return 8 * ((1 << level) - 1)


def level_quad(config, ub, vb, level):
    """Quad of a level. The column keeps bits 14:0 of the biased source
    column, and u1 wraps at 2^(11 - L) as well as at the level's width, so
    that a level-L block column stays below 2^(10 - L) under any longitude
    mapping."""
    width, height = level_sizes(config)[level]
    bias = level_bias(level)
    ul = ub - bias
    if ul < 0:
        ul += 16 * config.width
    ul = (ul & 0x7FFF) >> level
    vl = min(max(vb - bias, 0) >> level, 16 * (height - 1))
    u0 = (ul >> 4) & 0x7FF
    v0 = (vl >> 4) & 0x7FF
    u1 = 0 if u0 + 1 == width else (u0 + 1) & (0x7FF >> level)
    v1 = 0 if v0 + 1 == height else v0 + 1
    return {"level": level, "ul": ul, "vl": vl, "u0": u0, "v0": v0, "u1": u1, "v1": v1,
            "fu": ul & 0xF, "fv": vl & 0xF}


def address(config, lon, lat, level=0):
    result = source_coordinates(config, lon, lat)
    result.update(level_quad(config, result["ub"], result["vb"], level))
    return result


# =============================================================================
# Level of detail
# =============================================================================

SPAN = 8
LEAD = 2

# A level rises when the step exceeds 0.5 texel per pixel of its own,
# 2^LIMIT_LOG2 sixteenths of a level-0 texel over a span
LIMIT_LOG2 = 6


def span_step(width, earlier, later):
    """Largest of |du| and |dv| between two coordinates, in sixteenths of a
    source texel, with du taken the short way round the longitude wrap."""
    du = later[0] - earlier[0]
    if du >= 8 * width:
        du -= 16 * width
    elif du < -8 * width:
        du += 16 * width
    return max(abs(du), abs(later[1] - earlier[1]))


def next_level(level, step):
    """Rise above 0.5 texel per pixel of the level, fall below 0.8 of the
    limit of the level below."""
    if level < LEVELS - 1 and step > 1 << (LIMIT_LOG2 + level):
        while level < LEVELS - 1 and step > 1 << (LIMIT_LOG2 + level):
            level += 1
        return level
    while level > 0 and 5 * step < 1 << (LIMIT_LOG2 + 1 + level):
        level -= 1
    return level


class LevelTracker:
    """Level of each coordinate of a line, decided at every span start from
    the step between the coordinates LEAD and LEAD + SPAN before it. A line
    starts at the carried level, the one that the first decision of the
    line before left, and a frame's first line starts at level 0."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.index = 0
        self.level = 0
        self.carried = 0
        self.decided = False
        self.samples = {}

    def advance(self, width, sof, sol, inside, ub, vb):
        if sof:
            self.carried = 0
        if sol:
            self.index = 0
            self.level = self.carried
            self.decided = False
            self.samples = {}
        index = self.index
        if index % SPAN == 0 and index >= 2 * SPAN:
            later = self.samples.get(index - LEAD)
            earlier = self.samples.get(index - LEAD - SPAN)
            if later is not None and earlier is not None:
                self.level = next_level(self.level, span_step(width, earlier, later))
                if not self.decided:
                    self.carried = self.level
                    self.decided = True
        if index % SPAN == SPAN - LEAD:
            self.samples.pop(index - 2 * SPAN, None)
            if inside:
                self.samples[index] = (ub, vb)
            else:
                self.samples.pop(index, None)
        self.index += 1
        return self.level


def channels(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF


def bilinear(t00, t10, t01, t11, fu, fv):
    result = []
    for c00, c10, c01, c11 in zip(channels(t00), channels(t10),
                                  channels(t01), channels(t11)):
        h0 = c00 * (16 - fu) + c10 * fu
        h1 = c01 * (16 - fu) + c11 * fu
        result.append((h0 * (16 - fv) + h1 * fv + 128) >> 8)
    return tuple(result)


def shade(filtered, intensity, key):
    fy, fcb, fcr = filtered
    luma = 64 + (((fy - 64) * intensity) >> 8)
    cb = 512 + (((fcb - 512) * intensity) >> 8)
    cr = 512 + (((fcr - 512) * intensity) >> 8)
    return (key << 30) | (cr << 20) | (cb << 10) | luma


def geometry(config, x, y, count=None):
    """Every value of the pixel at (x, y) up to its source coordinates ub
    and vb, which do not depend on the level."""
    if count is None:
        count = iterations()

    dx, dy, px, py, s, inside, disc, key = setup(config, x, y)
    pz = math.isqrt(disc)
    pz14 = pz << 2
    X, Y, Z = rotate(config, px, py, pz14)
    intensity = shade_intensity(config, px, py, pz14)
    lon, m, lat = angles(X, Y, Z, count)

    result = {"x": x, "y": y, "dx": dx, "dy": dy, "px": px, "py": py,
              "s": s, "inside": inside, "disc": disc, "key": key, "pz": pz,
              "X": X, "Y": Y, "Z": Z, "intensity": intensity,
              "lon": lon, "m": m, "lat": lat}
    result.update(source_coordinates(config, lon, lat))
    return result


def texture(config, result, seed, level):
    """Complete a geometry result with the quad of its level, the texels
    and the output pixel. The texels are None for a background pixel, which
    reads none."""
    quad = level_quad(config, result["ub"], result["vb"], level)
    result.update(quad)

    if result["inside"]:
        sizes = level_sizes(config)
        u0, u1, v0, v1 = quad["u0"], quad["u1"], quad["v0"], quad["v1"]
        t00 = level_texel(sizes, level, u0, v0, seed)
        t10 = level_texel(sizes, level, u1, v0, seed)
        t01 = level_texel(sizes, level, u0, v1, seed)
        t11 = level_texel(sizes, level, u1, v1, seed)
        filtered = bilinear(t00, t10, t01, t11, quad["fu"], quad["fv"])
        pix_data = shade(filtered, result["intensity"], result["key"])
    else:
        t00 = t10 = t01 = t11 = None
        filtered = None
        pix_data = BACKGROUND

    result.update({"t00": t00, "t10": t10, "t01": t01, "t11": t11,
                   "filtered": filtered, "pix_data": pix_data})
    return result


def trace(config, x, y, seed, count=None, level=0):
    """Every intermediate value of the pixel at (x, y), stage by stage, read
    at the given level."""
    return texture(config, geometry(config, x, y, count), seed, level)


def pixel(config, x, y, seed, count=None, level=0):
    return trace(config, x, y, seed, count, level)["pix_data"]


class Raster:
    """Coordinates in input order, each read at the level that its line
    gives it."""

    def __init__(self, count=None):
        self.count = count
        self.levels = LevelTracker()

    def reset(self):
        self.levels.reset()

    def trace(self, config, word, seed):
        x, y = split_raster_word(word)
        result = geometry(config, x, y, self.count)
        sof = (word >> 25) & 1
        sol = (word >> 27) & 1
        level = self.levels.advance(config.width, sof, sol, result["inside"], result["ub"], result["vb"])
        return texture(config, result, seed, level)


def quad_blocks(result):
    """Block coordinates (bu, bv) at the pixel's level of the texels of a
    traced pixel, by bank order."""
    us = (result["u0"], result["u1"])
    vs = (result["v0"], result["v1"])
    return [(u >> 1, v >> 1) for v in vs for u in us]


# =============================================================================
# Raster coordinate word
# =============================================================================

def raster_word(x, y, *, field=0, sof=0, eof=0, sol=0, eol=0):
    return ((x & 0xFFF) | (y & 0xFFF) << 12 | field << 24 | sof << 25
            | eof << 26 | sol << 27 | eol << 28)


def split_raster_word(word):
    return word & 0xFFF, (word >> 12) & 0xFFF


# =============================================================================
# Case replay
# =============================================================================

def replay_case(case_file, count=None):
    """Yield (config, seed, raster word) for each coordinate of a case.hex file."""
    shadow = {}
    working = Config()
    seed = 0
    for line in Path(case_file).read_text().splitlines():
        line = line.split("//")[0].strip().replace("_", "")
        if not line:
            continue
        word = int(line, 16)
        command = word >> 56
        if command == 0x01:
            shadow[(word >> 32) & 0xFFF] = word & MASK32
        elif command == 0x02:
            working = decode_registers(shadow)
        elif command == 0x03:
            yield working, seed, word & MASK32
        elif command == 0x04:
            seed = word & MASK32
        elif command in (0x05, 0x06):
            pass
        elif command == 0xFF:
            return
        else:
            raise ValueError(f"unknown case word {line}")


def replay_traces(case_file, count=None):
    """Yield (config, seed, raster word, trace) for each coordinate of a
    case.hex file, each traced at its level."""
    raster = Raster(count)
    for config, seed, word in replay_case(case_file, count):
        yield config, seed, word, raster.trace(config, word, seed)


def main():
    parser = argparse.ArgumentParser(
        description="Print every intermediate value of one pixel.")
    parser.add_argument("case", help="case folder or case.hex")
    parser.add_argument("index", type=int, nargs="+",
                        help="index of the raster coordinate in the case")
    arguments = parser.parse_args()

    case_file = Path(arguments.case)
    if case_file.is_dir():
        case_file = case_file / "case.hex"

    wanted = set(arguments.index)
    for index, (config, seed, word, result) in enumerate(replay_traces(case_file)):
        if index in wanted:
            print(f"coordinate {index}: rin_data {word:08x}")
            for name, value in result.items():
                if isinstance(value, int) and name.startswith(("t", "pix")):
                    value = f"{value:#x}"
                print(f"  {name:<10} {value}")


if __name__ == "__main__":
    main()
