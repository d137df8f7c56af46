"""Scan chains and shift groups of the final databases, as JSON for the pattern generator.

Usage: openroad -python -no_splash -exit scripts/handoff_chains.py LANE_ODB TOP_ODB SHIFT_SDC OUTPUT
SHIFT_SDC is the top's hand-off constraints of the shift mode, which give the groups' edges.
"""

import json
import os
import re
import sys

from chain_trace import lane_segments, load, report_failure, trace_back

LANE_ORDER = ["u_lane3", "u_lane2", "u_lane1", "u_lane0"]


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
            sink = iterm.getInst()
            master = sink.getMaster().getName()
            if not iterm.isInputSignal():
                continue
            if master == "sju_lane" and iterm.getMTerm().getName() == "clk":
                lanes.add(sink.getName())
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                frontier += [output.getNet() for output in sink.getITerms()
                             if output.isOutputSignal() and output.getNet() is not None]
    return lanes


def plain(name):
    """An instance name as the netlist and the timer spell it, without the database's escapes."""
    return name.replace("\\", "")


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
lane_chains = {index: ([plain(cell) for cell in cells], plain(lockup), inversions)
                 for index, (cells, lockup, inversions) in lane_segments(lane_block, inverters=True).items()}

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
for index in sorted(lane_chains):
    cells, lockup, lane_inversions = lane_chains[index]
    segments = []
    inversions = 0
    expected_start = f"scan_in[{index}]"
    for lane in LANE_ORDER:
        _, _, buffer_inversions, start = trace_back(top_block.findInst(lane).findITerm(f"scan_in[{index}]").getNet(),
                                                    f"chain {index}", inverters=True)
        if start != expected_start:
            raise RuntimeError(f"chain {index} enters {lane} from {start}, expected {expected_start}")
        inversions += buffer_inversions + lane_inversions
        segments.append({"group": group_of_lane[lane], "instance": lane, "length": len(cells),
                         "cells": [f"{lane}/{cell}" for cell in cells], "lockup": f"{lane}/{lockup}"})
        expected_start = f"{lane}/scan_out[{index}]"
    top_cells, top_lockups, top_inversions, start = trace_back(
        top_block.findBTerm(f"scan_out[{index}]").getNet(), f"chain {index}", inverters=True)
    if start != expected_start or top_lockups:
        raise RuntimeError(f"chain {index} starts its top segment at {start} with {len(top_lockups)} lockup latches")
    inversions += top_inversions
    segments.append({"group": "shift_top", "length": len(top_cells), "cells": [plain(cell) for cell in top_cells]})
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
