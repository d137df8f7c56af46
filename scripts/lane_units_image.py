"""Small PNG of a lane database with its registers coloured by unit, for the specification.

Usage: openroad -python -no_splash -exit scripts/lane_units_image.py DATABASE PNG WIDTH_PIXELS

Synthesis flattens the lane, so only flip-flops keep their unit's name. Other cells are
drawn grey, and fill and tap cells are left out. The tie cells that hold the unused scan
outputs of the RTL also carry a unit's name, so only sequential cells are coloured.
"""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from png import Canvas  # noqa: E402

# Unit prefixes, first match wins, with the colour of each; the specification's legend
# follows this order.
UNITS = [
    ("u_fetch.u_input", (0, 170, 160)),
    ("u_fetch.u_prefetch", (40, 150, 200)),
    ("u_fetch.u_requests", (150, 80, 170)),
    ("u_fetch.u_heads", (60, 160, 60)),
    ("u_tree", (210, 40, 40)),
    ("u_group", (230, 200, 20)),
    ("u_output", (20, 20, 20)),
    ("u_control", (240, 120, 190)),
    ("u_fetch.u_bist", (240, 120, 190)),
]
COLOURS = {"background": (255, 255, 255), "cells": (200, 200, 200), "memories": (48, 100, 180),
           "pins": (210, 110, 20)}

if len(sys.argv) != 4:
    raise SystemExit(__doc__)
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
canvas = Canvas(block, int(sys.argv[3]), COLOURS["background"])


def unit_colour(inst):
    if inst.getMaster().isBlock() or not inst.getMaster().isSequential():
        return None
    for prefix, colour in UNITS:
        if inst.getName().startswith(prefix + "."):
            return colour
    return None


# Memories, then plain cells, then registers over them, pins last
instances = [inst for inst in block.getInsts()
             if not inst.getMaster().getName().startswith(("FILLER", "TAPCELL"))]
registers = 0
for inst in instances:
    if inst.getMaster().isBlock():
        canvas.fill(inst.getBBox(), COLOURS["memories"])
for inst in instances:
    if not inst.getMaster().isBlock() and unit_colour(inst) is None:
        canvas.fill(inst.getBBox(), COLOURS["cells"])
for inst in instances:
    colour = unit_colour(inst)
    if colour is not None:
        canvas.fill(inst.getBBox(), colour)
        registers += 1
canvas.fill_pins(block, COLOURS["pins"])

if registers == 0:
    raise SystemExit(f"no flip-flop of {sys.argv[1]} carries a unit's name")
canvas.write(sys.argv[2])
print(f"{registers} flip-flops coloured by unit, {canvas.width} x {canvas.height} pixels")
