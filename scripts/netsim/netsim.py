#!/usr/bin/env python3
"""Netlist simulations of sju: scan shift and capture, memory BIST and the four-state reset run.

Exit status 0 is a pass, 1 a failed check, and 2 a run that could not be made or read.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

import cells
import fault

HERE = Path(__file__).resolve().parent
BENCH_INCLUDE = HERE / "sju_bench.svh"
ROOT = HERE.parent.parent
BUILD_JOBS = 4
COMPILE_SECONDS = 3600
RUN_SECONDS = 3600
CHAINS = 128
PERIOD_PS = 1000
FIRST_EDGE_PS = 500
GROUPS = ("shift_top", "shift_lane0", "shift_lane1", "shift_lane2", "shift_lane3")
TOP_GATE = "u_test_ctrl.u_gate_top"


class RunError(Exception):
    """The simulation could not be built, run or read."""


class CheckError(Exception):
    """The simulation ran and a check failed."""


def need(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise RunError(f"missing file {path}")


def run_logged(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"time-out after {timeout} s: {' '.join(map(str, command))} (log {log})")
    seconds = time.time() - start
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        raise RunError(f"exit {result.returncode} from {Path(command[0]).name} after {seconds:.0f} s (log {log})")
    print(f"netsim: {Path(command[0]).name} {seconds:.0f} s, log {log}")
    return Path(log).read_text()


def compile_once(command, sources, work, output, log):
    """Runs a compile unless its command and sources are those of the last one."""
    digest = hashlib.sha256(repr(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = Path(work) / f"{Path(output).name}.sha256"
    if Path(output).is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"netsim: {output} is up to date")
        return output
    stamp.unlink(missing_ok=True)
    run_logged(command, log, COMPILE_SECONDS)
    if not Path(output).is_file():
        raise RunError(f"the compile left no {output} (log {log})")
    stamp.write_text(digest.hexdigest())
    return output


def verilate(work, top, sources, headers=(), optimize=True):
    folders = [f"-I{folder}" for folder in sorted({str(Path(h).parent) for h in headers})]
    # A bench that runs for a second compiles faster without C++ optimization.
    flags = [] if optimize else ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0"]
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "--threads", "1",
               "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               f"-I{HERE}"] + folders + flags + ["--Mdir", str(Path(work) / "obj"), "-o", "sim"] + [str(s) for s in sources]
    return compile_once(command, sources + [BENCH_INCLUDE] + list(headers), work, Path(work) / "obj" / "sim",
                        Path(work) / "compile.log")


def icarus(work, name, top, sources, headers=()):
    image = Path(work) / f"{name}.vvp"
    folders = [argument for h in sorted({str(Path(h).parent) for h in headers}) for argument in ("-I", h)]
    command = ["iverilog", "-g2012", "-I", str(HERE)] + folders + ["-s", top, "-o", str(image)] + [str(s) for s in sources]
    return compile_once(command, sources + [BENCH_INCLUDE] + list(headers), work, image,
                        Path(work) / f"{name}_compile.log")


def cell_library(work, netlists):
    need(*netlists)
    try:
        return cells.build(Path(work) / "asap7_cells.v", netlists)
    except cells.CellError as error:
        raise RunError(str(error))


def macro_models():
    models = sorted((ROOT / "macros").glob("*.sv"))
    if len(models) != 3:
        raise RunError(f"expected three macro models in {ROOT / 'macros'}, found {len(models)}")
    return models


# Memory BIST

def bist(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [args.lane_netlist, args.top_netlist]
    library = cell_library(work, netlists)
    if args.fault:
        models = fault.write_models(ROOT / "macros", work / "models")
    else:
        models = macro_models()
    sources = [library] + netlists + models + [HERE / "macro_probe.sv", HERE / "bist_tb.sv"]
    binary = verilate(work, "netsim_bist_tb", sources)

    plusargs = [f"+cycles={args.cycles}"]
    if args.fault:
        plusargs.append(f"+netsim_fault={args.fault}")
    output = run_logged([str(binary)] + plusargs, work / "run.log", RUN_SECONDS)

    if args.fault:
        planted = [line for line in output.splitlines() if line.startswith("NETSIM FAULT")]
        if len(planted) != 1:
            raise RunError(f"fault target {args.fault!r} matched {len(planted)} macro instances, expected one")
        print(planted[0])

    done = re.search(r"^NETSIM BIST done (\d+) cycles after the reset, mbist_fail (\S+)", output, re.M)
    if done:
        print(f"netsim bist: mbist_done {done.group(1)} cycles after the reset, mbist_fail {done.group(2)}")
    verdict = re.search(r"^NETSIM BIST (PASS|FAIL: .*)$", output, re.M)
    if not verdict:
        raise RunError(f"no BIST verdict in {work / 'run.log'}")

    # every macro reached, every row written and read
    macros = re.findall(r"^NETSIM MACRO (\S+) (\S+) reads (\d+) writes (\d+) rows_read (\d+) "
                        r"rows_written (\d+) rows (\d+)$", output, re.M)
    counts = {}
    problems = []
    for kind, path, reads, writes, rows_read, rows_written, rows in macros:
        counts[kind] = counts.get(kind, 0) + 1
        print(f"netsim bist: {kind:20} {path.removeprefix('netsim_bist_tb.dut.').removesuffix('.u_netsim_probe')}: "
              f"{reads} reads, {writes} writes, rows read {rows_read}/{rows}, rows written {rows_written}/{rows}")
        if int(rows_read) != int(rows) or int(rows_written) != int(rows):
            problems.append(f"{path} left rows unread or unwritten")
    expected = {"fakeregfile_128x64": 8, "fakeram7_64x256": 4, "fakeram_256x128": 1}
    if counts != expected:
        raise RunError(f"macro instances {counts}, expected {expected}")

    if verdict.group(1) != "PASS":
        for line in output.splitlines():
            if line.startswith("NETSIM BIST ERROR"):
                print(line)
        raise CheckError(f"NETSIM BIST {verdict.group(1)}")
    if problems:
        raise CheckError("; ".join(problems))
    return "13 macros, every row written and read, mbist_fail low"


# Scan shift, capture and unload

SETTLE_CYCLES = 8
CAPTURES = 8
MAX_CAPTURES = 16
MACRO_MODELS = ("fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x128")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


def netlist_cells(path):
    """Instances of a one-module netlist by name, each with its cell type and connections."""
    cells = {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        if cell != "module":
            cells[name.lstrip("\\").strip()] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    return cells


def flops(cells, prefixes=("SDF", "DFF")):
    return {name for name, (cell, _) in cells.items() if cell.startswith(prefixes)}


def load_chains(lane_path, top_path):
    """Length and scan cells of every chain, from scan_in to scan_out.

    A cell is (lane instance, register), with "" for the top's own registers.
    """
    need(lane_path, top_path)
    try:
        lane = json.loads(Path(lane_path).read_text())
        top = json.loads(Path(top_path).read_text())
        lane_flops = {chain["index"]: [name.replace("\\", "") for name in chain["flops"]] for chain in lane["chains"]}
        lane_lengths = {chain["index"]: chain["length"] for chain in lane["chains"]}
        lengths = {}
        members = {}
        for chain in top["chains"]:
            index = chain["index"]
            if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
                raise RunError(f"{top_path}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
            groups = [segment["group"] for segment in chain["segments"]]
            total = sum(segment["length"] for segment in chain["segments"])
            if groups != list(reversed(GROUPS)):
                raise RunError(f"{top_path}: chain {index} passes {groups}")
            if total != chain["length"]:
                raise RunError(f"{top_path}: chain {index} segments add to {total}, length is {chain['length']}")
            members[index] = []
            for segment in chain["segments"]:
                if segment["group"] == "shift_top":
                    members[index] += [("", name.replace("\\", "")) for name in segment["flops"]]
                    continue
                if segment["length"] != lane_lengths.get(index) or len(lane_flops[index]) != segment["length"]:
                    raise RunError(f"{top_path}: chain {index} {segment['group']} segment of {segment['length']}, "
                                   f"{lane_path} gives {lane_lengths.get(index)}")
                if segment["instance"] != f"u_lane{segment['group'][-1]}":
                    raise RunError(f"{top_path}: chain {index} {segment['group']} segment in {segment['instance']}")
                members[index] += [(segment["instance"], name) for name in lane_flops[index]]
            if len(members[index]) != chain["length"]:
                raise RunError(f"{top_path}: chain {index} lists {len(members[index])} flops for {chain['length']}")
            lengths[index] = chain["length"]
    except (KeyError, TypeError, ValueError) as error:
        raise RunError(f"cannot read the chain description: {error!r}")
    if sorted(lengths) != list(range(CHAINS)):
        raise RunError(f"{top_path} describes chains {sorted(lengths)[:5]}..., expected 0 to {CHAINS - 1}")
    return lengths, members


def macro_outputs():
    """Output ports of each macro model, with their widths."""
    outputs = {}
    for model in macro_models():
        ports = re.findall(r"\boutput\s+logic\s*\[(\d+):0\]\s*(\w+)", model.read_text())
        outputs[model.stem] = [(name, int(msb) + 1) for msb, name in ports]
    if sorted(outputs) != sorted(MACRO_MODELS) or not all(outputs.values()):
        raise RunError(f"macro models give outputs {outputs}")
    return outputs


class StateLayout:
    """Bits that the benches sample and load: every scan cell in chain order, the other
    flip-flops, and the read registers of the macros. A flip-flop's bit is its stored QN."""

    def __init__(self, members, final, synth):
        self.entries = []
        self.scan = {}
        for chain in range(CHAINS):
            for position, (lane, register) in enumerate(members[chain]):
                self.scan[(chain, position)] = len(self.entries)
                self.add((lane, register) if lane else (register,), "u_flop.q", 1)

        # every scan cell of both netlists on exactly one chain position
        for level, prefix in (("lane", "u_lane0"), ("top", "")):
            listed = [register for lane, register in self.scan_cells() if lane == prefix]
            scan_cells = flops(final[level], ("SDF",))
            if len(listed) != len(set(listed)):
                raise RunError(f"the chains list a {level} register twice")
            listed = set(listed)
            if listed != scan_cells:
                extra = sorted(listed - scan_cells)[:3]
                missing = sorted(scan_cells - listed)[:3]
                raise RunError(f"the chains and the {level} netlist disagree: listed only {extra}, "
                               f"in the netlist only {missing}")
            if flops(final[level]) != flops(synth[level]):
                extra = sorted(flops(final[level]) - flops(synth[level]))[:3]
                missing = sorted(flops(synth[level]) - flops(final[level]))[:3]
                raise RunError(f"the {level} netlists' registers differ by name: final only {extra}, "
                               f"synthesized only {missing}")

        # The sequencer and the synchronizers are not on the chains, so the reference takes
        # their state from the final netlists' run.
        lanes = [f"u_lane{lane}" for lane in range(4)]
        for register in sorted(flops(final["top"], ("DFF",))):
            self.add((register,), "u_flop.q", 1)
        for register in sorted(flops(final["lane"], ("DFF",))):
            for lane in lanes:
                self.add((lane, register), "u_flop.q", 1)
        self.plain = len(self.entries) - len(self.scan)

        outputs = macro_outputs()
        self.macros = 0
        for level, prefixes in (("top", [()]), ("lane", [(lane,) for lane in lanes])):
            final_macros = {name for name, (cell, _) in final[level].items() if cell in outputs}
            synth_macros = {name for name, (cell, _) in synth[level].items() if cell in outputs}
            if final_macros != synth_macros:
                raise RunError(f"the {level} netlists' macros differ: {sorted(final_macros ^ synth_macros)[:3]}")
            for name in sorted(final_macros):
                for prefix in prefixes:
                    for port, width in outputs[final[level][name][0]]:
                        self.add(prefix + (name,), port, width)
                    self.macros += 1
        self.bits = sum(width for _, _, width, _ in self.entries)

    def add(self, path, member, width):
        offset = self.entries[-1][3] + self.entries[-1][2] if self.entries else 0
        self.entries.append((path, member, width, offset))

    def scan_cells(self):
        return [(path[0] if len(path) == 2 else "", path[-1]) for path, _, _, _ in self.entries[:len(self.scan)]]

    def name(self, index):
        return ".".join(self.entries[index][0])

    def bit(self, state, index):
        return state[self.entries[index][3]]


def sv_path(path, member):
    parts = [part if IDENTIFIER.fullmatch(part) else f"\\{part} " for part in path]
    return "dut." + ".".join(parts + [member])


def write_probes(path, layout, netlists, enable=None, writable=False):
    """Include file for a bench with the state's size and a task that samples the state.
    The reference's file also loads it, and the final netlists' file gives the internal
    scan enable."""
    lines = [f"// Generated by netsim.py for {' and '.join(str(n) for n in netlists)}", "",
             f"localparam int STATE_BITS = {layout.bits};", ""]
    if enable:
        net, inverted = enable
        probe = sv_path((net,), "").removesuffix(".")
        lines += [f"wire scan_enable_internal = {'~' if inverted else ''}{probe};", "",
                  "task automatic hold_scan_enable_low(input int cycles);",
                  f"  force {probe} = 1'b{int(inverted)};",
                  "  repeat (cycles) @(posedge clk);",
                  "  #0.3;",
                  f"  release {probe};",
                  "endtask", ""]
    lines.append("task automatic read_state(output logic [STATE_BITS-1:0] state);")
    lines += [f"  state[{offset} +: {width}] = {sv_path(path, member)};" for path, member, width, offset in layout.entries]
    lines += ["endtask", ""]
    if writable:
        lines.append("task automatic write_state(input logic [STATE_BITS-1:0] state);")
        lines += [f"  {sv_path(path, member)} = state[{offset} +: {width}];"
                  for path, member, width, offset in layout.entries]
        lines += ["endtask", ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines)
    if not Path(path).is_file() or Path(path).read_text() != text:
        Path(path).write_text(text)
    return path


def scan_enable_net(cells):
    """The net that carries the internal scan enable to the scan cells, and whether it
    holds the register's value inverted."""
    roots = [name for name in cells if name.startswith("u_test_ctrl.scan_enable$")]
    if len(roots) != 1:
        raise RunError(f"expected one u_test_ctrl.scan_enable register in the top netlist, found {roots}")
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, cell, pin))

    # from QN, which holds the register inverted, through inverters and buffers to the SE pins
    frontier = [(cells[roots[0]][1]["QN"], True)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if any(cell.startswith("SDF") and pin == "SE" for _, cell, pin in loads.get(net, [])):
            return net.lstrip("\\").strip(), inverted
        for name, cell, pin in loads.get(net, []):
            if cell.startswith(("INV", "BUF", "HB")) and pin == "A":
                frontier.append((cells[name][1]["Y"], inverted ^ cell.startswith("INV")))
    raise RunError(f"no scan enable pin behind {roots[0]}")


def swap_gate(netlist, register, out):
    """Copy of a netlist with the AND2 that drives a register's D made an OR2, for a negative run."""
    cells = netlist_cells(netlist)
    if register not in cells:
        raise RunError(f"no register {register} in {netlist}")
    drivers = {net: name for name, (_, pins) in cells.items() for pin, net in pins.items() if pin == "Y"}
    net = cells[register][1].get("D")
    driver = drivers.get(net)
    while driver and cells[driver][0].startswith(("BUF", "HB")):
        driver = drivers.get(cells[driver][1]["A"])
    if not driver or not cells[driver][0].startswith("AND2x"):
        raise RunError(f"the D input of {register} is not driven by an AND2 in {netlist}")
    cell = cells[driver][0]
    name = driver if IDENTIFIER.fullmatch(driver) else "\\" + driver + " "
    text = Path(netlist).read_text()
    found = re.findall(r"^[ \t]*" + re.escape(cell) + r"[ \t]+" + re.escape(name), text, re.M)
    if len(found) != 1:
        raise RunError(f"{driver} found {len(found)} times in {netlist}")
    Path(out).write_text(text.replace(found[0], found[0].replace("AND2x", "OR2x", 1), 1))
    print(f"netsim scan: {driver} ({cell}), which drives the D input of {register}, made an OR2 in {out}")
    return out


def tie_pin(netlist, instance, pin, out):
    """Copy of a netlist with one pin of one instance tied low, for a negative run."""
    # The database escapes brackets in a name, and the netlist writes it as an escaped identifier.
    name = instance.replace("\\", "")
    escaped = re.escape(name if re.fullmatch(r"\w+", name) else "\\" + name + " ")
    text = Path(netlist).read_text()
    match = re.search(r"\s" + escaped + r"\s*\([^;]*?\." + pin + r"\(([^)]*)\)", text, re.S)
    if not match:
        raise RunError(f"no pin {pin} of {instance} in {netlist}")
    Path(out).write_text(text[:match.start(1)] + "1'b0" + text[match.end(1):])
    print(f"netsim scan: {instance} {pin} tied low in {out}")
    return out


def edge_after(time_ps):
    """Number of the first rising edge of clk after a time (edge 1 at 0.5 ns)."""
    return (time_ps - FIRST_EDGE_PS) // PERIOD_PS + 2


def edge_at(time_ps):
    return round((time_ps - FIRST_EDGE_PS) / PERIOD_PS) + 1


def write_patterns(path, frames, alternating, seed):
    rows = []
    generator = random.Random(seed)
    for frame in range(frames):
        if frame < alternating:
            # alternating data, opposite phase on neighbouring chains
            value = sum(((frame + chain) & 1) << chain for chain in range(CHAINS))
        else:
            value = generator.getrandbits(CHAINS)
        rows.append(f"{value:032x}")
    Path(path).write_text("\n".join(rows) + "\n")


def scan_timing(log, problems):
    """Frames, group pulses and the capture pulse of each shift.

    Edges are counted as e1, e2, ... from the first rising edge of clk after scan_en changes.
    """
    summary = []
    shifts = sorted({entry[0] for entry in log["enable"]})
    for shift in shifts:
        rise = [t for s, value, t in log["enable"] if s == shift and value == 1][0]
        fall = [t for s, value, t in log["enable"] if s == shift and value == 0][0]
        end = min([t for s, value, t in log["enable"] if s == shift + 1 and value == 1] + [log["end"]])
        frames = [edge_at(t - PERIOD_PS // 2) for s, t, _, _ in log["frames"] if s == shift]
        pulses = {group: [edge_at(t) for t in log["clocks"][group] if rise < t < end] for group in GROUPS}
        if len(frames) < 2:
            problems.append(f"shift {shift}: {len(frames)} frames")
            continue

        first = edge_after(rise) + 11
        if frames[0] != first:
            problems.append(f"shift {shift}: first scan_frame at edge {frames[0]}, expected e12 = {first}")
        gaps = sorted({b - a for a, b in zip(frames, frames[1:])})
        if gaps != [5]:
            problems.append(f"shift {shift}: scan_frame spacing {gaps} edges, expected 5")

        # one pulse of each group a cycle after the other, the top's with scan_frame
        for offset, group in enumerate(GROUPS):
            expected = [edge + offset for edge in frames]
            shifting = [edge for edge in pulses[group] if edge <= expected[-1]]
            if shifting != expected:
                extra = sorted(set(shifting) ^ set(expected))[:4]
                problems.append(f"shift {shift}: {group} pulses differ from the frames at edges {extra}")
        lane3_last = frames[-1] + 4
        fall_e3 = edge_after(fall) + 2
        if not fall_e3 <= lane3_last < fall_e3 + 5:
            problems.append(f"shift {shift}: last shift_lane3 pulse at edge {lane3_last}, "
                            f"expected the first at or after e3 = {fall_e3}")

        # exactly one capture pulse, to every group, at L + 9
        for group in GROUPS:
            capture = [edge for edge in pulses[group] if edge > lane3_last]
            if capture != [lane3_last + 9]:
                problems.append(f"shift {shift}: {group} pulses after the shift at edges {capture}, "
                                f"expected one at L + 9 = {lane3_last + 9}")
        captures = sorted({edge - lane3_last for group in GROUPS for edge in pulses[group] if edge > lane3_last})
        summary.append(f"shift {shift}: {len(frames)} frames, first scan_frame at e{frames[0] - first + 12}, "
                       f"frame spacing {gaps}, last shift_lane3 pulse at e{lane3_last - fall_e3 + 3} after the fall, "
                       f"capture pulses at L + {captures}")
    return summary


def scan_enable_timing(output, problems, shifts):
    """The bench's report of every change of the internal scan enable after reset."""
    changes = re.findall(r"^NETSIM SCAN ENABLE (rose|fell) at (\S+) ns: (\d+) idle cycles before, "
                         r"(\d+|no pulse) after$", output, re.M)
    errors = re.findall(r"^NETSIM SCAN ERROR: .*$", output, re.M)
    problems += errors
    if [edge for edge, _, _, _ in changes] != ["rose", "fell"] * shifts:
        problems.append(f"internal scan enable changed {len(changes)} times after reset "
                        f"({' '.join(edge for edge, _, _, _ in changes)}), expected a rise and a fall per shift")
    if any(after == "no pulse" for _, _, _, after in changes):
        problems.append("a change of the internal scan enable has no group clock pulse after it")
    before = sorted({int(b) for _, _, b, _ in changes})
    after = sorted({int(a) for _, _, _, a in changes if a != "no pulse"})
    return (f"internal scan enable: {len(changes)} changes, {before} idle cycles before, {after} after "
            f"(at least 1 and {SETTLE_CYCLES})")


def read_scan_log(path, captures):
    log = {"frames": [], "clocks": {group: [] for group in GROUPS}, "enable": [], "end": None,
           "state": {}, "unload": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "F":
                log["frames"].append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
            elif fields[0] == "C":
                log["clocks"][fields[1]].append(int(fields[2]))
            elif fields[0] == "E":
                log["enable"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "S":
                if not re.fullmatch(r"[01]+", fields[3]) or int(fields[1]) in log["state"]:
                    raise ValueError(fields[3][:20])
                log["state"][int(fields[1])] = fields[3][::-1]
            elif fields[0] == "U":
                log["unload"][int(fields[1])] = int(fields[3], 16)
            elif fields[0] == "END":
                log["end"] = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (IndexError, KeyError, ValueError):
            raise RunError(f"{path}:{number}: cannot read '{line[:80]}'")
    numbers = list(range(1, captures + 1))
    if (log["end"] is None or len(log["enable"]) != 2 * (captures + 1) or sorted(log["state"]) != numbers
            or sorted(log["unload"]) != numbers):
        raise RunError(f"{path} ends early")
    return log


def chain_delay(inputs, outputs, minimum_overlap):
    """First delay d and polarity p with outputs[f] == inputs[f - d] ^ p for every f >= d."""
    for delay in range(len(outputs) - minimum_overlap + 1):
        for polarity in (0, 1):
            if all(outputs[f] == inputs[f - delay] ^ polarity for f in range(delay, len(outputs))):
                return delay, polarity
    return None, None


def capture_reference(work, synth, layout, states, scan_ins):
    """State of the synthesized netlists after one clk edge from each given state."""
    folder = work / "capture"
    folder.mkdir(exist_ok=True)
    library = cell_library(folder, synth)
    probes = write_probes(folder / "netsim_probes.svh", layout, synth, writable=True)
    sources = [library] + synth + macro_models() + [HERE / "scan_tb.sv"]
    image = icarus(folder, "capture", "netsim_capture_tb", sources, headers=[probes])

    (folder / "state.bin").write_text("".join(state[::-1] + "\n" for state in states))
    (folder / "scan_in.hex").write_text("".join(f"{scan_in:032x}\n" for scan_in in scan_ins))
    (folder / "captured.bin").unlink(missing_ok=True)
    output = run_logged(["vvp", "-n", str(image), f"+state={folder / 'state.bin'}",
                         f"+scan_in={folder / 'scan_in.hex'}", f"+captured={folder / 'captured.bin'}",
                         f"+captures={len(states)}"],
                        folder / "run.log", RUN_SECONDS)
    loaded = re.findall(r"^NETSIM CAPTURE (\d+) LOADED (\d+) bits, (\d+) differ$", output, re.M)
    pulses = re.findall(r"^NETSIM CAPTURE (\d+) PULSES" + r" (\d+)" * len(GROUPS) + "$", output, re.M)
    numbers = [str(number) for number in range(1, len(states) + 1)]
    if ([number for number, _, _ in loaded] != numbers or [row[0] for row in pulses] != numbers
            or not (folder / "captured.bin").is_file()):
        raise RunError(f"no capture result for each of the {len(states)} states in {folder / 'run.log'}")
    for number, bits, differ in loaded:
        if int(bits) != layout.bits or int(differ) != 0:
            raise RunError(f"the reference took {differ} of {bits} loaded bits of state {number} wrongly")
    for number, *counts in pulses:
        if [int(count) for count in counts] != [1] * len(GROUPS):
            raise RunError(f"the reference's capture edge of state {number} gave {counts} pulses to {', '.join(GROUPS)}")
    captured = [line[::-1] for line in (folder / "captured.bin").read_text().split()]
    if len(captured) != len(states) or any(len(line) != layout.bits for line in captured):
        raise RunError(f"{folder / 'captured.bin'} holds {len(captured)} states of {sorted({len(l) for l in captured})} "
                       f"bits, expected {len(states)} of {layout.bits}")
    return captured


def scan(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths, members = load_chains(args.lane_chains, args.top_chains)
    longest = max(lengths.values())
    print(f"netsim scan: {len(lengths)} chains of {min(lengths.values())} to {longest} flops")

    # The reference is the synthesized netlist of each level, by default beside its final netlist.
    netlists = [args.lane_netlist, args.top_netlist]
    synth = [args.lane_synth or str(Path(args.lane_netlist).with_name("1_synth.v")),
             args.top_synth or str(Path(args.top_netlist).with_name("1_synth.v"))]
    need(*netlists, *synth)

    # negative runs: a chain cut at its first flop, a group gate held shut, or a gate of the logic changed
    if args.break_chain is not None:
        flop = json.loads(Path(args.lane_chains).read_text())["chains"][args.break_chain]["flops"][0]
        netlists[0] = tie_pin(netlists[0], flop, "SI", work / "lane_broken.v")
    if args.stop_gate:
        gate = TOP_GATE if args.stop_gate == "shift_top" else f"u_test_ctrl.g_lane_gate[{args.stop_gate[-1]}].u_gate"
        netlists[1] = tie_pin(netlists[1], gate, "ENA", work / "top_broken.v")
    if args.swap_gate:
        level, _, register = args.swap_gate.partition("/")
        if level not in ("sju_lane", "sju") or not register:
            raise RunError(f"--swap-gate takes sju_lane/REGISTER or sju/REGISTER, not {args.swap_gate}")
        side = 0 if level == "sju_lane" else 1
        netlists[side] = swap_gate(netlists[side], register, work / f"{level}_swapped.v")
    library = cell_library(work, netlists)
    # The bench watches the top's group clock at its gate.
    if f"\\{TOP_GATE} " not in Path(netlists[1]).read_text():
        raise RunError(f"no clock gate {TOP_GATE} in {netlists[1]}")

    final = {"lane": netlist_cells(netlists[0]), "top": netlist_cells(netlists[1])}
    reference = {"lane": netlist_cells(synth[0]), "top": netlist_cells(synth[1])}
    layout = StateLayout(members, final, reference)
    enable = scan_enable_net(final["top"])
    print(f"netsim scan: state of {len(layout.scan)} scan cells, {layout.plain} other flip-flops and "
          f"{layout.macros} macro read registers, {layout.bits} bits")
    print(f"netsim scan: internal scan enable on net {enable[0]}{' (inverted)' if enable[1] else ''}")
    probes = write_probes(work / "final" / "netsim_probes.svh", layout, netlists, enable=enable)
    sources = [library] + netlists + macro_models() + [HERE / "scan_tb.sv"]
    binary = verilate(work, "netsim_scan_tb", sources, headers=[probes], optimize=False)

    # The first shift loads alternating and random data and is checked all through. Every
    # later one unloads what the last capture pulse took while it loads the next pattern,
    # and checks that the chains still shift. The last shift only unloads.
    captures = args.captures
    if not 1 <= captures <= MAX_CAPTURES:
        raise RunError(f"--captures takes 1 to {MAX_CAPTURES}, not {captures}")
    first = longest + 300
    later = longest + 100
    rows = first + captures * later + 10 * (captures + 1)
    write_patterns(work / "patterns.hex", rows, alternating=longest // 2, seed=7)
    log_path = work / "scan.log"
    plusargs = [f"+patterns={work / 'patterns.hex'}", f"+log={log_path}", f"+frames_first={first}",
                f"+frames_next={later}", f"+captures={captures}"]
    if args.enable_late:
        plusargs.append(f"+enable_late={args.enable_late}")
    output = run_logged([str(binary)] + plusargs, work / "run.log", RUN_SECONDS)
    if "NETSIM SCAN FAIL" in output or "NETSIM SCAN RAN" not in output:
        line = next((l for l in output.splitlines() if l.startswith("NETSIM SCAN FAIL")), "no end of run")
        raise RunError(line)
    log = read_scan_log(log_path, captures)
    for number, state in sorted(log["state"].items()):
        if len(state) != layout.bits:
            raise RunError(f"{log_path}: state {number} of {len(state)} bits, expected {layout.bits}")

    problems = []
    for line in scan_timing(log, problems):
        print(f"netsim scan: {line}")
    print(f"netsim scan: {scan_enable_timing(output, problems, captures + 1)}")

    shifts = {shift: [(scan_in, scan_out) for number, _, scan_in, scan_out in log["frames"] if number == shift]
              for shift in range(1, captures + 2)}
    chain_problems = []
    loads = {number: [] for number in range(1, captures + 1)}
    captured = {number: {} for number in range(1, captures + 1)}
    for chain in range(CHAINS):
        length = lengths[chain]
        parity = length & 1
        inputs = {shift: [(scan_in >> chain) & 1 for scan_in, _ in frames] for shift, frames in shifts.items()}
        outputs = {shift: [(scan_out >> chain) & 1 for _, scan_out in frames] for shift, frames in shifts.items()}
        delay, polarity = chain_delay(inputs[1], outputs[1], 64)
        if delay is None:
            first_wrong = next((f for f in range(length - 1, len(outputs[1]))
                                if outputs[1][f] != inputs[1][f - length + 1] ^ parity), None)
            chain_problems.append(f"chain {chain}: scan_out never follows scan_in, first wrong bit at frame "
                                  f"{first_wrong} for length {length}")
            continue
        if delay + 1 != length or polarity != parity:
            chain_problems.append(f"chain {chain}: measured length {delay + 1} with {'inverted' if polarity else 'true'} "
                                  f"data, chains.json gives {length}")
            continue

        # after every capture the chain still shifts
        wrong = []
        for shift in range(2, captures + 2):
            wrong = [f for f in range(length - 1, len(outputs[shift]))
                     if outputs[shift][f] != inputs[shift][f - length + 1] ^ parity]
            if wrong:
                chain_problems.append(f"chain {chain}: after capture {shift - 1}, {len(wrong)} wrong bits from "
                                      f"frame {wrong[0]}")
                break
        if wrong:
            continue

        # Every scan cell inverts, so the cell at position p holds the bit given p frames
        # before the last, inverted on even p. A captured bit leaves through the cells after
        # it: the last cell's before the first frame of the unload, the others one a frame.
        for number in range(1, captures + 1):
            for position in range(length):
                loads[number].append((chain, position, 1 ^ inputs[number][-1 - position] ^ (position & 1)))
            captured[number][(chain, length - 1)] = (log["unload"][number] >> chain) & 1
            for frame in range(length - 1):
                captured[number][(chain, length - 2 - frame)] = outputs[number + 1][frame] ^ ((frame + 1) & 1)

    problems += chain_problems
    print(f"netsim scan: {CHAINS - len(chain_problems)} of {CHAINS} chains give back their data after the "
          f"length in chains.json, inverted on odd lengths, after each of {captures} captures")

    # load: every scan cell holds the bit that the patterns put there
    states = []
    load_problems = []
    for number in range(1, captures + 1):
        sampled = log["state"][number]
        state = list(sampled)
        for chain, position, stored in loads[number]:
            index = layout.scan[(chain, position)]
            if layout.bit(sampled, index) != str(stored):
                load_problems.append(f"load {number}: chain {chain} position {position} {layout.name(index)} holds "
                                     f"{1 - int(layout.bit(sampled, index))}, the patterns give {1 - stored}")
            state[layout.entries[index][3]] = str(stored)
        states.append("".join(state))
    total = sum(len(cells) for cells in loads.values())
    print(f"netsim scan: load: {total - len(load_problems)} of {total} scan cells in {captures} patterns hold the "
          f"bit that the patterns and chains.json give")
    problems += load_problems

    # Capture: the reference starts from each loaded state as the patterns give it, with the
    # final netlist's sequencer, synchronizers and macro read registers as sampled.
    scan_ins = [shifts[number][-1][0] if shifts[number] else 0 for number in range(1, captures + 1)]
    expected = capture_reference(work, synth, layout, states, scan_ins)
    capture_problems = []
    compared = 0
    matched = 0
    for number in range(1, captures + 1):
        reference_state = expected[number - 1]
        unknown = [index for index in layout.scan.values() if reference_state[layout.entries[index][3]] not in "01"]
        if unknown:
            raise RunError(f"the reference leaves {len(unknown)} scan cells unknown after capture {number}, "
                           f"first {layout.name(unknown[0])}")
        mismatches = []
        changed = 0
        for (chain, position), observed in sorted(captured[number].items()):
            index = layout.scan[(chain, position)]
            reference_bit = int(layout.bit(reference_state, index))
            changed += observed != int(states[number - 1][layout.entries[index][3]])
            if observed != reference_bit:
                mismatches.append(f"capture {number}: chain {chain} position {position} {layout.name(index)} unloads "
                                  f"{1 - observed}, the synthesized netlist captures {1 - reference_bit}")
        print(f"netsim scan: capture {number}: {len(captured[number]) - len(mismatches)} of {len(captured[number])} "
              f"unloaded bits match the synthesized netlists' capture, {changed} differ from the loaded state")
        compared += len(captured[number])
        matched += len(captured[number]) - len(mismatches)
        if captured[number] and changed == 0:
            mismatches.append(f"capture {number}: no unloaded bit differs from the loaded state, so the capture "
                              f"pulse changed nothing")
        capture_problems += mismatches
    print(f"netsim scan: capture: {matched} of {compared} unloaded bits in {captures} "
          f"patterns match the synthesized netlists' capture")
    problems += capture_problems

    if problems:
        for problem in problems[:40]:
            print(f"netsim scan: {problem}")
        raise CheckError(f"{len(problems)} scan problem(s), first: {problems[0]}")
    return (f"{CHAINS} chains, lengths {min(lengths.values())} to {longest} as in chains.json, frame and "
            f"scan enable timing as specified, {compared} captured bits in {captures} patterns as in the "
            f"synthesized netlists")


# Four-state reset run

def reset(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+netsim_unknown_reset={args.unknown_reset}"] if args.unknown_reset else []
    results = []
    for level in args.levels:
        if level == "gate":
            netlists = [args.lane_netlist, args.top_netlist]
            sources = [cell_library(work, netlists)] + netlists
        else:
            design = json.loads((ROOT / "design.json").read_text())
            sources = [ROOT / name for name in design["files"]]
            need(*sources)
        sources += macro_models() + [HERE / "reset_tb.sv"]
        (work / level).mkdir(exist_ok=True)
        image = icarus(work / level, level, "netsim_reset_tb", sources)
        output = run_logged(["vvp", "-n", str(image)] + plusargs, work / level / "run.log", RUN_SECONDS)

        bits = re.findall(r"^NETSIM RESET BIT (\S+) samples (\d+) unknown (\d+) high_in_reset (\d+) last (\S+)$",
                          output, re.M)
        verdict = re.search(r"^NETSIM RESET (PASS|FAIL: .*)$", output, re.M)
        if len(bits) != 20 or not verdict:
            raise RunError(f"{level}: {len(bits)} bit lines and {'a' if verdict else 'no'} verdict in the log")
        for name, samples, unknown, high, last in bits:
            if int(samples) == 0:
                raise RunError(f"{level}: {name} was never sampled")
            print(f"netsim reset {level}: {name:16} {samples:>4} samples, {unknown} unknown, "
                  f"{high} high in reset, ends {last}")
        errors = [line for line in output.splitlines() if line.startswith("NETSIM RESET ERROR")]
        for line in errors[:10]:
            print(f"netsim reset {level}: {line}")
        results.append((level, verdict.group(1)))
    failed = [f"{level} {verdict}" for level, verdict in results if verdict != "PASS"]
    if failed:
        raise CheckError("; ".join(failed))
    return f"20 control bits known after every reset, handshake outputs low in reset ({', '.join(args.levels)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scan")
    command.add_argument("--lane-chains", required=True)
    command.add_argument("--top-chains", required=True)
    command.add_argument("--work", default="build/netsim/scan")
    command.add_argument("--lane-synth")
    command.add_argument("--top-synth")
    command.add_argument("--break-chain", type=int)
    command.add_argument("--stop-gate", choices=GROUPS)
    command.add_argument("--swap-gate")
    command.add_argument("--enable-late", type=int)
    command.add_argument("--captures", type=int, default=CAPTURES)

    command = commands.add_parser("bist")
    command.add_argument("--work", default="build/netsim/bist")
    command.add_argument("--cycles", type=int, default=20000)
    command.add_argument("--fault")

    command = commands.add_parser("reset")
    command.add_argument("--work", default="build/netsim/reset")
    command.add_argument("--levels", nargs="+", choices=("gate", "rtl"), default=["gate", "rtl"])
    command.add_argument("--unknown-reset", choices=("rst_n", "lite_rst_n"))

    args = parser.parse_args()
    start = time.time()
    try:
        summary = {"scan": scan, "bist": bist, "reset": reset}[args.command](args)
    except RunError as error:
        print(f"ERROR netsim {args.command}: {error} ({time.time() - start:.0f} s)")
        sys.exit(2)
    except CheckError as error:
        print(f"FAIL netsim {args.command}: {error} ({time.time() - start:.0f} s)")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"ERROR netsim {args.command}: crashed ({time.time() - start:.0f} s)")
        sys.exit(2)
    print(f"PASS netsim {args.command}: {summary} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
