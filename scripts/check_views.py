"""Holds the hand-off views to the final databases and the sign-off reports.

Usage:
  openroad -python -no_splash -exit scripts/check_views.py lef LEF ODB
  python3 scripts/check_views.py lib LIB NETLIST --corner SS --sdc SDC --reports DIR... --clocks CLOCK...
      [--pins --supplies VDD VSS]
  python3 scripts/check_views.py sdc WRITER_LOG CHECK_LOG
  python3 scripts/check_views.py chains JSON RST
Prints one line per finding that starts with FAIL and exits 1 when there is one.
"""

import argparse
import glob
import json
import os
import re
import sys

# A timing model holds nominal delays and is written without drivers on its inputs, clock
# included, while the sign-off reports carry the on-chip variation derates and drive every
# input through the specification's buffer. The check takes the derates and the driver's
# own delay out of each reported arc. A combinational arc then matches within 10 ps, what
# the driver's edge adds at the first gate. A clocked arc also keeps the slower edge that
# the driver gives the first clock buffer (up to 20 ps at SS), and a reported path is only
# one endpoint's path while the model holds the worst over all of a pin's endpoints. So a
# clocked arc is held from one side: the model may be more pessimistic than the report
# without bound, and more optimistic by at most the allowance.
COMBINATIONAL_TOLERANCE_PS = 10.0
CLOCKED_ALLOWANCE_PS = 30.0
SLACK_TOLERANCE_PS = 0.01
SIZE_TOLERANCE_UM = 0.001
REPORT_LOAD_FF = 5.0
EDGES = {"rise": "rising", "fall": "falling"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish(summary):
    print(summary if not failures else f"{len(failures)} findings")
    sys.exit(1 if failures else 0)


# LEF

def read_lef(path):
    """The macro's size and each pin's direction and rectangles (layer, x0, y0, x1, y1)."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "rects": set()}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].add((layer, *(round(float(value), 3) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        raise SystemExit(f"FAIL {path} has no SIZE")
    return size, pins


def check_lef(lef_path, odb_path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_size = ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu)

    size, pins = read_lef(lef_path)
    if abs(size[0] - die_size[0]) > SIZE_TOLERANCE_UM or abs(size[1] - die_size[1]) > SIZE_TOLERANCE_UM:
        fail(f"LEF size {size[0]} by {size[1]} um, database die {die_size[0]} by {die_size[1]} um")

    ports = {}
    for bterm in block.getBTerms():
        rects = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rects.add((box.getTechLayer().getName(), round(box.xMin() / dbu, 3), round(box.yMin() / dbu, 3),
                           round(box.xMax() / dbu, 3), round(box.yMax() / dbu, 3)))
        ports[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "rects": rects}

    for name in sorted(set(ports) - set(pins)):
        fail(f"port {name} of the database has no LEF pin")
    for name in sorted(set(pins) - set(ports)):
        fail(f"LEF pin {name} is no port of the database")
    signal = 0
    for name in sorted(set(pins) & set(ports)):
        pin, port = pins[name], ports[name]
        if pin["direction"] != port["direction"]:
            fail(f"pin {name} is {pin['direction']} in the LEF and {port['direction']} in the database")
        if port["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        if pin["rects"] != port["rects"]:
            fail(f"pin {name} has shapes {sorted(pin['rects'])} in the LEF and {sorted(port['rects'])} in the database")
    finish(f"PASS {os.path.basename(lef_path)}: {size[0]} by {size[1]} um as the die, "
           f"{len(pins)} pins ({signal} signal) with the database's directions and shapes")


# Liberty

def liberty_groups(text, start=0, end=None):
    """Top-level groups between start and end: (kind, name, body start, body end)."""
    end = len(text) if end is None else end
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    groups = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return groups
        depth = 1
        cursor = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, cursor, end)
            if brace is None:
                raise SystemExit("FAIL unbalanced braces in the Liberty file")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        groups.append((match.group(1), match.group(2), match.end(), cursor - 1))
        position = cursor


def attribute(text, start, end, name):
    match = re.compile(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;").search(text, start, end)
    return match.group(1).strip() if match else None


def numbers(text, start, end, name):
    match = re.compile(rf"\b{name}\s*\(\s*\"([^)]*)\"\s*\)").search(text, start, end)
    if not match:
        return None
    return [float(value) for value in re.split(r"[\s,\"\\]+", match.group(1)) if value]


def read_liberty(path):
    """Each pin's direction and timing groups: {pin: (direction, [(related, type, {table: (index, values)})])}."""
    with open(path) as handle:
        text = handle.read()
    library = liberty_groups(text)
    if not library or library[0][0] != "library":
        raise SystemExit(f"FAIL {path} has no library group")
    cells = [group for group in liberty_groups(text, library[0][2], library[0][3]) if group[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"FAIL {path} has {len(cells)} cells, expected one")
    pins = {}

    def collect(start, end):
        for kind, name, body_start, body_end in liberty_groups(text, start, end):
            if kind == "bus":
                collect(body_start, body_end)
            elif kind == "pin":
                arcs = []
                for group_kind, _, group_start, group_end in liberty_groups(text, body_start, body_end):
                    if group_kind != "timing":
                        continue
                    tables = {}
                    for table_kind, _, table_start, table_end in liberty_groups(text, group_start, group_end):
                        tables[table_kind] = (numbers(text, table_start, table_end, "index_1"),
                                              numbers(text, table_start, table_end, "values"))
                    arcs.append((attribute(text, group_start, group_end, "related_pin"),
                                 attribute(text, group_start, group_end, "timing_type"), tables))
                pins[name] = (attribute(text, body_start, body_end, "direction"), arcs)

    collect(cells[0][2], cells[0][3])
    return cells[0][1], pins


def table_value(table, load):
    """A scalar, or a one-dimensional table read at load by linear interpolation."""
    index, values = table
    if index is None or len(values) == 1:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if load <= high:
            return first + (second - first) * (load - low) / (high - low)
    return values[-1]


def read_netlist_ports(path, module):
    """The module's ports, one per bit, with their directions."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    kind, high, low, name = match.groups()
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
    if not ports:
        raise SystemExit(f"FAIL no ports of module {module} in {path}")
    return ports


def report_paths(path):
    """Paths of an OpenSTA full_clock_expanded report, each a dict of header and rows."""
    with open(path) as handle:
        text = handle.read()
    paths = []
    for chunk in re.split(r"\n(?=Startpoint: )", text):
        if not chunk.startswith("Startpoint: "):
            continue
        header = " ".join(chunk.split("\n-----")[0].split())
        startpoint = re.search(r"Startpoint: (\S+) \(([^)]*)\)", header)
        endpoint = re.search(r"Endpoint: (\S+) \(([^)]*)\)", header)
        path_type = re.search(r"Path Type: (\w+)", header)
        rows = []
        for line in chunk.split("\n"):
            words = line.split()
            values = []
            while words and re.fullmatch(r"-?\d+\.\d+|\d+", words[0]):
                values.append(float(words.pop(0)))
            if values and words:
                rows.append((values, " ".join(words)))
        paths.append({"start": startpoint, "end": endpoint, "type": path_type.group(1) if path_type else None,
                      "rows": rows, "header": header})
    return paths


def sections(rows):
    """The launch rows up to the data arrival and the capture rows up to the required time."""
    launch, capture = [], []
    target = launch
    for values, description in rows:
        if description == "data arrival time":
            target = capture
            continue
        if description == "data required time":
            break
        target.append((values, description))
    return launch, capture


def clock_part(rows, units):
    """The clock's name and edge time, and the delay of the driver at its port, if any."""
    edge = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", rows[0][1])
    port_driver = 0.0
    for values, description in rows[1:4]:
        if description.endswith("(in)") and len(values) >= 2:
            port_driver = values[-2] * units
            break
    return edge.group(1), edge.group(2), rows[0][0][-2] * units, port_driver


def reported_arcs(path, clocks, units, early, late):
    """The arcs that one reported port path gives, in ps and without the report's on-chip
    variation derates (the model holds nominal delays), as (pin, timing type, related pin,
    table, value, description)."""
    start, end = path["start"], path["end"]
    if not start or not end:
        return []
    launch, capture = sections(path["rows"])
    if not launch:
        return []
    description = f"{start.group(1)} to {end.group(1)}"

    # input to output, through logic
    if start.group(2) == "input port" and "output port" in end.group(2) and path["type"] == "max":
        if not launch[0][1].endswith("input external delay") or not launch[1][1].endswith("(in)"):
            return []
        port_row = launch[-1]
        if not port_row[1].endswith("(out)"):
            return []
        table = "cell_rise" if port_row[1].startswith("^") else "cell_fall"
        value = (port_row[0][-1] - launch[0][0][-1] - launch[1][0][-2]) * units / late
        return [(port_row[1].split()[1], "combinational", start.group(1), table, value, description)]
    if not launch[0][1].startswith("clock "):
        return []

    # input to register
    if start.group(2).startswith("input port clocked by") and "output port" not in end.group(2):
        external = [index for index, row in enumerate(launch) if row[1].endswith("input external delay")]
        if not external or not capture or not capture[0][1].startswith("clock "):
            return []
        port_row = launch[external[0] + 1]
        if not port_row[1].endswith("(in)"):
            return []
        clock, edge, edge_time, driver = clock_part(capture, units)
        if clock not in clocks:
            return []
        clock_pins = [row for row in capture if row[1].startswith(("^ ", "v ")) and len(row[0]) >= 2]
        check = [row for row in capture if row[1] in ("library setup time", "library hold time")]
        if not clock_pins or not check:
            return []
        data_delay = (launch[-1][0][-1] - launch[external[0]][0][-1] - port_row[0][-2]) * units
        latency = clock_pins[-1][0][-1] * units - edge_time - driver
        margin = check[0][0][-2] * units
        transition = "rise_constraint" if port_row[1].startswith("^") else "fall_constraint"
        pin = port_row[1].split()[1]
        if path["type"] == "max":
            return [(pin, f"setup_{EDGES[edge]}", clock, transition, data_delay / late + margin - latency / early,
                     description)]
        return [(pin, f"hold_{EDGES[edge]}", clock, transition, latency / late + margin - data_delay / early,
                 description)]

    # register to output
    if "output port clocked by" in end.group(2) and "input port" not in start.group(2) and path["type"] == "max":
        clock, edge, edge_time, driver = clock_part(launch, units)
        if clock not in clocks:
            return []
        port_row = launch[-1]
        if not port_row[1].endswith("(out)"):
            return []
        table = "cell_rise" if port_row[1].startswith("^") else "cell_fall"
        return [(port_row[1].split()[1], f"{EDGES[edge]}_edge", clock, table,
                 (port_row[0][-1] * units - edge_time - driver) / late, description)]
    return []


def read_derates(path):
    """The constraints' global early and late derates."""
    with open(path) as handle:
        text = handle.read()
    early = re.search(r"^set_timing_derate -early ([\d.]+)$", text, re.M)
    late = re.search(r"^set_timing_derate -late ([\d.]+)$", text, re.M)
    if not early or not late:
        raise SystemExit(f"FAIL no global early and late derates in {path}")
    return float(early.group(1)), float(late.group(1))


def check_lib(args):
    cell, pins = read_liberty(args.lib)

    if args.pins:
        ports = read_netlist_ports(args.netlist, cell)
        for name in sorted(set(ports) - set(pins)):
            fail(f"port {name} of the netlist has no Liberty pin")
        for name in sorted(set(pins) - set(ports) - set(args.supplies)):
            fail(f"Liberty pin {name} is no port of the netlist")
        for name in sorted(set(pins) & set(ports)):
            if pins[name][0] != ports[name]:
                fail(f"pin {name} is {pins[name][0]} in the Liberty file and {ports[name]} in the netlist")
        print(f"{len(pins)} Liberty pins against {len(ports)} netlist ports")

    reports = []
    for directory in args.reports:
        for kind in ("setup", "hold"):
            found = sorted(glob.glob(os.path.join(directory, "*", args.corner, f"{kind}.rpt")))
            if not found:
                fail(f"no {kind} report at {args.corner} under {directory}")
            reports += found
    early, late = read_derates(args.sdc)
    signoff_dir = os.path.dirname(os.path.dirname(args.reports[0]))
    arcs = {}
    for report in reports:
        for path in report_paths(report):
            for pin, timing_type, related, table, value, description in reported_arcs(path, args.clocks, 1000.0,
                                                                                       early, late):
                key = (pin, timing_type, related, table)
                if key not in arcs or value > arcs[key][0]:
                    arcs[key] = (value, description, os.path.relpath(report, signoff_dir))
    if not arcs:
        fail(f"the reports at {args.corner} hold no port path of {' '.join(args.clocks)} to compare")

    print(f"{'pin':20} {'from':8} {'arc':14} {'table':16} {'report ps':>10} {'Liberty ps':>10}  report path")
    counts = {"combinational": 0, "clocked": 0}
    for (pin, timing_type, related, table), (value, description, report) in sorted(arcs.items()):
        if pin not in pins:
            fail(f"the reports time port {pin}, which the Liberty file does not have")
            continue
        groups = [tables for group_related, kind, tables in pins[pin][1]
                  if group_related == related and kind == timing_type]
        if not groups or table not in groups[0]:
            fail(f"pin {pin} has no {timing_type} {table} arc from {related}")
            continue
        model = table_value(groups[0][table], REPORT_LOAD_FF)
        print(f"{pin:20} {related:8} {timing_type:14} {table:16} {value:10.1f} {model:10.1f}  {description} ({report})")
        if timing_type == "combinational":
            counts["combinational"] += 1
            if abs(model - value) > COMBINATIONAL_TOLERANCE_PS:
                fail(f"pin {pin} {timing_type} {table} from {related}: {model:.1f} ps in the Liberty file, "
                     f"{value:.1f} ps in {report}")
        else:
            counts["clocked"] += 1
            if model < value - CLOCKED_ALLOWANCE_PS:
                fail(f"pin {pin} {timing_type} {table} from {related}: {model:.1f} ps in the Liberty file, "
                     f"more than {CLOCKED_ALLOWANCE_PS:.0f} ps below {value:.1f} ps in {report}")
    finish(f"PASS {os.path.basename(args.lib)}: {counts['combinational']} combinational arcs within "
           f"{COMBINATIONAL_TOLERANCE_PS:.0f} ps and {counts['clocked']} clocked arcs no more than "
           f"{CLOCKED_ALLOWANCE_PS:.0f} ps below the reports")


# SDC

def read_slacks(path, check):
    """Worst setup and hold slack from a session's log, and the messages while the SDC was read."""
    slacks = {}
    messages = []
    reading = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"worst (setup|hold) (-?[\d.]+)$", line.strip())
            if match:
                slacks[match.group(1)] = float(match.group(2))
            if check and line.startswith("reading "):
                reading = True
            elif check and line.startswith("read "):
                reading = False
            elif reading or re.match(r"(Error|\[ERROR)", line):
                messages.append(line.strip())
    for kind in ("setup", "hold"):
        if kind not in slacks:
            fail(f"{path} gives no worst {kind} slack")
    return slacks, messages


def check_sdc(writer_log, check_log):
    original, _ = read_slacks(writer_log, False)
    handed, messages = read_slacks(check_log, True)
    for message in messages:
        fail(f"reading the hand-off SDC: {message}")
    for kind in ("setup", "hold"):
        if kind in original and kind in handed and abs(original[kind] - handed[kind]) > SLACK_TOLERANCE_PS:
            fail(f"worst {kind} slack {handed[kind]} ps with the hand-off SDC, {original[kind]} ps with the constraints")
    finish(f"PASS {os.path.basename(check_log)}: worst setup {handed.get('setup')} ps and hold {handed.get('hold')} ps "
           f"as with the constraints, read without a message")


# Chains

def rst_table(text, title):
    """Rows of the list-table under a section title."""
    start = text.index(f"\n{title}\n")
    table = text[start:]
    following = re.search(r"\n\S[^\n]*\n[-=]{3,}\n", table[len(title) + 2:])
    if following:
        table = table[:len(title) + 2 + following.start()]
    rows = []
    for block in re.split(r"\n   \* - ", table)[1:]:
        cells = [cell.strip().strip("`") for cell in re.split(r"\n     - ", block.strip())]
        rows.append(cells)
    return rows[1:]


def check_chains(json_path, rst_path):
    with open(json_path) as handle:
        description = json.load(handle)
    with open(rst_path) as handle:
        text = handle.read()

    groups = {group["name"]: group for group in description["groups"]}
    documented_groups = rst_table(text, "Shift groups")
    if sorted(row[0] for row in documented_groups) != sorted(groups):
        fail(f"groups {sorted(groups)} in the description, {sorted(row[0] for row in documented_groups)} in the document")
    for name, cells, edge in documented_groups:
        if name not in groups:
            continue
        if int(cells.replace(",", "")) != groups[name]["scan_cells"]:
            fail(f"group {name}: {groups[name]['scan_cells']} scan cells in the description, {cells} in the document")
        if float(edge.split()[0]) != groups[name]["rise_ns"]:
            fail(f"group {name} rises at {groups[name]['rise_ns']} ns in the description, {edge} in the document")

    chains = {chain["index"]: chain for chain in description["chains"]}
    documented = {int(row[0]): row for row in rst_table(text, "Chains")}
    if sorted(documented) != sorted(chains):
        fail(f"{len(chains)} chains in the description, {len(documented)} in the document")
    for index in sorted(set(documented) & set(chains)):
        _, lane_length, top_length, length, lockup = documented[index]
        chain = chains[index]
        segments = chain["segments"]
        lanes = [segment for segment in segments if segment["group"] != "shift_top"]
        top = [segment for segment in segments if segment["group"] == "shift_top"]
        order = [segment["group"] for segment in segments]
        if order != ["shift_lane3", "shift_lane2", "shift_lane1", "shift_lane0", "shift_top"]:
            fail(f"chain {index} passes the groups in the order {order}")
        if any(segment["length"] != int(lane_length) for segment in lanes):
            fail(f"chain {index}: lane segments {[segment['length'] for segment in lanes]}, {lane_length} in the document")
        if sum(segment["length"] for segment in top) != int(top_length):
            fail(f"chain {index}: top segment {[segment['length'] for segment in top]}, {top_length} in the document")
        if chain["length"] != int(length) or sum(segment["length"] for segment in segments) != chain["length"]:
            fail(f"chain {index}: length {chain['length']}, {length} in the document")
        lockups = [segment.get("lockup", "").split("/")[-1] for segment in lanes]
        if any(name != lockup for name in lockups):
            fail(f"chain {index}: lockup latches {lockups}, {lockup} in the document")
    finish(f"PASS {os.path.basename(json_path)}: {len(chains)} chains and {len(groups)} groups as in "
           f"{os.path.basename(rst_path)}")


parser = argparse.ArgumentParser(description="Holds the hand-off views to their databases and reports.")
commands = parser.add_subparsers(dest="command", required=True)
lef = commands.add_parser("lef")
lef.add_argument("lef")
lef.add_argument("odb")
lib = commands.add_parser("lib")
lib.add_argument("lib")
lib.add_argument("netlist")
lib.add_argument("--corner", required=True)
lib.add_argument("--reports", nargs="+", required=True)
lib.add_argument("--clocks", nargs="+", required=True)
lib.add_argument("--sdc", required=True, help="the hand-off constraints of the corner, for their derates")
lib.add_argument("--pins", action="store_true", help="also hold the Liberty pins to the netlist's ports")
lib.add_argument("--supplies", nargs="*", default=[], help="supply pins, which the netlist leaves out")
sdc = commands.add_parser("sdc")
sdc.add_argument("writer_log")
sdc.add_argument("check_log")
chains = commands.add_parser("chains")
chains.add_argument("json")
chains.add_argument("rst")
arguments = parser.parse_args()

if arguments.command == "lef":
    check_lef(arguments.lef, arguments.odb)
elif arguments.command == "lib":
    check_lib(arguments)
elif arguments.command == "sdc":
    check_sdc(arguments.writer_log, arguments.check_log)
else:
    check_chains(arguments.json, arguments.rst)
