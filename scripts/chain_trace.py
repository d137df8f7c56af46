"""Scan chain tracing in the final databases, for the chain description and its hand-off."""

import sys

from openroad import Design, Tech

designs = []


def load(path):
    """The block of a database; its design is kept, since the block lives only as long."""
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    designs.append((tech, design))
    return design.getBlock()


def driver(net, where):
    """The instance pin or port that drives a net."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        raise RuntimeError(f"{where}: net {net.getName()} has {len(drivers)} drivers and {len(ports)} input ports")
    return drivers[0] if drivers else ports[0]


def trace_back(net, where, inverters=False):
    """Follows a chain backwards from a net, through buffers (and inverters where allowed), to
    the port or lane pin where the level's segment starts. Returns the scan flip-flops and
    lockup latches in shift order, the number of inversions and the start."""
    cells, lockups, inversions = [], [], 0
    passing = ("BUF", "HB", "INV") if inverters else ("BUF", "HB")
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
            cells.append(inst.getName())
            net = inst.findITerm("SI").getNet()
        elif master.startswith("DLL"):
            lockups.append(inst.getName())
            net = inst.findITerm("D").getNet()
        elif master.startswith(passing):
            net = inst.findITerm("A").getNet()
        else:
            raise RuntimeError(f"{where}: chain passes {inst.getName()} ({master})")
        if net is None:
            raise RuntimeError(f"{where}: chain starts open at {inst.getName()}")


def lane_segments(block, inverters=False):
    """Each lane chain by index, from scan_in to scan_out, which must end on exactly one
    lockup latch. Gives the scan flip-flops, the latch and the number of inversions."""
    segments = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_out["):
            continue
        index = int(name[9:-1])
        cells, lockups, inversions, start = trace_back(bterm.getNet(), f"lane chain {index}", inverters)
        if start != f"scan_in[{index}]":
            raise RuntimeError(f"lane chain {index} starts at {start}")
        if len(lockups) != 1:
            raise RuntimeError(f"lane chain {index} has {len(lockups)} lockup latches, expected one at its end")
        segments[index] = (cells, lockups[0], inversions)
    return segments


def report_failure(kind, value, trace):
    """A broken chain is a finding, printed as such, not a crash."""
    if issubclass(kind, RuntimeError):
        print(f"FAIL {value}")
        sys.exit(1)
    sys.__excepthook__(kind, value, trace)
