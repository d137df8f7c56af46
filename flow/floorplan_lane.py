"""Lane floorplan: outline from the synthesized area, prefetch macros and pins."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import openroad
from openroad import Design, Tech

from pins import signal_bterms, snap_down, snap_up, spread_pins

level_dir = os.environ["LEVEL_DIR"]
openroad.set_thread_count(int(os.environ["THREADS"]))
tech = Tech()
design = Design(tech)
design.readDb(f"{level_dir}/2_1_netlist.odb")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
um = lambda value: value / dbu

UTILIZATION = 0.54
# The clock tree, timing repair and hold buffers add about a tenth to the scan netlist's
# cell area (57.2% after the tree on a core sized without it, run r3), and the target is
# the finished lane's.
CELL_GROWTH = 1.10
ASPECT = 2.0                # height over width, so that four lanes and the column fill a 2.5:1 top
MARGIN = 1.08               # core inset, four rows
TAP_PITCH = 25.0
X_GRID = 0.432              # eight sites and nine M5 tracks, so the lane lands on the top's tracks
Y_GRID = 0.54               # two rows


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


# Cell area as placed after scan replacement
cell_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    name = master.getName()
    if name.startswith("DFFHQN"):
        scan = db.findMaster(name.replace("DFFHQN", "SDFH"))
        master = scan if scan is not None else master
    cell_area += area(master)
macro_area = sum(area(m.getMaster()) for m in macros)
cell_area *= CELL_GROWTH

# Core size, with the taps that a core of that size needs
tap = db.findMaster(os.environ["TAP_CELL"])
row_height = um(tap.getHeight())
core_area = (cell_area + macro_area) / UTILIZATION
for _ in range(3):
    core_width = math.sqrt(core_area / ASPECT)
    rows = ASPECT * core_width / row_height
    tap_area = rows * (math.ceil(core_width / TAP_PITCH) + 1) * area(tap)
    core_area = (cell_area + tap_area + macro_area) / UTILIZATION

die_width = snap_up(math.sqrt(core_area / ASPECT) + 2 * MARGIN, X_GRID)
die_height = snap_up(ASPECT * math.sqrt(core_area / ASPECT) + 2 * MARGIN, Y_GRID)
die_width, die_height = round(die_width, 3), round(die_height, 3)
core = (MARGIN, MARGIN, die_width - MARGIN, die_height - MARGIN)
core_area_real = (core[2] - core[0]) * (core[3] - core[1])

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site {os.environ['SITE']}")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# Prefetch macros
# Both sit in the south corners, next to the refill pins, with their pin edge facing the
# lane's middle where the refill input and the leaf heads are placed. The west one is
# mirrored (MY) because the kit macro has its pins on its left edge.
core_box = block.getCoreArea()
macros.sort(key=lambda inst: inst.getName())
if len(macros) != 2 or any(m.getMaster().getName() != "fakeregfile_128x64" for m in macros):
    raise RuntimeError(f"expected two fakeregfile_128x64, found {[m.getName() for m in macros]}")
site_width = tap.getWidth()
west, east = macros
# place_macro moves each macro by the few nanometres that put its pins on the routing
# tracks, which a mirrored kit macro loses. Off the tracks, the detailed router finds no
# way into some of the stacked pins (DRT-0255).
east_x = snap_down(core_box.xMax() - east.getMaster().getWidth() - core_box.xMin(), site_width)
for inst, x, orient in ((west, core_box.xMin(), "MY"), (east, core_box.xMin() + east_x, "R0")):
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} "
                         f"-location {{{um(x)} {um(core_box.yMin())}}} -orientation {orient}")
for inst in macros:
    inst.setPlacementStatus("FIRM")

# Pins
# Wide ports on the south edge: refill beat in the west half, join stream in the east half,
# data bit 0 westmost, then valid and ready. Narrow ports on the north edge.
m5 = db.getTech().findLayer("M5")
die = block.getDieArea()
middle = (die.xMin() + die.xMax()) // 2
refill = signal_bterms(block, r"rf_data\[\d+\]") + signal_bterms(block, r"rf_(valid|error|credit)")
join = signal_bterms(block, r"join_data\[\d+\]") + signal_bterms(block, r"join_valid") + \
    signal_bterms(block, r"join_ready")
south = {b.getName() for b in refill + join}
north = [b for b in signal_bterms(block, r".*") if b.getName() not in south]
spread_pins(block, refill, m5, "south", die.xMin(), middle)
spread_pins(block, join, m5, "south", middle, die.xMax())
spread_pins(block, north, m5, "north", die.xMin(), die.xMax())

design.writeDb(f"{level_dir}/2_2_macros_pins.odb")

report = f"""Lane floorplan
cells with the growth allowance {cell_area:7.1f} um2
taps (estimate)               {tap_area:9.1f} um2
macros ({len(macros)})                    {macro_area:9.1f} um2
target utilization            {UTILIZATION:9.2f}
die                           {die_width:.3f} x {die_height:.3f} um
core                          {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area_real:.1f} um2)
utilization at this core      {(cell_area + tap_area + macro_area) / core_area_real:9.3f}
macro {west.getName()} MY at ({um(west.getLocation()[0]):.3f}, {um(west.getLocation()[1]):.3f})
macro {east.getName()} R0 at ({um(east.getLocation()[0]):.3f}, {um(east.getLocation()[1]):.3f})
pins south {len(refill) + len(join)}, north {len(north)}
"""
os.makedirs(f"{level_dir}/reports", exist_ok=True)
with open(f"{level_dir}/reports/floorplan.txt", "w") as handle:
    handle.write(report)
print(report)
