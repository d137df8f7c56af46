"""Picture of a static IR-drop run: each cell's supply-pin drop from sign-off's
ir/NET.voltage.csv, the worst in each pixel, from blue (none) to red (the 99th
percentile of all pins and above, so that a few macro pins do not flatten the scale).

Usage: python3 scripts/ir_map.py VOLTAGE_CSV PNG WIDTH_PIXELS SUPPLY_VOLTS
"""

import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from png import write_png  # noqa: E402

path, output, width, supply = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4])
points = []
with open(path) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop = supply - volts if volts > supply / 2 else volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    raise SystemExit(f"no points in {path}")

x_max = max(x for x, _, _ in points)
y_max = max(y for _, y, _ in points)
height = max(1, int(width * y_max / x_max))
drops = sorted(drop for _, _, drop in points)
worst = drops[-1]
scale = drops[int(0.99 * (len(drops) - 1))] or worst or 1.0
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = min(width - 1, int(x / x_max * (width - 1)))
    line = min(height - 1, int((1 - y / y_max) * (height - 1)))
    if grid[line][column] is None or drop > grid[line][column]:
        grid[line][column] = drop


def colour(drop):
    if drop is None:
        return (255, 255, 255)
    share = max(0.0, min(1.0, drop / scale))
    return (int(255 * share), int(80 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))


write_png(output, [[colour(value) for value in row] for row in grid])
print(f"{len(points)} pins, worst drop {1000 * worst:.2f} mV, red from {1000 * scale:.2f} mV, "
      f"{width} x {height} pixels")
