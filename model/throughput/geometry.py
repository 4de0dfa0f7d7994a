# ---------------------------------------------------------------------------
# geometry.py  Texel quad block coordinates of raster pixels
# ---------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

RASTER_WIDTH = 1920
RASTER_HEIGHT = 1080


# ---------------------------------------------------------------------------
# Rotations
# ---------------------------------------------------------------------------

def rotation_x(angle):
    c, s = math.cos(angle), math.sin(angle)
    return np.array([[1, 0, 0], [0, c, -s], [0, s, c]])


def rotation_z(angle):
    c, s = math.cos(angle), math.sin(angle)
    return np.array([[c, -s, 0], [s, c, 0], [0, 0, 1]])


# Raster axes are x right, y down and z toward the viewer. The rest
# orientation puts the north pole up and longitude zero at the viewer.
REST = np.array([[0.0, 0.0, 1.0],
                 [1.0, 0.0, 0.0],
                 [0.0, -1.0, 0.0]])


def orientation(spin_deg=0.0, tilt_deg=0.0, roll_deg=0.0):
    """Spin about the polar axis, tilt the pole toward the viewer, then roll
    the whole sphere in the raster plane."""
    spin = rotation_z(math.radians(spin_deg))
    tilt = rotation_x(math.radians(tilt_deg))
    roll = rotation_z(math.radians(roll_deg))
    return spin @ REST @ tilt @ roll.T


# ---------------------------------------------------------------------------
# Effect configuration
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Effect:
    radius: float
    center_x: float = 960.0
    center_y: float = 540.0
    texture_width: int = 2048
    texture_height: int = 1024
    texels_per_turn: float = 0.0
    v_offset_texels: float = 0.0
    spin_deg: float = 0.0
    tilt_deg: float = 0.0
    roll_deg: float = 0.0

    @property
    def turn(self):
        return self.texels_per_turn or float(self.texture_width)

    def center_step(self):
        """Horizontal texel step per raster pixel at the sphere centre, rest
        orientation."""
        return self.turn / (2.0 * math.pi * self.radius)


# ---------------------------------------------------------------------------
# Quad origins
# ---------------------------------------------------------------------------

def texel_fixed(effect, line):
    """Return inside flag and the texel coordinates ub and vb, in sixteenths
    of a texel, for every pixel of one raster line.

    Floating point stands in for the fixed-point datapath. A texel
    coordinate can differ by one LSB from the RTL near a texel edge, which
    moves a quad by at most one texel and leaves the block traffic as it is.
    """
    x = np.arange(RASTER_WIDTH, dtype=np.float64)
    px = (x - effect.center_x) / effect.radius
    py = np.full_like(px, (line - effect.center_y) / effect.radius)
    radial = px * px + py * py
    inside = radial < 1.0
    pz = np.sqrt(np.where(inside, 1.0 - radial, 0.0))

    matrix = orientation(effect.spin_deg, effect.tilt_deg, effect.roll_deg)
    rotated = matrix @ np.vstack([px, py, pz])
    big_x, big_y, big_z = rotated

    # Longitude and latitude in turns
    longitude = np.mod(np.arctan2(big_y, big_x) / (2.0 * math.pi), 1.0)
    latitude = np.arctan2(big_z, np.hypot(big_x, big_y)) / (2.0 * math.pi)

    width = effect.texture_width
    height = effect.texture_height
    u_fixed = np.floor(longitude * effect.turn * 16.0)
    u_fixed = np.mod(u_fixed, 16 * width)
    v_fixed = np.floor((latitude + 0.25) * 2.0 * height * 16.0)
    v_fixed = v_fixed + 16.0 * effect.v_offset_texels
    v_fixed = np.minimum(v_fixed, 16 * (height - 1))
    return inside, u_fixed.astype(np.int64), v_fixed.astype(np.int64)


def quad_origins(effect, line):
    """Return inside flag, u0 and v0 for every pixel of one raster line."""
    inside, u_fixed, v_fixed = texel_fixed(effect, line)
    return inside, u_fixed // 16, v_fixed // 16


def quad_blocks(effect, line):
    """Block coordinates of the up to four lines of each pixel's quad.

    Returns inside and arrays bu, bv of shape (pixels, 4), with -1 where a
    block repeats an earlier one of the same quad.
    """
    inside, u0, v0 = quad_origins(effect, line)
    width = effect.texture_width
    height = effect.texture_height
    u1 = np.where(u0 + 1 == width, 0, u0 + 1)
    v1 = np.where(v0 + 1 == height, 0, v0 + 1)

    bu = np.stack([u0 >> 1, u1 >> 1, u0 >> 1, u1 >> 1], axis=1)
    bv = np.stack([v0 >> 1, v0 >> 1, v1 >> 1, v1 >> 1], axis=1)

    # Drop repeats: an even u0 keeps both columns in one block
    same_column = (u0 & 1) == 0
    same_row = (v0 & 1) == 0
    keep = np.ones_like(bu, dtype=bool)
    keep[:, 1] = ~same_column
    keep[:, 2] = ~same_row
    keep[:, 3] = ~same_column & ~same_row
    keep &= inside[:, None]
    bu = np.where(keep, bu, -1)
    bv = np.where(keep, bv, -1)
    return inside, bu, bv
