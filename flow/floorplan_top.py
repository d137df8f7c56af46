"""Top floorplan: four lanes along the south edge, the memory column between them, pins."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
import openroad
from openroad import Design, Tech

from pins import place_pin_at, signal_bterms, snap_down, snap_up, spread_pins

level_dir = os.environ["LEVEL_DIR"]
openroad.set_thread_count(int(os.environ["THREADS"]))
tech = Tech()
design = Design(tech)
design.readDb(f"{level_dir}/2_1_netlist.odb")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
um = lambda value: value / dbu
to_dbu = lambda value: int(round(value * dbu))

ASPECT = 2.5                # die width over height
CHANNEL = 12.0              # largest south and north channel
MARGIN = 1.08               # core inset, four rows
X_GRID = 0.432              # lanes on the top's sites and M5 tracks
Y_GRID = 0.54               # two rows
LANE_GAP = 4.32             # between lanes 0 and 1, and 2 and 3: routing only
SPINE = 12.0                # between the two return-buffer columns, facing pins
DESC_CHANNEL = 6.0          # logic between the east return buffers and the descriptor macro
MACRO_CLEARANCE = 4.0       # least space between a lane and the column's macros
STACK_GAP = 1.08            # between stacked return buffers, two rows

# Blocks, found by their masters
def instances_of(master_name):
    found = [i for i in block.getInsts() if i.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


lanes = instances_of("sju_lane")
return_buffers = instances_of("fakeram7_64x256")
descriptors = instances_of("fakeram_256x128")
if len(lanes) != 4 or len(return_buffers) != 4 or len(descriptors) != 1:
    raise RuntimeError("expected 4 sju_lane, 4 fakeram7_64x256 and 1 fakeram_256x128")
descriptor = descriptors[0]

# Lane K is the one whose join_data[0] pin drives port joinK_data[0].
def lane_number(lane):
    net = lane.findITerm("join_data[0]").getNet()
    for bterm in net.getBTerms():
        if bterm.getName().endswith("_data[0]") and bterm.getName().startswith("join"):
            return int(bterm.getName()[4])
    raise RuntimeError(f"{lane.getName()} drives no join port")


lanes.sort(key=lane_number)
lane_master = lanes[0].getMaster()
lane_width, lane_height = um(lane_master.getWidth()), um(lane_master.getHeight())
rb_master = return_buffers[0].getMaster()
rb_width, rb_height = um(rb_master.getWidth()), um(rb_master.getHeight())
desc_width, desc_height = um(descriptor.getMaster().getWidth()), um(descriptor.getMaster().getHeight())

# Outline: the lanes' height and two channels set the die's height, unless the column
# needs more width than that outline gives
lane_y = snap_down(CHANNEL - MARGIN, Y_GRID) + MARGIN
edge_x = snap_up(MARGIN, X_GRID)
column_macros = 2 * rb_width + SPINE + DESC_CHANNEL + desc_width
height = snap_up(2 * lane_y + lane_height, Y_GRID)
width_needed = 2 * edge_x + 4 * lane_width + 2 * LANE_GAP + column_macros + 2 * MACRO_CLEARANCE
height = max(height, snap_up(width_needed / ASPECT, Y_GRID))
width = round(ASPECT * height, 3)
height = round(height, 3)
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
    f"-core_area {{{MARGIN} {MARGIN} {width - MARGIN} {height - MARGIN}}} -site {os.environ['SITE']}")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# Lanes, unmirrored, 0 and 1 west of the column, 2 and 3 east of it
lane_x = [edge_x, edge_x + lane_width + LANE_GAP]
east_edge = snap_down(width - MARGIN - lane_width, X_GRID)
lane_x += [east_edge - lane_width - LANE_GAP, east_edge]
lane_x = [round(snap_down(x, X_GRID), 3) for x in lane_x]
for lane, x in zip(lanes, lane_x):
    lane.setOrient("R0")
    lane.setLocation(to_dbu(x), to_dbu(lane_y))
    lane.setPlacementStatus("FIRM")

# Only routing passes between the lanes and the die's side edges.
for x0, x1 in ((0, lane_x[0]), (lane_x[0] + lane_width, lane_x[1]),
               (lane_x[2] + lane_width, lane_x[3]), (lane_x[3] + lane_width, width)):
    odb.dbBlockage.create(block, to_dbu(x0), to_dbu(lane_y), to_dbu(x1), to_dbu(lane_y + lane_height))

# Memory column
# The return buffers stand in two columns, west for lanes 0 and 1 and east for lanes 2
# and 3, with their pins facing the spine between them. The kit macros have their pins
# on the left edge, so the west column is mirrored (MY). The R registers take the band
# south of them, beside the lanes' south channel.
column_x0 = lane_x[1] + lane_width
column_x1 = lane_x[2]
macro_x0 = snap_down((column_x0 + column_x1 - column_macros) / 2, X_GRID)
west_x = macro_x0
east_x = snap_up(west_x + rb_width + SPINE, X_GRID)
# Abutting return buffers left two M4 spacing markers between one's top pins and the
# other's blockage (run r4), so the stack keeps a gap, whose rows the block halo removes.
rb_y = lane_y
rb_y_upper = rb_y + rb_height + STACK_GAP
placements = [(return_buffers[0], west_x, rb_y, "MY"), (return_buffers[1], west_x, rb_y_upper, "MY"),
              (return_buffers[2], east_x, rb_y, "R0"), (return_buffers[3], east_x, rb_y_upper, "R0")]

# The descriptor macro stands upright (never turned by 90 degrees) east of the return
# buffers, at the column's north end next to the fetch engine and the descriptor queue,
# with its pins facing west into the logic between it and the return buffers.
desc_x = snap_up(east_x + rb_width + DESC_CHANNEL, X_GRID)
desc_y = snap_down(height - MARGIN - 2.0 - desc_height, Y_GRID) + MARGIN
placements.append((descriptor, desc_x, desc_y, "R0"))
# place_macro puts each macro's pins on the routing tracks, which a mirrored kit macro
# loses; off the tracks the detailed router finds no way into some of them (DRT-0255).
for inst, x, y, orient in placements:
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x} {y}}} -orientation {orient}")
    inst.setPlacementStatus("FIRM")
column_top = max(rb_y_upper + rb_height, desc_y + desc_height)

# Pins
m5 = db.getTech().findLayer("M5")

def follow_lane_pins(lane, prefix, top_prefix, edge):
    """Top ports placed straight under (or over) the lane's own pins."""
    count = 0
    for bterm in signal_bterms(block, rf"{top_prefix}.*"):
        lane_pin = prefix + bterm.getName()[len(top_prefix):]
        mterm = lane.getMaster().findMTerm(lane_pin)
        if mterm is None:
            continue
        box = mterm.getBBox()
        x = lane.getLocation()[0] + (box.xMin() + box.xMax()) // 2
        place_pin_at(block, bterm, m5, x, edge)
        count += 1
    return count


# South edge, west to east: join0, join1, AXI4 AR and R, descriptors, AXI4-Lite, join2, join3.
# Each join port sits under its lane's pin, so the stream drops straight down.
placed = 0
for k, lane in enumerate(lanes):
    placed += follow_lane_pins(lane, "join_", f"join{k}_", "south")
column_groups = [signal_bterms(block, r"m_axi_ar.*"), signal_bterms(block, r"m_axi_r.*"),
                 signal_bterms(block, r"desc_.*"), signal_bterms(block, r"s_axil_.*")]
column_pins = [b for group in column_groups for b in group]
spread_pins(block, column_pins, m5, "south", to_dbu(column_x0 + 1), to_dbu(column_x1 - 1))

# North edge: scan inputs over lane 3's own (chains start there), scan outputs and the
# clock, reset and test pins over the column, where the test controller is placed.
placed += follow_lane_pins(lanes[3], "scan_in", "scan_in", "north")
scan_out = signal_bterms(block, r"scan_out\[\d+\]")
middle = to_dbu((column_x0 + column_x1) / 2)
spread_pins(block, scan_out, m5, "north", to_dbu(column_x0 + 1), middle)
taken = {b.getName() for b in signal_bterms(block, r".*") if b.getBPins()}
control = [b for b in signal_bterms(block, r".*") if b.getName() not in taken]
spread_pins(block, control, m5, "north", middle, to_dbu(column_x1 - 1))

design.writeDb(f"{level_dir}/2_2_macros_pins.odb")

south_channel = lane_y
north_channel = height - lane_y - lane_height
gaps = [lane_x[0], lane_x[1] - lane_x[0] - lane_width, macro_x0 - column_x0,
        column_x1 - (desc_x + desc_width), lane_x[3] - lane_x[2] - lane_width,
        width - lane_x[3] - lane_width]
report = f"""Top floorplan
die                 {width:.3f} x {height:.3f} um (aspect {width / height:.3f})
lane                {lane_width:.3f} x {lane_height:.3f} um, at x {', '.join(f'{x:.3f}' for x in lane_x)}, y {lane_y:.3f}
south channel       {south_channel:.3f} um
north channel       {north_channel:.3f} um
gaps west to east   {', '.join(f'{g:.3f}' for g in gaps)} um (edge, lanes 0-1, lane 1 to macros, macros to lane 2, lanes 2-3, edge)
column              {column_x1 - column_x0:.3f} um wide between lanes 1 and 2, macros {column_macros:.3f} um wide
column stack        R registers y 0 to {rb_y:.3f}, return buffers {rb_y:.3f} to {rb_y_upper + rb_height:.3f} (two {rb_width:.2f} x {rb_height:.2f} columns, spine {SPINE:.1f}, gap {STACK_GAP:.2f})
descriptor macro    R0 at ({desc_x:.3f}, {desc_y:.3f}), {desc_width:.2f} x {desc_height:.2f} um, upright
column height used  {column_top:.3f} of {height:.3f} um
pins                {placed} following lane pins, {len(column_pins)} under the column, {len(scan_out) + len(control)} on the north edge over the column
"""
for lane, x in zip(lanes, lane_x):
    report += f"lane {lane_number(lane)}              {lane.getName()} R0 at ({x:.3f}, {lane_y:.3f})\n"
for inst, x, y, orient in placements:
    report += f"macro               {inst.getName()} {orient} at ({x:.3f}, {y:.3f})\n"
if max(south_channel, north_channel) > CHANNEL or max(gaps) > CHANNEL:
    report += "WARNING: a channel or gap is wider than 12 um\n"
os.makedirs(f"{level_dir}/reports", exist_ok=True)
with open(f"{level_dir}/reports/floorplan.txt", "w") as handle:
    handle.write(report)
print(report)
