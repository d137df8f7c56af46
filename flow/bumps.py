"""Bump array of a level and the M9 points that feed each bump, for sign-off's power sources.

Usage: openroad -python -exit flow/bumps.py DATABASE [--toml]

The array has a 50 um pitch in x and y with VDD and VSS in a checkerboard, is centred on
the die, and holds only sites whose 25 um pad lies wholly on the die. A bump feeds the
grid at points on the M9 straps of its net under its pad, every 5 um along each strap.
"""

import math
import sys

from openroad import Design, Tech

PITCH = 50.0
PAD = 25.0
POINT_STEP = 5.0
LAYER = "M9"


def sites(width, height):
    """Bump centres, with the net of each (VDD where column plus row is even)."""
    columns = int(math.floor((width - PAD) / PITCH)) + 1
    rows = int(math.floor((height - PAD) / PITCH)) + 1
    x0 = (width - (columns - 1) * PITCH) / 2
    y0 = (height - (rows - 1) * PITCH) / 2
    return [(x0 + i * PITCH, y0 + j * PITCH, "VDD" if (i + j) % 2 == 0 else "VSS")
            for j in range(rows) for i in range(columns)]


def straps(block, net_name):
    """Centre lines of the net's M9 straps: (x, y_low, y_high) in um."""
    dbu = block.getDbUnitsPerMicron()
    found = []
    net = block.findNet(net_name)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                found.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return found


def feed_points(block, x, y, net_name):
    half = PAD / 2
    count = int(PAD // POINT_STEP)
    offsets = [(k - (count - 1) / 2) * POINT_STEP for k in range(count)]
    points = []
    for strap_x, low, high in straps(block, net_name):
        if abs(strap_x - x) <= half:
            points += [(strap_x, y + dy) for dy in offsets if low <= y + dy <= high]
    return points


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu

    bumps = sites(width, height)
    sources = {"VDD": [], "VSS": []}
    print(f"# die {width:.3f} x {height:.3f} um, {len(bumps)} bumps at {PITCH:.0f} um, pads {PAD:.0f} um")
    for x, y, net in bumps:
        points = feed_points(block, x, y, net)
        if not points:
            raise SystemExit(f"no {LAYER} strap of {net} under the bump at ({x:.1f}, {y:.1f})")
        sources[net] += points
        print(f"# bump {net} at ({x:.3f}, {y:.3f}): {len(points)} points")
    if "--toml" in sys.argv:
        for net, points in sources.items():
            listed = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in points)
            print(f"sources.{net} = [{listed}]")


main()
