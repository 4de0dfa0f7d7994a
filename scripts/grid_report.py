#!/usr/bin/env python3
# =============================================================================
# grid_report.py            drop and EM report with drop maps
# =============================================================================

import argparse
import os
import re
import sys
import zlib
import struct

import numpy

SUPPLY_V = 1.08
BIN_UM = 10.0
LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1"]

# The solver spreads a macro's current evenly over the nodes of its supply
# pins, because the SRAM LEF is an abstract. The grid reaches Metal4 and
# Via4 only at those pins, so their figures are estimates.
ESTIMATED_LAYERS = {"Metal4", "Via4"}


def fail(message):
    print(f"GRID REPORT FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_power_header(path):
    fields = {"file": path}
    for line in read_text(path).splitlines():
        if not line.startswith("#"):
            break
        match = re.match(r"# power_w (\S+) macro_w (\S+) pins (\d+) annotated (\d+)", line)
        if match:
            fields["power_w"] = float(match.group(1))
            fields["macro_w"] = float(match.group(2))
            fields["pins"] = int(match.group(3))
            fields["annotated"] = int(match.group(4))
            continue
        key, _, value = line[2:].partition(" ")
        fields[key] = value
    if "power_w" not in fields:
        fail(f"{path} has no power line")
    return fields


def read_drop_summary(path):
    rows = {}
    scale = None
    limit = None
    for line in read_text(path).splitlines():
        match = re.match(r"Static drop of .* at (\S+) times the load, limit (\S+)% of", line)
        if match:
            scale = float(match.group(1))
            limit = float(match.group(2))
        fields = line.split()
        if len(fields) == 10 and fields[0] in ("peak", "sustained") and fields[1] in ("VDD", "VSS"):
            rows[(fields[0], fields[1])] = {
                "power_mw": float(fields[2]), "drop_mv": float(fields[3]), "drop_pct": float(fields[4]),
                "mean_mv": float(fields[5]), "x": float(fields[6]), "y": float(fields[7]), "instance": fields[8],
                "master": fields[9]}
    if scale is None or len(rows) != 4:
        fail(f"{path} does not hold the four drop figures")
    return scale, limit, rows


def read_em(path):
    rows = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[0] in LAYERS:
            rows[fields[0]] = {
                "segments": int(fields[1]), "worst_ma": float(fields[2]), "limit_ma": float(fields[3]),
                "use_pct": float(fields[4]), "x": float(fields[5]), "y": float(fields[6]), "over": int(fields[7])}
    if "Metal1" not in rows or "TopMetal1" not in rows:
        fail(f"{path} holds no layer figures")
    return rows


def read_taps(path):
    taps = []
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("VDD", "VSS"):
            taps.append({"net": fields[0], "x": float(fields[1]), "y": float(fields[2]),
                         "ma": float(fields[3]), "cuts": int(fields[4]), "use_pct": float(fields[5])})
    if len(taps) != 12:
        fail(f"{path} holds {len(taps)} taps, not 12")
    return taps


def read_voltages(path, net):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    data = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    if data.ndim != 2 or len(data) == 0:
        fail(f"{path} holds no voltage")
    drop = SUPPLY_V - data[:, 2] if net == "VDD" else data[:, 2]
    return data[:, 0], data[:, 1], 1e3 * drop


# -----------------------------------------------------------------------------
# Drop map
# -----------------------------------------------------------------------------

# Digits and a few letters, 3 x 5 pixels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111",
}


def colour(fraction):
    # Blue through green and yellow to red
    stops = numpy.array([[40, 60, 200], [40, 190, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * stops[low] + weight * stops[low + 1]).astype(numpy.uint8)


def draw_text(image, x, y, text, scale=2):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 0
        x += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Worst drop of the cell pins in each 10 um bin, scaled from zero to the
# limit, so that red means the limit is reached. Bins without a pin stay white.
def drop_map(path, x, y, drop_mv, limit_mv, net):
    columns = int(numpy.ceil(x.max() / BIN_UM)) + 1
    rows = int(numpy.ceil(y.max() / BIN_UM)) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    column_index = (x / BIN_UM).astype(int)
    row_index = (y / BIN_UM).astype(int)
    order = numpy.argsort(drop_mv)
    worst[row_index[order], column_index[order]] = drop_mv[order]
    worst = worst[::-1]

    margin = 8
    top = 20
    bar = 60
    image = numpy.full((rows + top + margin + 16, columns + 2 * margin + bar, 3), 255, dtype=numpy.uint8)
    filled = ~numpy.isnan(worst)
    region = image[top:top + rows, margin:margin + columns]
    region[filled] = colour(worst[filled] / limit_mv)

    bar_x = margin + columns + 12
    for row in range(rows):
        image[top + row, bar_x:bar_x + 12] = colour(numpy.array(1.0 - row / max(rows - 1, 1)))
    label = f"{limit_mv:.1f}mV"
    draw_text(image, image.shape[1] - 4 - 8 * len(label), 4, label)
    draw_text(image, bar_x, top + rows + 4, "0")
    draw_text(image, margin, top + rows + 4, net)
    write_png(path, image.repeat(2, axis=0).repeat(2, axis=1))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="output folder of ir_report.tcl")
    parser.add_argument("--em", required=True, help="output folder of em_grid.tcl")
    parser.add_argument("--peak", required=True, help="peak power file of grid_power.tcl")
    parser.add_argument("--sustained", required=True, help="sustained power file of grid_power.tcl")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", help="name of the run that built the layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    scale, limit_pct, drops = read_drop_summary(os.path.join(args.ir, "ir_summary.rpt"))
    loads = {"peak": read_power_header(args.peak), "sustained": read_power_header(args.sustained)}
    em = {net: read_em(os.path.join(args.em, f"em_{net}.rpt")) for net in ("VDD", "VSS")}
    taps = read_taps(os.path.join(args.em, "taps.rpt"))
    limit_mv = 10.0 * limit_pct * SUPPLY_V

    pictures = {}
    for net in ("VDD", "VSS"):
        x, y, drop_mv = read_voltages(os.path.join(args.ir, f"peak_{net}.csv"), net)
        pictures[net] = f"drop_map_{net}.png"
        drop_map(os.path.join(args.out, pictures[net]), x, y, drop_mv, limit_mv, net)

    failures = []
    for folder in (args.ir, args.em):
        failures += [line for line in read_text(os.path.join(folder, "failures.txt")).splitlines() if line]
    lines = []
    add = lines.append
    add("=" * 40)
    add("Supply grid drop and EM report")
    add("=" * 40)
    add("")
    source = f"{args.odb} of run {args.run}" if args.run else args.odb
    add(f"Generated by scripts/grid_report.py (make reports) from {source}.")
    add("")
    add("1 Loads")
    add("=======")
    add("")
    add("Table 1 gives the power of each load case and the share of pins whose")
    add("activity the workload simulation annotated. Every figure below is taken")
    add(f"at {scale:.2f} times the load. The SRAM power comes from the kit's slow")
    add("Liberty model, which gives one energy per pin event and no leakage, and")
    add("is an estimate.")
    add("")
    rule = "=========  ==========  ==============  =========  ========================================"
    add(rule)
    add("Load       Power (mW)  SRAM (mW)       Annotated  Activity")
    add(rule)
    for name, load in loads.items():
        share = 100.0 * load["annotated"] / load["pins"]
        add(f"{name:<9}  {1e3 * load['power_w']:10.2f}  {1e3 * load['macro_w']:8.2f} (est)  "
            f"{share:8.1f}%  {load.get('activity', '')}")
    add(rule)
    add("")
    add(f"Parasitics are {loads['peak'].get('parasitics', 'not named')}. The peak load is the workload's marked")
    add("window and the sustained load the whole workload run.")
    add("")
    add("2 Static drop")
    add("=============")
    add("")
    add(f"The limit is {limit_pct:.2f}% of {SUPPLY_V:.2f} V ({limit_mv:.1f} mV) at {scale:.2f} times the load.")
    add("Table 2 gives the worst drop of each rail at a cell pin, with its instance")
    add("and place. A worst point on an SRAM pin rests on the macro's abstract and")
    add("is marked as an estimate.")
    add("")
    add("=========  ====  =========  ========  =========  ======================  ==================================")
    add("Load       Rail  Drop (mV)  Drop (%)  Mean (mV)  Worst point (um)        Worst instance")
    add("=========  ====  =========  ========  =========  ======================  ==================================")
    for (load, net), row in drops.items():
        instance = row["instance"] + (" (est)" if row["master"].startswith("RM_") else "")
        add(f"{load:<9}  {net:<4}  {row['drop_mv']:9.2f}  {row['drop_pct']:8.2f}  {row['mean_mv']:9.2f}  "
            f"{'(%.2f, %.2f)' % (row['x'], row['y']):<22}  {instance}")
    add("=========  ====  =========  ========  =========  ======================  ==================================")
    add("")
    for net in ("VDD", "VSS"):
        add(f".. figure:: {pictures[net]}")
        add("")
        add(f"   Worst {net} drop at peak in 10 um bins, from 0 (blue) to the limit of {limit_mv:.1f} mV (red)")
        add("")
    add("3 Electromigration")
    add("==================")
    add("")
    add("The limit is 60% of the DCCURRENTDENSITY of the technology LEF, a DC limit,")
    add("at 1.25 times peak current. The limit applies at 105 C junction for 15")
    add("years in 24/7 service. Table 3 gives the worst segment or via array of each")
    add("layer as a share of its DC limit, at peak activity. Metal4 and Via4 are")
    add("reached only at the SRAM supply pins and rest on the macro's abstract, so")
    add("they are estimates.")
    add("")
    add("============  ========  ========  =====================  ========  ========  =====================")
    add("Layer         VDD (%)   Over      VDD worst (um)         VSS (%)   Over      VSS worst (um)")
    add("============  ========  ========  =====================  ========  ========  =====================")
    for layer in LAYERS:
        cells = []
        for net in ("VDD", "VSS"):
            row = em[net].get(layer)
            if row is None:
                cells.append(f"{'-':>8}  {'-':>8}  {'-':<21}")
                continue
            cells.append(f"{row['use_pct']:8.1f}  {row['over']:8d}  {'(%.1f, %.1f)' % (row['x'], row['y']):<21}")
        if em["VDD"].get(layer) or em["VSS"].get(layer):
            name = layer + (" (est)" if layer in ESTIMATED_LAYERS else "")
            add(f"{name:<12}  {cells[0]}  {cells[1]}")
    add("============  ========  ========  =====================  ========  ========  =====================")
    add("")
    add("4 Taps")
    add("======")
    add("")
    add("Table 4 gives the current of each tap at 1.25 times peak current, with the")
    add("TopVia1 cuts under its pad and their share of the cuts' DC limit.")
    add("")
    add("====  ========  =========  =========  =========  ====  ========")
    add("Net   Edge      x (um)     y (um)     mA         Cuts  Use (%)")
    add("====  ========  =========  =========  =========  ====  ========")
    for tap in sorted(taps, key=lambda tap: (tap["net"], -tap["y"], tap["x"])):
        edge = "bottom" if tap["y"] < 100 else "top"
        add(f"{tap['net']:<4}  {edge:<8}  {tap['x']:9.2f}  {tap['y']:9.2f}  {tap['ma']:9.2f}  {tap['cuts']:4d}  {tap['use_pct']:8.1f}")
    add("====  ========  =========  =========  =========  ====  ========")
    add("")
    add("5 Result")
    add("========")
    add("")
    if failures:
        add("The drop and EM sessions failed on:")
        add("")
        for failure in failures:
            add(f"* {failure}")
    else:
        add("Every drop, segment, via and tap is within its limit.")
    add("")

    report = os.path.join(args.out, "grid_report.rst")
    with open(report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"report {report}")
    print("GRID REPORT " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
