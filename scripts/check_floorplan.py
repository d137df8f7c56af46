"""Holds a placed level and the flow's settings to the floorplan targets of the plan.

Run it with openroad -python. A DEF is read with the kit's LEFs and those given by --lef.
"""

import argparse
import glob
import os
import re
import sys

import odb

# Targets of the plan
LANE_UTILIZATION = 0.54
# The core is sized for 54% from the scan netlist, and placement adds repair buffers,
# so the placed lane is held within 3 points of it.
UTILIZATION_TOLERANCE = 0.03
TOP_ASPECT = 2.5
ASPECT_TOLERANCE = 0.005
MAX_CHANNEL_UM = 12.0
KEEP_OUT_UM = 2.0
MACRO_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
TOP_LAYER = {"sju_lane": "M6", "sju": "M7"}
SUPPLY_TOP_LAYER = {"sju_lane": "M6", "sju": "M9"}

# Pin sides
LANE_SOUTH = re.compile(r"(join|rf)_.*")
TOP_SOUTH_GROUPS = [
    ("join0", re.compile(r"join0_.*")),
    ("join1", re.compile(r"join1_.*")),
    ("m_axi_ar", re.compile(r"m_axi_ar.*")),
    ("m_axi_r", re.compile(r"m_axi_r.*")),
    ("desc", re.compile(r"desc_.*")),
    ("s_axil", re.compile(r"s_axil_.*")),
    ("join2", re.compile(r"join2_.*")),
    ("join3", re.compile(r"join3_.*")),
]

KIT_LEF = "platforms/asap7/lef"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeregfile_128x64.lef", "fakeram7_64x256.lef", "fakeram_256x128.lef"]


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        kit = os.path.join(os.environ["FLOW_HOME"], KIT_LEF)
        for lef in [os.path.join(kit, name) for name in KIT_LEFS] + lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise RuntimeError(f"{name} is not a metal layer")
    return int(match.group(1))


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def inst_box(inst, dbu):
    return box_um(inst.getBBox(), dbu)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def gap(a, b):
    """Distance between two boxes, zero where they touch or overlap."""
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy)


def pin_boxes(bterm, dbu):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box_um(box, dbu)))
    return boxes


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Database checks

def check_macros(report, block, dbu, level):
    core = box_um(block.getCoreArea(), dbu)
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    rams = [i for i in macros if i.getMaster().getName() != "sju_lane"]
    lanes = [i for i in macros if i.getMaster().getName() == "sju_lane"]

    bad = [f"{i.getName()} {i.getOrient()}" for i in rams if i.getOrient() not in MACRO_ORIENTATIONS]
    report.check("macro_orientation", not bad,
                 f"{len(rams)} memories, {len(bad)} turned by 90 degrees" + (f": {', '.join(bad)}" if bad else ""))

    bad = [f"{i.getName()} {i.getOrient()}" for i in lanes if i.getOrient() != "R0"]
    if level == "sju":
        report.check("lane_orientation", len(lanes) == 4 and not bad,
                     f"{len(lanes)} lanes, unmirrored expected" + (f", found {', '.join(bad)}" if bad else ""))

    unplaced = [i.getName() for i in macros if not i.isPlaced()]
    outside = [i.getName() for i in macros
               if i.isPlaced() and not (core[0] <= inst_box(i, dbu)[0] and inst_box(i, dbu)[2] <= core[2]
                                        and core[1] <= inst_box(i, dbu)[1] and inst_box(i, dbu)[3] <= core[3])]
    report.check("macro_placement", not unplaced and not outside,
                 f"{len(macros)} blocks placed inside the core"
                 + (f"; unplaced {unplaced}" if unplaced else "") + (f"; outside {outside}" if outside else ""))
    return rams, lanes


def check_keep_outs(report, block, dbu, rams):
    if not rams:
        report.check("keep_out", False, "no memory macro found")
        return
    halos = [(i.getName(), inst_box(i, dbu)) for i in rams]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst_box(inst, dbu)
        for name, macro in halos:
            if gap(box, macro) < KEEP_OUT_UM - 1e-6:
                intruders.append(f"{inst.getName()} by {name}")
    rows = []
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        for name, macro in halos:
            if gap(box, macro) < KEEP_OUT_UM - 1e-6:
                rows.append(f"{row.getName()} by {name}")
    report.check("keep_out", not intruders and not rows,
                 f"{KEEP_OUT_UM} um around {len(rams)} memories: {len(intruders)} cells and {len(rows)} rows inside"
                 + (f", first {(intruders + rows)[:3]}" if intruders or rows else ""))


def cell_growth(flow):
    """The lane floorplan's allowance for the clock tree and repair buffers."""
    with open(os.path.join(flow, "floorplan_lane.py")) as handle:
        found = re.search(r"^CELL_GROWTH\s*=\s*([\d.]+)", handle.read(), re.M)
    if not found:
        raise RuntimeError("no CELL_GROWTH in floorplan_lane.py")
    return float(found.group(1))


def check_utilization(report, block, dbu, level, flow="flow"):
    """Cells, taps and macros over the core. Before the clock tree the lane's standard
    cells count with the floorplan's growth allowance, so that placement is held to the
    finished lane's target."""
    core = area(box_um(block.getCoreArea(), dbu))
    cells = 0.0
    fixed = 0.0
    built_tree = False
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
            continue
        built_tree = built_tree or inst.getName().startswith("clkbuf")
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            fixed += size
        else:
            cells += size
    if level == "sju_lane" and not built_tree:
        cells *= cell_growth(flow)
    cells += fixed
    utilization = cells / core if core else 0.0
    if level == "sju_lane":
        ok = abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE
        report.check("utilization", ok,
                     f"{100 * utilization:.1f}% of {core:.0f} um2, target {100 * LANE_UTILIZATION:.0f}% "
                     f"within {100 * UTILIZATION_TOLERANCE:.0f} points")
    else:
        print(f"INFO utilization: {100 * utilization:.1f}% of {core:.0f} um2")
    return utilization, core


def check_pins(report, block, dbu, level):
    die = box_um(block.getDieArea(), dbu)
    sides = {}
    unplaced = []
    for bterm in signal_bterms(block):
        boxes = pin_boxes(bterm, dbu)
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        found = set()
        for _, box in boxes:
            if abs(box[1] - die[1]) < 1e-3:
                found.add("south")
            if abs(box[3] - die[3]) < 1e-3:
                found.add("north")
            if abs(box[0] - die[0]) < 1e-3:
                found.add("west")
            if abs(box[2] - die[2]) < 1e-3:
                found.add("east")
        sides[bterm.getName()] = found
    report.check("pins_placed", not unplaced, f"{len(sides)} signal pins placed"
                 + (f", {len(unplaced)} unplaced: {unplaced[:5]}" if unplaced else ""))

    if level == "sju_lane":
        south = lambda name: bool(LANE_SOUTH.fullmatch(name))
    else:
        south = lambda name: any(pattern.fullmatch(name) for _, pattern in TOP_SOUTH_GROUPS)
    wrong = [f"{name} on {'/'.join(sorted(found)) or 'no edge'}" for name, found in sorted(sides.items())
             if found != {"south" if south(name) else "north"}]
    report.check("pin_sides", not wrong,
                 f"wide ports south, the rest north: {len(wrong)} of {len(sides)} on the wrong side"
                 + (f": {', '.join(wrong[:5])}" if wrong else ""))

    if level == "sju":
        check_south_order(report, block, dbu)


def check_south_order(report, block, dbu):
    placed = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        group = next((index for index, (_, pattern) in enumerate(TOP_SOUTH_GROUPS) if pattern.fullmatch(name)), None)
        boxes = pin_boxes(bterm, dbu)
        if group is None or not boxes:
            continue
        x = min(box[0] for _, box in boxes)
        placed.append((x, group, name))
    placed.sort()
    faults = []
    for (x0, g0, n0), (x1, g1, n1) in zip(placed, placed[1:]):
        if g1 < g0:
            faults.append(f"{n1} east of {n0}")
    # within a join stream: data bit 0 westmost, then valid, then ready
    for label, pattern in TOP_SOUTH_GROUPS:
        if not label.startswith("join"):
            continue
        names = [name for _, _, name in placed if pattern.fullmatch(name)]
        expected = sorted((n for n in names if "_data" in n), key=bit_key) + \
            [n for n in names if n.endswith("_valid")] + [n for n in names if n.endswith("_ready")]
        if names != expected:
            faults.append(f"{label} not in bit order then valid and ready")
    report.check("south_order", bool(placed) and not faults,
                 f"{len(placed)} south pins in the frozen order" + (f"; {', '.join(faults[:5])}" if faults else ""))
    return len(placed), faults


def check_layers(report, block, dbu, level):
    limit = layer_number(TOP_LAYER[level])
    high = []
    for bterm in signal_bterms(block):
        for layer, _ in pin_boxes(bterm, dbu):
            if layer.startswith("M") and layer_number(layer) > limit:
                high.append(f"{bterm.getName()} on {layer}")
    routed = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName().startswith("M"):
                routed.add(layer.getName())
    high += [f"wires on {name}" for name in sorted(routed) if layer_number(name) > limit]
    report.check("signal_layers", not high,
                 f"signal pins and wires on M1 to {TOP_LAYER[level]}" + (f"; {', '.join(high[:5])}" if high else ""))

    supply = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply.add(wire.getTechLayer().getName())
    top = max((layer_number(name) for name in supply if name.startswith("M")), default=0)
    expected = layer_number(SUPPLY_TOP_LAYER[level])
    report.check("supply_layers", top == expected,
                 f"supply straps up to {f'M{top}' if top else 'no layer'}, "
                 f"the plan's grid ends on {SUPPLY_TOP_LAYER[level]}")


def check_outline(report, block, dbu, lanes, rams):
    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height if height else 0.0
    report.check("outline", abs(ratio - TOP_ASPECT) <= TOP_ASPECT * ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 against {TOP_ASPECT}:1")

    if len(lanes) != 4 or not rams:
        report.check("channels", False, f"{len(lanes)} lanes and {len(rams)} memories, four lanes and a column expected")
        return (width, height, ratio), {}
    # Channels are measured to the die's edge, so the core's inset counts as part of them.
    boxes = sorted(inst_box(i, dbu) for i in lanes)
    column = (min(inst_box(i, dbu)[0] for i in rams), min(inst_box(i, dbu)[1] for i in rams),
              max(inst_box(i, dbu)[2] for i in rams), max(inst_box(i, dbu)[3] for i in rams))
    row = [boxes[0], boxes[1], column, boxes[2], boxes[3]]
    widths = {"west edge": row[0][0] - die[0], "east edge": die[2] - row[-1][2]}
    labels = ["lane0", "lane1", "column", "lane2", "lane3"]
    for (left, a), (right, b) in zip(zip(labels, row), zip(labels[1:], row[1:])):
        widths[f"{left} to {right}"] = b[0] - a[2]
    for name, box in zip(["lane0", "lane1", "lane2", "lane3"], boxes):
        widths[f"south of {name}"] = box[1] - die[1]
        widths[f"north of {name}"] = die[3] - box[3]
    wide = [f"{name} {value:.1f} um" for name, value in widths.items() if value > MAX_CHANNEL_UM + 1e-6]
    overlap = [f"{name} {value:.1f} um" for name, value in widths.items() if value < -1e-6]
    report.check("channels", not wide and not overlap,
                 f"{len(widths)} channels and gaps, widest {max(widths.values()):.1f} um, at most {MAX_CHANNEL_UM} um"
                 + (f"; too wide: {', '.join(wide)}" if wide else "") + (f"; overlapping: {', '.join(overlap)}" if overlap else ""))
    return (width, height, ratio), widths


def check_scan(report, block, level):
    """Every flip-flop is a scan flip-flop, except the synchronizer stages and, at the top,
    the test controller's sequencer on the ungated clock."""
    scan, plain = 0, []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDF"):
            scan += 1
        elif name.startswith("DFF"):
            kept = "sync_stage" in inst.getName() or (level == "sju" and inst.getName().startswith("u_test_ctrl."))
            if not kept:
                plain.append(inst.getName())
    report.check("scan_replacement", scan > 0 and not plain,
                 f"{scan} scan flip-flops, {len(plain)} plain ones outside the synchronizers"
                 + (f": {plain[:3]}" if plain else ""))


# Flow settings

def tcl_commands(path, command):
    """(level condition, argument text) of each use of command in a Tcl file, where the condition is
    ('eq', NAME) or ('ne', NAME) from an enclosing if on LEVEL, or None."""
    found = []
    stack = []
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        text = line.split("#", 1)[0].strip()
        condition = re.match(r'(?:\}\s*else)?\s*if\s*\{\s*\$::env\(LEVEL\)\s*(eq|ne)\s*"?(\w+)"?\s*\}\s*\{$', text)
        if condition:
            stack.append((condition.group(1), condition.group(2)))
            continue
        if re.fullmatch(r"\}\s*else\s*\{", text) and stack:
            # the else of an if on anything but LEVEL keeps its unconditional entry
            if stack[-1] is not None:
                kind, name = stack.pop()
                stack.append(("ne" if kind == "eq" else "eq", name))
            continue
        if text.endswith("{"):
            stack.append(None)
            continue
        if text == "}" and stack:
            stack.pop()
            continue
        if re.match(rf"{command}\b", text):
            conditions = [c for c in stack if c is not None]
            found.append((conditions[-1] if conditions else None, text))
    return found


def applies(condition, level):
    if condition is None:
        return True
    kind, name = condition
    return (name == level) == (kind == "eq")


def check_supplies(report, block):
    # every supply pin of every instance on a supply net
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply_pins", not loose,
                 f"{len(loose)} supply pins off their supply net"
                 + (f": {', '.join(loose[:5])}" if loose else ""))


def check_settings(report, flow, level):
    limit = layer_number(TOP_LAYER[level])
    uses = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        uses += [(path, c, t) for c, t in tcl_commands(path, "set_routing_layers") if applies(c, level)]
    faults = []
    for path, _, text in uses:
        for option, first, last in re.findall(r"-(signal|clock)\s+M(\d+)-M(\d+)", text):
            if int(first) < 1 or int(last) > limit:
                faults.append(f"{os.path.basename(path)}: -{option} M{first}-M{last}")
    report.check("routing_setting", bool(uses) and not faults,
                 f"{len(uses)} set_routing_layers for {level}, within M1 to {TOP_LAYER[level]}"
                 + (f"; {', '.join(faults)}" if faults else ""))

    script = os.path.join(flow, "floorplan_lane.py" if level == "sju_lane" else "floorplan_top.py")
    text = open(script).read() if os.path.exists(script) else ""
    # The lane's keep-out around its memories is the row cut of tapcell, checked below.
    if level == "sju":
        halo = re.search(r"^MACRO_CLEARANCE\s*=\s*([\d.]+)", text, re.M)
        report.check("keep_out_setting", bool(halo) and float(halo.group(1)) >= KEEP_OUT_UM,
                     f"MACRO_CLEARANCE in {os.path.basename(script)} is {halo.group(1) if halo else 'missing'}, "
                     f"at least {KEEP_OUT_UM} um")
    taps = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        taps += [t for c, t in tcl_commands(path, "tapcell") if applies(c, level)]
    widths = [float(w) for t in taps for w in re.findall(r"-halo_width_[xy]\s+([\d.]+)", t)]
    report.check("tap_keep_out_setting", bool(widths) and min(widths) >= KEEP_OUT_UM,
                 f"tapcell row cut around blocks {widths or 'missing'}, at least {KEEP_OUT_UM} um")

    if level == "sju_lane":
        target = re.search(r"^UTILIZATION\s*=\s*([\d.]+)", text, re.M)
        report.check("utilization_setting", bool(target) and abs(float(target.group(1)) - LANE_UTILIZATION) < 1e-9,
                     f"UTILIZATION in {os.path.basename(script)} is {target.group(1) if target else 'missing'}, "
                     f"target {LANE_UTILIZATION}")
    else:
        aspect = re.search(r"^ASPECT\s*=\s*([\d.]+)", text, re.M)
        report.check("outline_setting", bool(aspect) and abs(float(aspect.group(1)) - TOP_ASPECT) < 1e-9,
                     f"ASPECT in {os.path.basename(script)} is {aspect.group(1) if aspect else 'missing'}, "
                     f"target {TOP_ASPECT}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["sju_lane", "sju"])
    parser.add_argument("database")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a DEF")
    args = parser.parse_args()

    report = Report()
    try:
        db, block = load(args.database, args.lef)
        dbu = block.getDbUnitsPerMicron()
        rams, lanes = check_macros(report, block, dbu, args.level)
        check_keep_outs(report, block, dbu, rams)
        check_utilization(report, block, dbu, args.level, args.flow)
        check_pins(report, block, dbu, args.level)
        check_layers(report, block, dbu, args.level)
        check_scan(report, block, args.level)
        check_supplies(report, block)
        if args.level == "sju":
            check_outline(report, block, dbu, lanes, rams)
        check_settings(report, args.flow, args.level)
    except Exception as error:
        report.check("run", False, f"{type(error).__name__}: {error}")
    print(f"floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
