"""Holds both levels' final databases, scan chains and IR reports to the targets that sign-off does not measure.

Run it with openroad -python. Every target gets one line in the output file: name, limit, measured, PASS or FAIL.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_floorplan as floorplan

SLVT_SHARE = 0.35
# The lane's outline grows in steps of two rows and eight sites, which moves its
# utilization by about half a point, and the target counts every cell of the final lane,
# the clock tree and hold buffers included.
UTILIZATION_TOLERANCE = 0.01
HOLD_BUFFER_SHARE = 0.08
MAX_CHAIN = 240
CHAIN_SPREAD = 1
IR_SUM_PCT = 2.4

# repair_timing -hold names each buffer it inserts hold<N>.
HOLD_BUFFER = re.compile(r"(.*/)?hold\d+")
LATCH_MASTER = re.compile(r"D[HL]Lx\d+_ASAP7_75t_(L|R|SL)")
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

LIMITS = {
    "slvt_share": f"at most {100 * SLVT_SHARE:.0f}% of cells",
    "hold_buffers": f"under {100 * HOLD_BUFFER_SHARE:.0f}% of cell area",
    "lane_utilization": f"{100 * floorplan.LANE_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point",
    "outline": f"{floorplan.TOP_ASPECT}:1 within {100 * floorplan.ASPECT_TOLERANCE:.1f}%",
    "top_channels": f"at most {floorplan.MAX_CHANNEL_UM:g} um",
    "south_pin_order": "the combine unit's order",
    "chain_length": f"at most {MAX_CHAIN}",
    "chain_balance": f"lengths differ by at most {CHAIN_SPREAD}",
    "lockup_latches_sju_lane": "one where each chain leaves the lane",
    "lockup_latches_sju": "one at each group crossing",
    "ir_drop_sum": f"top + lane at most {IR_SUM_PCT}% at peak power",
}


def limit(name):
    """The limit of a target, by its full name or by the name without its level or case."""
    if name in LIMITS:
        return LIMITS[name]
    return next(text for key, text in LIMITS.items() if name.startswith(f"{key}_"))


class Quiet(floorplan.Report):
    """Keeps the floorplan check's verdicts instead of printing them."""

    def __init__(self):
        super().__init__()
        self.verdicts = {}

    def check(self, name, ok, detail):
        self.verdicts[name] = (ok, detail)


class Targets:
    def __init__(self):
        self.rows = []

    def add(self, name, measured, ok):
        self.rows.append((name, limit(name), measured, "PASS" if ok else "FAIL"))

    def measure(self, names, action, *inputs):
        """Runs action on inputs. Where an input could not be read or the action fails, each of
        the targets that it measures gets a FAIL line with the reason."""
        reasons = [str(item) for item in inputs if isinstance(item, Exception)]
        if not reasons:
            start = len(self.rows)
            try:
                action(self, *inputs)
                return
            except Exception as error:
                del self.rows[start:]
                reasons = [f"{type(error).__name__}: {error}"]
        for name in names:
            self.add(name, f"not measured: {'; '.join(reasons)}", False)

    def failed(self):
        return sum(row[3] == "FAIL" for row in self.rows)

    def write(self, path):
        widths = [max(len(row[i]) for row in self.rows) for i in range(3)]
        lines = ["  ".join(field.ljust(width) for field, width in zip(row[:3], widths)) + "  " + row[3]
                 for row in self.rows]
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))


def logic_cells(block):
    """Standard cells with a function: macros, blocks, taps, fillers and decaps left out."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY]


def cell_area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# Cells of each level

def check_cells(targets, block, level):
    cells = logic_cells(block)
    if not cells:
        raise ValueError("no standard cells")
    slvt = sum(inst.getMaster().getName().endswith("_ASAP7_75t_SL") for inst in cells)
    share = slvt / len(cells)
    targets.add(f"slvt_share_{level}", f"{100 * share:.1f}% ({slvt} of {len(cells)})", share <= SLVT_SHARE)

    dbu = block.getDbUnitsPerMicron()
    total = sum(cell_area(inst, dbu) for inst in cells)
    buffers = [inst for inst in cells if HOLD_BUFFER.fullmatch(inst.getName())]
    area = sum(cell_area(inst, dbu) for inst in buffers)
    share = area / total
    targets.add(f"hold_buffers_{level}", f"{100 * share:.2f}% ({area:.2f} of {total:.2f} um2, {len(buffers)} cells)",
                share < HOLD_BUFFER_SHARE)


# Floorplans, measured by the floorplan check

def check_lane_floorplan(targets, block):
    utilization, core = floorplan.check_utilization(Quiet(), block, block.getDbUnitsPerMicron(), "sju_lane")
    targets.add("lane_utilization", f"{100 * utilization:.1f}% of {core:.0f} um2",
                abs(utilization - floorplan.LANE_UTILIZATION) <= UTILIZATION_TOLERANCE)


def check_top_floorplan(targets, block):
    quiet = Quiet()
    dbu = block.getDbUnitsPerMicron()
    rams, lanes = floorplan.check_macros(quiet, block, dbu, "sju")
    (width, height, ratio), widths = floorplan.check_outline(quiet, block, dbu, lanes, rams)
    targets.add("outline", f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1", quiet.verdicts["outline"][0])

    ok, detail = quiet.verdicts["channels"]
    if widths:
        widest = max(widths, key=widths.get)
        narrowest = min(widths, key=widths.get)
        detail = f"widest {widths[widest]:.2f} um ({widest}), narrowest {widths[narrowest]:.2f} um ({narrowest})"
    targets.add("top_channels", detail, ok)

    count, faults = floorplan.check_south_order(quiet, block, dbu)
    measured = f"{count} pins" + (f", {len(faults)} out of order: {'; '.join(faults[:3])}" if faults else ", in order")
    targets.add("south_pin_order", measured, quiet.verdicts["south_order"][0])


# Scan chains

def latch_faults(names, block):
    """Lockup latches that the database lacks or that are no latch."""
    faults = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            faults.append(f"{name} not in the database")
        elif not LATCH_MASTER.fullmatch(inst.getMaster().getName()):
            faults.append(f"{name} is a {inst.getMaster().getName()}")
    return faults


def check_lane_chain_lengths(targets, chains):
    lengths = [chain["length"] for chain in chains]
    wrong = [chain["index"] for chain in chains if "flops" in chain and len(chain["flops"]) != chain["length"]]
    measured = f"longest {max(lengths)} of {len(chains)} chains"
    if wrong:
        measured += f", length differs from the flop list in chains {wrong[:5]}"
    targets.add("chain_length_sju_lane", measured, max(lengths) <= MAX_CHAIN and not wrong)


def check_lane_lockups(targets, chains, block):
    missing = [chain["index"] for chain in chains if not chain.get("lockup")]
    faults = latch_faults([chain["lockup"] for chain in chains if chain.get("lockup")], block)
    measured = f"{len(chains) - len(missing)} of {len(chains)} chains end in one"
    if missing:
        measured += f", none in chains {missing[:5]}"
    if faults:
        measured += f", {len(faults)} faulty: {'; '.join(faults[:3])}"
    targets.add("lockup_latches_sju_lane", measured, not missing and not faults)


def check_top_chain_lengths(targets, chains):
    lengths = [chain["length"] for chain in chains]
    wrong = [chain["index"] for chain in chains
             if sum(segment["length"] for segment in chain["segments"]) != chain["length"]]
    measured = f"longest {max(lengths)} of {len(chains)} chains"
    if wrong:
        measured += f", segments do not add up in chains {wrong[:5]}"
    targets.add("chain_length_sju", measured, max(lengths) <= MAX_CHAIN and not wrong)
    targets.add("chain_balance_sju", f"{min(lengths)} to {max(lengths)}", max(lengths) - min(lengths) <= CHAIN_SPREAD)


def check_top_lockups(targets, chains, lane_chains, block):
    # A chain passes from one group to the next through a latch of the launching group,
    # which for a lane segment is one of the lane's own chain-end latches.
    lane_latches = {chain["lockup"] for chain in lane_chains if chain.get("lockup")}
    crossings, faults = 0, []
    for chain in chains:
        lockups = chain.get("lockups", [])
        for segment, following in zip(chain["segments"], chain["segments"][1:]):
            if segment["group"] == following["group"]:
                continue
            crossings += 1
            instance = segment.get("instance")
            if instance:
                found = [name for name in lockups
                         if name.startswith(f"{instance}/") and name[len(instance) + 1:] in lane_latches]
            else:
                found = [name for name in lockups if "/" not in name]
            if len(found) != 1:
                faults.append(f"chain {chain['index']} {segment['group']} to {following['group']}: {len(found)} latches")
            elif not instance:
                faults += latch_faults(found, block)
    measured = f"{crossings - len(faults)} of {crossings} crossings"
    if faults:
        measured += f", {len(faults)} faulty: {'; '.join(faults[:3])}"
    targets.add("lockup_latches_sju", measured, crossings > 0 and not faults)


# IR drop

def worst_drop(report, path):
    """(worst drop in percent, rail) from a level's sign-off report."""
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(.+)", item["name"])
        if not match:
            continue
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: {item['name']} holds no drop ({item.get('status')}: {item.get('text')})")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop per rail ({check.get('status')})")
    rail = max(drops, key=drops.get)
    return drops[rail], rail


def check_ir(targets, case, top_path, top_report, lane_path, lane_report):
    designs = (top_report.get("top"), lane_report.get("top"))
    if designs != ("sju", "sju_lane"):
        raise ValueError(f"reports of {designs[0]} and {designs[1]}, sju and sju_lane expected")
    top, top_rail = worst_drop(top_report, top_path)
    lane, lane_rail = worst_drop(lane_report, lane_path)
    total = top + lane
    targets.add(f"ir_drop_sum_{case}", f"{total:.3f}% (top {top:.3f}% on {top_rail}, lane {lane:.3f}% on {lane_rail})",
                total <= IR_SUM_PCT)


# Inputs

def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        return RuntimeError(f"{path}: {getattr(error, 'strerror', None) or error}")


def read_chains(path):
    found = read_json(path)
    if isinstance(found, Exception):
        return found
    if not isinstance(found, dict) or not found.get("chains"):
        return RuntimeError(f"{path}: no chains")
    return found["chains"]


def read_block(path, lefs):
    # read_db aborts the whole process on a missing file.
    if not os.path.isfile(path):
        return RuntimeError(f"{path}: no such file")
    try:
        return floorplan.load(path, lefs)[1]
    except Exception as error:
        return RuntimeError(f"{path}: {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane-db", default="build/sju_lane/9_final.odb")
    parser.add_argument("--top-db", default="build/sju/9_final.odb")
    parser.add_argument("--lane-chains", default="build/sju_lane/reports/chains.json")
    parser.add_argument("--top-chains", default="build/sju/reports/chains.json")
    parser.add_argument("--ir", nargs=3, action="append", metavar=("CASE", "TOP_REPORT", "LANE_REPORT"),
                        help="sign-off reports of one IR case; default: union, build/signoff/{sju,sju_lane}/report.json")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a DEF")
    parser.add_argument("--output", default="build/checks/targets.txt")
    args = parser.parse_args()
    cases = args.ir or [("union", "build/signoff/sju/report.json", "build/signoff/sju_lane/report.json")]

    targets = Targets()
    lane = read_block(args.lane_db, args.lef)
    top = read_block(args.top_db, args.lef)
    lane_chains = read_chains(args.lane_chains)
    top_chains = read_chains(args.top_chains)

    targets.measure(["slvt_share_sju_lane", "hold_buffers_sju_lane"], check_cells, lane, "sju_lane")
    targets.measure(["slvt_share_sju", "hold_buffers_sju"], check_cells, top, "sju")
    targets.measure(["lane_utilization"], check_lane_floorplan, lane)
    targets.measure(["outline", "top_channels", "south_pin_order"], check_top_floorplan, top)
    targets.measure(["chain_length_sju_lane"], check_lane_chain_lengths, lane_chains)
    targets.measure(["lockup_latches_sju_lane"], check_lane_lockups, lane_chains, lane)
    targets.measure(["chain_length_sju", "chain_balance_sju"], check_top_chain_lengths, top_chains)
    targets.measure(["lockup_latches_sju"], check_top_lockups, top_chains, lane_chains, top)
    for case, top_path, lane_path in cases:
        targets.measure([f"ir_drop_sum_{case}"], check_ir, case, top_path, read_json(top_path),
                        lane_path, read_json(lane_path))

    targets.write(args.output)
    failed = targets.failed()
    print(f"targets: {len(targets.rows) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
