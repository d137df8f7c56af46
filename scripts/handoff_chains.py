"""Scan chains and shift groups of the final databases, as JSON for the pattern generator.

Usage: openroad -python -no_splash -exit scripts/handoff_chains.py LANE_ODB TOP_ODB SHIFT_SDC OUTPUT
SHIFT_SDC is the top's hand-off constraints of the shift mode, which give the groups' edges.
"""

import json
import os
import re
import sys

from openroad import Design, Tech

LANE_ORDER = ["u_lane3", "u_lane2", "u_lane1", "u_lane0"]

designs = []


def load(path):
    """The block of a database; its design is kept, since the block lives only as long."""
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    designs.append((tech, design))
    return design.getBlock()


def driver(net, where):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        raise RuntimeError(f"{where}: net {net.getName()} has {len(drivers)} drivers and {len(ports)} input ports")
    return drivers[0] if drivers else ports[0]


def trace_back(net, where):
    """Follows a chain backwards from a net, through buffers and inverters, to the port or lane
    pin where the level's segment starts. Returns the scan cells and lockup latches in shift
    order, the number of inversions and the start."""
    cells, lockups, inversions = [], [], 0
    while True:
        source = driver(net, where)
        if not hasattr(source, "getInst"):
            return cells[::-1], lockups[::-1], inversions, source.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master == "sju_lane":
            return cells[::-1], lockups[::-1], inversions, f"{inst.getName()}/{source.getMTerm().getName()}"
        if source.getMTerm().getName() == "QN" or master.startswith("INV"):
            inversions += 1
        if master.startswith("SDFH"):
            cells.append(plain(inst.getName()))
            net = inst.findITerm("SI").getNet()
        elif master.startswith("DLL"):
            lockups.append(plain(inst.getName()))
            net = inst.findITerm("D").getNet()
        elif master.startswith(("BUF", "HB", "INV")):
            net = inst.findITerm("A").getNet()
        else:
            raise RuntimeError(f"{where}: chain passes {inst.getName()} ({master})")
        if net is None:
            raise RuntimeError(f"{where}: chain starts open at {inst.getName()}")


def clock_loads(block, pin_name):
    """Lane instances whose clk pin the clock from an instance pin reaches through buffers."""
    instance_name, terminal = pin_name.rsplit("/", 1)
    # The database keeps the netlist's escapes of bus brackets in instance names.
    inst = block.findInst(instance_name) or block.findInst(instance_name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        raise RuntimeError(f"no instance {instance_name} in the top database")
    frontier = [inst.findITerm(terminal).getNet()]
    lanes = set()
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            load = iterm.getInst()
            master = load.getMaster().getName()
            if not iterm.isInputSignal():
                continue
            if master == "sju_lane" and iterm.getMTerm().getName() == "clk":
                lanes.add(load.getName())
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                frontier += [output.getNet() for output in load.getITerms()
                             if output.isOutputSignal() and output.getNet() is not None]
    return lanes


def plain(name):
    """An instance name as the netlist and the timer spell it, without the database's escapes."""
    return name.replace("\\", "")


def report_failure(kind, value, trace):
    """A broken chain is a finding, printed as such, not a crash."""
    if issubclass(kind, RuntimeError):
        print(f"FAIL {value}")
        sys.exit(1)
    sys.__excepthook__(kind, value, trace)


sys.excepthook = report_failure
lane_path, top_path, sdc_path, output_path = sys.argv[1:5]

# Shift clocks from the hand-off constraints, in ns
with open(sdc_path) as handle:
    sdc = handle.read()
period = re.search(r"create_clock -name clk -period ([\d.]+)", sdc)
if period is None:
    raise RuntimeError(f"no clk in {sdc_path}")
half_period_ns = float(period.group(1)) / 2000.0
shift_clocks = {}
for name, first, second, third, pin in re.findall(
        r"create_generated_clock -name (shift_\w+) -source \[get_ports \{clk\}\] -edges \{(\d+) (\d+) (\d+)\} "
        r"\[get_pins \{([^}]+)\}\]", sdc):
    shift_clocks[name] = {"clock_pin": pin, "rise_ns": (int(first) - 1) * half_period_ns,
                          "fall_ns": (int(second) - 1) * half_period_ns,
                          "period_ns": (int(third) - int(first)) * half_period_ns}
if sorted(shift_clocks) != ["shift_lane0", "shift_lane1", "shift_lane2", "shift_lane3", "shift_top"]:
    raise RuntimeError(f"shift clocks {sorted(shift_clocks)} in {sdc_path}")

# Lane segments
lane_block = load(lane_path)
lane_segments = {}
for bterm in lane_block.getBTerms():
    name = bterm.getName()
    if not name.startswith("scan_out["):
        continue
    index = int(name[9:-1])
    cells, lockups, inversions, start = trace_back(bterm.getNet(), f"lane chain {index}")
    if start != f"scan_in[{index}]":
        raise RuntimeError(f"lane chain {index} starts at {start}")
    if len(lockups) != 1:
        raise RuntimeError(f"lane chain {index} has {len(lockups)} lockup latches, expected one at its end")
    lane_segments[index] = (cells, lockups[0], inversions)

# Groups of the top
top_block = load(top_path)
group_of_lane = {}
for name, clock in shift_clocks.items():
    for lane in clock_loads(top_block, clock["clock_pin"]):
        group_of_lane[lane] = name
if sorted(group_of_lane) != sorted(LANE_ORDER) or len(set(group_of_lane.values())) != len(LANE_ORDER):
    raise RuntimeError(f"the shift clocks reach the lanes as {group_of_lane}")

# Whole chains, from scan_in through lane 3 to lane 0 and the top to scan_out
chains = []
for index in sorted(lane_segments):
    cells, lockup, lane_inversions = lane_segments[index]
    segments = []
    inversions = 0
    expected_start = f"scan_in[{index}]"
    for lane in LANE_ORDER:
        _, _, buffer_inversions, start = trace_back(top_block.findInst(lane).findITerm(f"scan_in[{index}]").getNet(),
                                                    f"chain {index}")
        if start != expected_start:
            raise RuntimeError(f"chain {index} enters {lane} from {start}, expected {expected_start}")
        inversions += buffer_inversions + lane_inversions
        segments.append({"group": group_of_lane[lane], "instance": lane, "length": len(cells),
                         "cells": [f"{lane}/{cell}" for cell in cells], "lockup": f"{lane}/{lockup}"})
        expected_start = f"{lane}/scan_out[{index}]"
    top_cells, top_lockups, top_inversions, start = trace_back(
        top_block.findBTerm(f"scan_out[{index}]").getNet(), f"chain {index}")
    if start != expected_start or top_lockups:
        raise RuntimeError(f"chain {index} starts its top segment at {start} with {len(top_lockups)} lockup latches")
    inversions += top_inversions
    segments.append({"group": "shift_top", "length": len(top_cells), "cells": top_cells})
    chains.append({"index": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                   "length": sum(segment["length"] for segment in segments), "inversions": inversions,
                   "segments": segments})

groups = []
for name in ["shift_top", "shift_lane0", "shift_lane1", "shift_lane2", "shift_lane3"]:
    group = {"name": name, **shift_clocks[name]}
    lanes = [lane for lane, lane_group in group_of_lane.items() if lane_group == name]
    if lanes:
        group["instance"] = lanes[0]
    group["scan_cells"] = sum(segment["length"] for chain in chains for segment in chain["segments"]
                              if segment["group"] == name)
    groups.append(group)

description = {
    "design": "sju",
    "written_by": "scripts/handoff_chains.py from the final databases of sju_lane and sju",
    "test_mode": {"port": "test_mode", "value": 1},
    "scan_enable": {"port": "scan_en", "active": 1},
    "frame_marker": "scan_frame",
    "shift_order": [group["name"] for group in sorted(groups, key=lambda group: group["rise_ns"])],
    "groups": groups,
    "chains": chains,
}
with open(output_path, "w") as handle:
    json.dump(description, handle, indent=1)
    handle.write("\n")

lengths = [chain["length"] for chain in chains]
print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} scan cells, "
      f"{sum(lengths)} in all, wrote {os.path.basename(output_path)}")
