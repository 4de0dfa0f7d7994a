"""Two small layouts for the bad-input test of the antenna check (generated).

Each holds one gate whose poly reaches Metal1 and, through Via1 and Via2, a
Metal3 wire of 100 um, and an n+ diffusion of 1 um2 whose contact stack
rises to Metal4, where a Metal4 strap joins it to the wire's end.

  exposed    the diffusion is joined to the gate only through Metal4, so
             the Metal3 wire is etched with no diode on the gate: the check
             must fail (the kit's own deck passes it, since the net has a
             diode on some layer)
  protected  the Metal3 wire also runs over the diffusion's stack, so the
             diode is joined on Metal3: the check must pass

Usage: test_layout.py OUT_DIR   (writes exposed.gds and protected.gds)
"""
import os
import sys

import klayout.db as kdb

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, name, x0, y0, x1, y1):
    cell.shapes(layout.layer(*LAYERS[name])).insert(kdb.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Contact-to-`top` stack of pads and cuts centred at (x, y)."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    for name in order[:order.index(top) + 1]:
        half = 0.095 if name.startswith("Via") else 0.25
        box(cell, layout, name, x - half, y - half, x + half, y + half)


def build(protected):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")
    # gate: poly 0.13 um across an active strip 0.3 um wide
    box(top, layout, "Activ", 0.0, 0.0, 1.0, 0.3)
    box(top, layout, "GatPoly", 0.435, -0.2, 0.565, 0.9)
    box(top, layout, "GatPoly", 0.25, 0.6, 0.75, 1.1)
    stack(top, layout, 0.5, 0.85, "Metal3")
    # the Metal3 wire, 100 um long, ends in a stack up to Metal4
    box(top, layout, "Metal3", 0.25, 0.75, 100.5, 0.95)
    stack(top, layout, 100.25, 0.85, "Metal4")
    # the diffusion, 1 um2, with its stack 5 um above the wire's end
    box(top, layout, "Activ", 99.75, 5.35, 100.75, 6.35)
    stack(top, layout, 100.25, 5.85, "Metal4")
    box(top, layout, "Metal4", 100.0, 0.6, 100.5, 6.1)
    if protected:
        # the wire runs on to the diffusion's stack on Metal3
        box(top, layout, "Metal3", 100.15, 0.75, 100.35, 6.0)
    return layout


def main(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for name, protected in (("exposed", False), ("protected", True)):
        path = os.path.join(out_dir, f"{name}.gds")
        build(protected).write(path)
        print(f"test_layout: {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
