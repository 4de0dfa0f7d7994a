#!/usr/bin/env python3
# =============================================================================
# abstract_lef.py           L outline, notch and antenna areas in the abstract
# =============================================================================

import argparse
import json
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Antenna areas of the kit's cells
# -----------------------------------------------------------------------------

def antenna_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    areas[(macro, pin)][kind] += float(words[1])
    return areas


def subtract(rect, hole):
    """Rectangles that cover rect less hole."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    h0, k0, h1, k1 = max(h0, x0), max(k0, y0), min(h1, x1), min(k1, y1)
    pieces = [(x0, y0, x1, k0), (x0, k1, x1, y1), (x0, k0, h0, k1), (h1, k0, x1, k1)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def supply_pads(text):
    pads = []
    for pin in re.finditer(r"^  PIN (\S+)\n    DIRECTION \S+ ;\n    USE (?:POWER|GROUND) ;\n(.*?)^  END \1$", text, re.M | re.S):
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", pin.group(2)):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                pads.append((layer, tuple(float(value) for value in rect)))
    return pads


# -----------------------------------------------------------------------------
# Fix-up
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs of the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.facts) as handle:
        facts = json.load(handle)
    with open(args.raw) as handle:
        text = handle.read()
    areas = antenna_areas(args.lef)

    x0, y0, x1, y1 = facts["die"]
    notch_x, notch_y = facts["notch"]
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size or abs(float(size.group(1)) - (x1 - x0)) > 0.001 or abs(float(size.group(2)) - (y1 - y0)) > 0.001:
        fail(f"the raw abstract's size does not match the die {x1 - x0:.3f} x {y1 - y0:.3f} um")

    # Each signal pin gets the gate area that hangs on its net inside the
    # block, and the diffusion area of its driver and diodes. The block's
    # own wires to those pins are not counted.
    missing = []
    def add_antenna(match):
        name = match.group(1)
        if name not in facts["ports"]:
            return match.group(0)
        gate = diff = 0.0
        for master, mterm, _ in facts["ports"][name]:
            if (master, mterm) not in areas:
                missing.append(f"{master}/{mterm}")
                continue
            gate += areas[(master, mterm)]["gate"]
            diff += areas[(master, mterm)]["diff"]
        lines = ""
        if diff > 0:
            lines += f"    ANTENNADIFFAREA {diff:.4f} ;\n"
        if gate > 0:
            lines += f"    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA {gate:.4f} ;\n"
        return match.group(0) + lines
    text = re.sub(r"^  PIN (\S+)\n    DIRECTION \S+ ;\n    USE \S+ ;\n", add_antenna, text, flags=re.M)
    if missing:
        fail(f"no antenna data for {', '.join(sorted(set(missing))[:5])}")

    # The notch is obstructed on every routing layer, and the overlap layer
    # gives the L, so that a placer can put the frame-store controller into
    # the notch.
    notch = f"     RECT  {notch_x:g} {notch_y:g} {x1:g} {y1:g} ;\n"
    layers = re.findall(r"^    LAYER (\S+) ;\n", text.split("\n  OBS\n", 1)[1] if "\n  OBS\n" in text else "", re.M)
    if not layers:
        fail("the raw abstract has no obstructions")
    for layer in ROUTING_LAYERS:
        if layer in layers:
            block = re.search(rf"\n    LAYER {layer} ;\n((?:     RECT .*\n)*)", text)
            if notch not in block.group(1):
                text = text[:block.end(0) - len(block.group(1))] + notch + text[block.end(0) - len(block.group(1)):]
        else:
            text = text.replace("\n  OBS\n", f"\n  OBS\n    LAYER {layer} ;\n{notch}", 1)
    # The generator merges the TopMetal1 straps into obstructions that cover
    # the tap pads as well, where the chip's TopVia2 must land, so the pads
    # are cut out of them.
    pads = supply_pads(text)
    if len(pads) != len(facts["taps"]):
        fail(f"{len(pads)} supply pads in the raw abstract, {len(facts['taps'])} tap points")
    for layer in {layer for layer, _ in pads}:
        block = re.search(rf"(\n    LAYER {layer} ;\n)((?:     RECT .*\n)+)", text.split("\n  OBS\n", 1)[1])
        if not block:
            continue
        rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(2))]
        for pad_layer, pad in pads:
            if pad_layer == layer:
                rects = [piece for rect in rects for piece in subtract(rect, pad)]
        lines = "".join(f"     RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in rects)
        head, obstructions = text.split("\n  OBS\n", 1)
        text = head + "\n  OBS\n" + obstructions.replace(block.group(0), block.group(1) + lines, 1)

    outline = [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]
    polygon = " ".join(f"{x:g} {y:g}" for x, y in outline)
    text = text.replace("\n  OBS\n", f"\n  OBS\n    LAYER OVERLAP ;\n     POLYGON  {polygon} ;\n", 1)

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/handoff (make handoff) from the final database. Do not edit.\n")
        handle.write(text)
    print(f"written {args.out}: {len(facts['ports'])} signal pins with antenna areas, notch obstructed on "
          f"{len(ROUTING_LAYERS)} layers, L outline on OVERLAP, {len(pads)} supply pads clear of obstructions")


if __name__ == "__main__":
    main()
