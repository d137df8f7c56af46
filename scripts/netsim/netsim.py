#!/usr/bin/env python3
"""Netlist simulations of sju: scan shift, memory BIST and the four-state reset run.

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


def verilate(work, top, sources):
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "--threads", "1",
               "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               f"-I{HERE}", "--Mdir", str(Path(work) / "obj"), "-o", "sim"] + [str(s) for s in sources]
    return compile_once(command, sources + [BENCH_INCLUDE], work, Path(work) / "obj" / "sim",
                        Path(work) / "compile.log")


def icarus(work, name, top, sources):
    image = Path(work) / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-I", str(HERE), "-s", top, "-o", str(image)] + [str(s) for s in sources]
    return compile_once(command, sources + [BENCH_INCLUDE], work, image, Path(work) / f"{name}_compile.log")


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


# Scan shift

def load_chains(lane_path, top_path):
    need(lane_path, top_path)
    try:
        lane = json.loads(Path(lane_path).read_text())
        top = json.loads(Path(top_path).read_text())
        lane_lengths = {chain["index"]: chain["length"] for chain in lane["chains"]}
        lengths = {}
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
            for segment in chain["segments"]:
                if segment["group"] != "shift_top" and segment["length"] != lane_lengths.get(index):
                    raise RunError(f"{top_path}: chain {index} {segment['group']} segment of {segment['length']}, "
                                   f"{lane_path} gives {lane_lengths.get(index)}")
            lengths[index] = chain["length"]
    except (KeyError, TypeError, ValueError) as error:
        raise RunError(f"cannot read the chain description: {error!r}")
    if sorted(lengths) != list(range(CHAINS)):
        raise RunError(f"{top_path} describes chains {sorted(lengths)[:5]}..., expected 0 to {CHAINS - 1}")
    return lengths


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


def read_scan_log(path):
    log = {"frames": [], "clocks": {group: [] for group in GROUPS}, "enable": [], "end": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "F":
                log["frames"].append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
            elif fields[0] == "C":
                log["clocks"][fields[1]].append(int(fields[2]))
            elif fields[0] == "E":
                log["enable"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "END":
                log["end"] = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (IndexError, KeyError, ValueError):
            raise RunError(f"{path}:{number}: cannot read '{line}'")
    if log["end"] is None or len(log["enable"]) != 4:
        raise RunError(f"{path} ends early")
    return log


def chain_delay(inputs, outputs, minimum_overlap):
    """First delay d and polarity p with outputs[f] == inputs[f - d] ^ p for every f >= d."""
    for delay in range(len(outputs) - minimum_overlap + 1):
        for polarity in (0, 1):
            if all(outputs[f] == inputs[f - delay] ^ polarity for f in range(delay, len(outputs))):
                return delay, polarity
    return None, None


def scan(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths = load_chains(args.lane_chains, args.top_chains)
    longest = max(lengths.values())
    print(f"netsim scan: {len(lengths)} chains of {min(lengths.values())} to {longest} flops")

    # negative runs: a chain cut at its first flop, or a group gate held shut
    netlists = [args.lane_netlist, args.top_netlist]
    need(*netlists)
    if args.break_chain is not None:
        flop = json.loads(Path(args.lane_chains).read_text())["chains"][args.break_chain]["flops"][0]
        netlists[0] = tie_pin(netlists[0], flop, "SI", work / "lane_broken.v")
    if args.stop_gate:
        gate = TOP_GATE if args.stop_gate == "shift_top" else f"u_test_ctrl.g_lane_gate[{args.stop_gate[-1]}].u_gate"
        netlists[1] = tie_pin(netlists[1], gate, "ENA", work / "top_broken.v")
    library = cell_library(work, netlists)
    # The bench watches the top's group clock at its gate.
    if f"\\{TOP_GATE} " not in Path(netlists[1]).read_text():
        raise RunError(f"no clock gate {TOP_GATE} in {netlists[1]}")
    sources = [library] + netlists + macro_models() + [HERE / "scan_tb.sv"]
    binary = verilate(work, "netsim_scan_tb", sources)

    # The first shift loads alternating and random data and is checked all through. The
    # second unloads what the capture pulse took, then checks that the chains still shift.
    loaded = longest + 300
    unloaded = longest + 100
    write_patterns(work / "patterns.hex", loaded + unloaded + 40, alternating=longest // 2, seed=7)
    log_path = work / "scan.log"
    output = run_logged([str(binary), f"+patterns={work / 'patterns.hex'}", f"+log={log_path}",
                         f"+frames1={loaded}", f"+frames2={unloaded}"], work / "run.log", RUN_SECONDS)
    if "NETSIM SCAN FAIL" in output or "NETSIM SCAN RAN" not in output:
        line = next((l for l in output.splitlines() if l.startswith("NETSIM SCAN FAIL")), "no end of run")
        raise RunError(line)
    log = read_scan_log(log_path)

    problems = []
    for line in scan_timing(log, problems):
        print(f"netsim scan: {line}")

    shift_one = [(scan_in, scan_out) for shift, _, scan_in, scan_out in log["frames"] if shift == 1]
    shift_two = [(scan_in, scan_out) for shift, _, scan_in, scan_out in log["frames"] if shift == 2]
    captured = 0
    chain_problems = []
    for chain in range(CHAINS):
        length = lengths[chain]
        parity = length & 1
        inputs = [(scan_in >> chain) & 1 for scan_in, _ in shift_one]
        outputs = [(scan_out >> chain) & 1 for _, scan_out in shift_one]
        delay, polarity = chain_delay(inputs, outputs, 64)
        if delay is None:
            first = next((f for f in range(length - 1, len(outputs))
                          if outputs[f] != inputs[f - length + 1] ^ parity), None)
            chain_problems.append(f"chain {chain}: scan_out never follows scan_in, first wrong bit at frame {first} "
                                  f"for length {length}")
            continue
        if delay + 1 != length or polarity != parity:
            chain_problems.append(f"chain {chain}: measured length {delay + 1} with {'inverted' if polarity else 'true'} "
                                  f"data, chains.json gives {length}")
            continue

        # after the capture: the chain still shifts, and what it unloads is not the loaded data
        inputs_two = [(scan_in >> chain) & 1 for scan_in, _ in shift_two]
        outputs_two = [(scan_out >> chain) & 1 for _, scan_out in shift_two]
        wrong = [f for f in range(length - 1, len(outputs_two))
                 if outputs_two[f] != inputs_two[f - length + 1] ^ parity]
        if wrong:
            chain_problems.append(f"chain {chain}: after the capture, {len(wrong)} wrong bits from frame {wrong[0]}")
            continue
        joined = inputs + inputs_two
        shifted_on = [joined[len(inputs) + f - length + 1] ^ parity for f in range(length - 1)]
        if outputs_two[:length - 1] != shifted_on:
            captured += 1

    problems += chain_problems
    print(f"netsim scan: {CHAINS - len(chain_problems)} of {CHAINS} chains give back their data after the "
          f"length in chains.json, inverted on odd lengths")
    print(f"netsim scan: {captured} of {CHAINS} chains unload data changed by the capture pulse")
    if captured == 0 and not chain_problems:
        problems.append("no chain unloads captured data, so the capture pulse changed nothing")
    if problems:
        for problem in problems[:20]:
            print(f"netsim scan: {problem}")
        raise CheckError(f"{len(problems)} scan problem(s), first: {problems[0]}")
    return f"{CHAINS} chains, lengths {min(lengths.values())} to {longest} as in chains.json, frame timing as specified"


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
    command.add_argument("--break-chain", type=int)
    command.add_argument("--stop-gate", choices=GROUPS)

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
