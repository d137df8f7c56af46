"""Small PNG of a placed level: lanes, memories, cells and pins, drawn from the database.

Usage: openroad -python -exit flow/layout_image.py DATABASE PNG WIDTH_PIXELS
"""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402

COLOURS = {"background": (255, 255, 255), "cells": (150, 150, 150), "taps": (200, 200, 200),
           "memories": (48, 100, 180), "lanes": (232, 216, 176), "lane_edges": (128, 96, 32),
           "pins": (210, 110, 20)}

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()
width = int(sys.argv[3])
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[COLOURS["background"]] * width for _ in range(height)]


def fill(box, colour, frame=None):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            edge = frame and (x in (x0, x1) or y in (y0, y1))
            row[x] = frame if edge else colour


# Blocks first, cells over the rows, pins last
instances = list(block.getInsts())
for inst in instances:
    master = inst.getMaster()
    if master.getName() == "sju_lane":
        fill(inst.getBBox(), COLOURS["lanes"], COLOURS["lane_edges"])
    elif master.isBlock():
        fill(inst.getBBox(), COLOURS["memories"])
for inst in instances:
    master = inst.getMaster()
    if not master.isBlock():
        kind = "taps" if master.getName().startswith("TAPCELL") else "cells"
        fill(inst.getBBox(), COLOURS[kind])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, COLOURS["pins"])

write_png(sys.argv[2], pixels)
