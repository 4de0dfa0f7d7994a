#!/usr/bin/env python3
# =============================================================================
# frames.py                 frames of the line rate runs
# =============================================================================

import math
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(REPOSITORY / "model" / "throughput"))

import dve_model as model
from gen_cases import spin
from geometry import orientation, rotation_x, rotation_z

REGISTER_NAMES = {
    0x004: "CTRL", 0x020: "CENTER", 0x024: "INV_RADIUS", 0x028: "KEY_GAIN",
    0x02C: "LIGHT_XY", 0x030: "LIGHT_Z", 0x040: "M00", 0x044: "M01", 0x048: "M02",
    0x04C: "M10", 0x050: "M11", 0x054: "M12", 0x058: "M20", 0x05C: "M21",
    0x060: "M22", 0x070: "TEX_SIZE", 0x074: "U_MAP", 0x078: "V_MAP",
}
ORDERS = ("due", "oldest")
TEXTURE_SEED = 0x44

# -----------------------------------------------------------------------------
# Configurations
# -----------------------------------------------------------------------------

def workload(frame):
    """The testbench's workload sphere at spin step frame."""
    return model.register_writes(model.make_config(
        radius=1100, centre=(960, 540), width=2048, height=1024,
        rotation_matrix=spin(frame, tilt=0.4, step=0.37),
        light=(0.35, -0.45, 0.82), ambient=32, key_gain=8192))


def orientation_frame(spin_deg, tilt_deg, roll_deg):
    """The throughput record's frames: radius 1100 over 2048 x 1024."""
    matrix = orientation(spin_deg, tilt_deg, roll_deg).tolist()
    return model.register_writes(model.make_config(
        radius=1100, centre=(960, 540), width=2048, height=1024, rotation_matrix=matrix,
        light=(0.35, -0.45, 0.82), ambient=32, key_gain=8192))


# Radius 540 over a 1920 x 1080 source, pole up and turned about the polar
# axis by spin_deg (GLOBE_42 at 42.048 degrees), then tilted about the raster
# x axis and rolled in the raster plane
def globe(spin_deg, tilt_deg=0.0, roll_deg=0.0):
    c = math.cos(math.radians(spin_deg))
    s = math.sin(math.radians(spin_deg))
    upright = np.array([[c, 0.0, -s], [s, 0.0, c], [0.0, -1.0, 0.0]])
    matrix = (upright @ rotation_x(math.radians(tilt_deg)) @ rotation_z(math.radians(roll_deg)).T).tolist()
    return model.register_writes(model.make_config(
        radius=540, centre=(960, 540), width=1920, height=1080, rotation_matrix=matrix,
        light=(-0.3, -0.4, 0.866), ambient=48, key_gain=12000))


def registers(text):
    values = {}
    for item in text.split():
        name, value = item.split("=")
        values[name] = int(value, 16)
    address = {name: number for number, name in REGISTER_NAMES.items()}
    return sorted((address[name], value) for name, value in values.items())


GLOBE_42 = registers(
    "CTRL=1 CENTER=021C03C0 INV_RADIUS=0796 KEY_GAIN=2EE0 LIGHT_XY=E666ECCD LIGHT_Z=0030376D "
    "M00=2F86 M01=0000 M02=D523 M10=2ADD M11=0000 M12=2F86 M20=0000 M21=969B M22=0000 "
    "TEX_SIZE=010E01E0 U_MAP=00007800 V_MAP=00004370")
POLE_247 = registers(
    "CTRL=1 CENTER=021C03C0 INV_RADIUS=0796 KEY_GAIN=2EE0 LIGHT_XY=E666ECCD LIGHT_Z=0030376D "
    "M00=E6FE M01=3AEA M02=0000 M10=C516 M11=E6FE M12=0000 M20=0000 M21=0000 M22=6965 "
    "TEX_SIZE=010E01E0 U_MAP=00007800 V_MAP=00004370")

# name, first line, last line, register writes
FRAMES = (
    ("workload_spin0", 0, 1079, workload(0)),
    ("workload_spin1", 0, 1079, workload(1)),
    ("workload_spin2", 0, 1079, workload(2)),
    ("globe_42", 0, 1079, GLOBE_42),
    ("globe_42_lines_236_247", 236, 247, GLOBE_42),
    ("globe_0", 0, 1079, globe(0.0)),
    ("globe_120", 0, 1079, globe(120.0)),
    ("globe_300", 0, 1079, globe(300.0)),
    ("globe_pole_247", 0, 1079, POLE_247),
    ("globe_42_tilt30_roll15", 0, 1079, globe(42.048, 30.0, 15.0)),
    ("upright", 0, 1079, orientation_frame(0.0, 0.0, 0.0)),
    ("tilted", 0, 1079, orientation_frame(40.0, 35.0, 0.0)),
    ("oblique", 0, 1079, orientation_frame(80.0, 20.0, 45.0)),
    ("sideways", 0, 1079, orientation_frame(120.0, 0.0, 90.0)),
)


def centre_step(writes):
    config = model.decode_registers(dict(writes))
    radius = 2.0 ** 20 / config.inv_radius
    return config.u_scale / 16.0 / (2.0 * math.pi * radius)


def plusargs(writes):
    return " ".join("+%s=%08X" % (REGISTER_NAMES[address], value) for address, value in writes)


# -----------------------------------------------------------------------------
# List: name, first line, last line, fill order, plusargs
# -----------------------------------------------------------------------------

def main():
    for name, first, last, writes in FRAMES:
        for order in ORDERS:
            print("%s.%s %d %d +first_line=%d +last_line=%d +fill_order=%s +texture_seed=%X %s"
                  % (name, order, first, last, first, last, order, TEXTURE_SEED, plusargs(writes)))


if __name__ == "__main__":
    main()
