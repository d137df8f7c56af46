"""Runs scripts/flat_timing.tcl for every mode and corner, side by side, and gathers one line for each."""

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def join(args, corner):
    """The flat SPEF of a corner, or the reason there is none."""
    top, lane = args.top_spef.format(corner=corner), args.lane_spef.format(corner=corner)
    missing = [path for path in (top, lane) if not os.path.isfile(path)]
    if missing:
        return None, f"missing {' and '.join(missing)}"
    flat = os.path.join(args.output, f"flat_{corner}.spef")
    with open(os.path.join(args.output, f"join_{corner}.log"), "w") as handle:
        status = subprocess.run([sys.executable, os.path.join(SCRIPTS, "join_spef.py"), top, lane,
                                 "--instances", *args.lanes.split(), "--output", flat],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        return None, f"join_spef.py failed, see {args.output}/join_{corner}.log"
    return flat, None


def run(args, mode, corner, spef):
    name = f"{mode}_{corner}"
    result = os.path.join(args.output, f"{name}.line")
    log = os.path.join(args.output, f"{name}.log")
    environment = dict(os.environ, MODE=mode, CORNER=corner,
                       TOP_NETLIST=args.top_netlist, LANE_NETLIST=args.lane_netlist, SPEF_FILE=spef,
                       SDC_FILE=args.sdc.format(mode=mode), CLOCK_TREE=str(args.clock_tree),
                       PORT_SDC=args.port_sdc.format(mode=mode, corner=corner),
                       RESULT=result, REPORT=os.path.join(args.output, f"{name}.rpt"))
    if os.path.exists(result):
        os.remove(result)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     os.path.join(SCRIPTS, "flat_timing.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
    seconds = round(time.monotonic() - start)
    line = open(result).read().strip() if os.path.exists(result) else ""
    if not line:
        line = f"{mode} {corner} FAIL faults: no result ({status if isinstance(status, str) else f'exit {status}'}), see {log}"
    return f"{line} seconds={seconds}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--corners", default="SS FF TT")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="with {corner}; empty reads no parasitics")
    parser.add_argument("--lane-spef", required=True, help="with {corner}")
    parser.add_argument("--lanes", default="u_lane0 u_lane1 u_lane2 u_lane3")
    parser.add_argument("--sdc", required=True, help="with {mode}")
    parser.add_argument("--port-sdc", default="",
                        help="with {mode} and {corner}: sign-off's constraints, whose port delays replace the SDC's")
    parser.add_argument("--clock-tree", type=int, default=1, help="0 times ideal clocks before the tree is built")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--output", required=True, help="folder of each session's line, report and log")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    corners = args.corners.split()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if args.top_spef or args.lane_spef:
            joined = dict(zip(corners, pool.map(lambda corner: join(args, corner), corners)))
        else:
            joined = {corner: ("", None) for corner in corners}

        def session(mode, corner):
            spef, reason = joined[corner]
            if reason:
                return f"{mode} {corner} FAIL faults: {reason}"
            return run(args, mode, corner, spef)

        lines = list(pool.map(lambda pair: session(*pair), [(m, c) for m in args.modes.split() for c in corners]))
    for spef, _ in joined.values():
        if spef and os.path.exists(spef):
            os.remove(spef)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if all(line.split()[2] == "PASS" for line in lines) else 1)


if __name__ == "__main__":
    main()
