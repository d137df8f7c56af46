"""Small PNG of a placed level: lanes, memories, cells and pins, drawn from the database.

Usage: openroad -python -exit flow/layout_image.py DATABASE PNG WIDTH_PIXELS
"""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import Canvas  # noqa: E402

COLOURS = {"background": (255, 255, 255), "cells": (150, 150, 150), "taps": (200, 200, 200),
           "memories": (48, 100, 180), "lanes": (232, 216, 176), "lane_edges": (128, 96, 32),
           "pins": (210, 110, 20)}

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
canvas = Canvas(block, int(sys.argv[3]), COLOURS["background"])

# Blocks first, cells over the rows, pins last
instances = list(block.getInsts())
for inst in instances:
    master = inst.getMaster()
    if master.getName() == "sju_lane":
        canvas.fill(inst.getBBox(), COLOURS["lanes"], COLOURS["lane_edges"])
    elif master.isBlock():
        canvas.fill(inst.getBBox(), COLOURS["memories"])
for inst in instances:
    master = inst.getMaster()
    if not master.isBlock():
        kind = "taps" if master.getName().startswith("TAPCELL") else "cells"
        canvas.fill(inst.getBBox(), COLOURS[kind])
canvas.fill_pins(block, COLOURS["pins"])

canvas.write(sys.argv[2])
