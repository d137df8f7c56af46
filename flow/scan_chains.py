"""Scan chain stitching on the placed database.

The level's scan flip-flops are ordered along a serpentine through horizontal bands and
cut into SCAN_CHAINS consecutive segments. In a lane each segment runs from scan_in[i]
to a lockup latch on the lane clock that drives scan_out[i], so the next lane in the
chain, which shifts 1 ns earlier, captures the old value. At the top each segment runs
from lane 0's scan_out[i] to the port scan_out[i], and its length makes the whole chain
(lane 3, lane 2, lane 1, lane 0, top) balanced to within one flip-flop.
"""

import json
import os

import odb
import openroad
from openroad import Design, Tech

level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])
band_um = float(os.environ.get("SCAN_BAND_UM", "1.08"))
lockup_master_name = os.environ.get("LOCKUP_CELL", "DLLx1_ASAP7_75t_L")
openroad.set_thread_count(int(os.environ["THREADS"]))

tech = Tech()
design = Design(tech)
design.readDb(f"{level_dir}/5_place.odb")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    raise RuntimeError("no scan flip-flops in 5_place.odb")


def bterm_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuntimeError(f"no port {name}")
    return bterm


def remove_constant_driver(net, name):
    """Removes the tie cell, and the buffer that synthesis put after it, driving a net."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(drivers) != 1 or loads:
        raise RuntimeError(f"port {name} is not driven by a constant alone")
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if master.startswith("BUF"):
        upstream = inst.findITerm("A").getNet()
        odb.dbInst.destroy(inst)
        if len(upstream.getITerms()) == 1 and not upstream.getBTerms():
            remove_constant_driver(upstream, name)
            odb.dbNet.destroy(upstream)
    elif master.startswith("TIE"):
        odb.dbInst.destroy(inst)
    else:
        raise RuntimeError(f"port {name} is driven by {inst.getName()} ({master}), expected a constant")


def free_output_port(name):
    """Detaches the port from the constant that the RTL ties it to and gives it a new net."""
    bterm = bterm_net(name)
    net = bterm.getNet()
    if net is not None:
        if len(net.getBTerms()) > 1:
            raise RuntimeError(f"port {name} shares its net with other ports")
        remove_constant_driver(net, name)
        bterm.disconnect()
        odb.dbNet.destroy(net)
    net = odb.dbNet.create(block, f"scan_out_net_{name.replace('[', '_').replace(']', '')}")
    bterm.connect(net)
    return net


buffer_master = db.findMaster(os.environ.get("SCAN_PORT_BUFFER", "BUFx2_ASAP7_75t_L"))


def port_buffer(name, port_name, input_net, output_net):
    """A buffer beside a chain port, which sign-off wants at every port that switches and
    which drives the wire between the port and the chain."""
    box = bterm_net(port_name).getBBox()
    core_box = block.getCoreArea()
    x = min(max(box.xMin(), core_box.xMin()), core_box.xMax() - buffer_master.getWidth())
    y = min(max(box.yMin(), core_box.yMin()), core_box.yMax() - buffer_master.getHeight())
    buffer = odb.dbInst.create(block, buffer_master, name)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    return buffer


def chain_input_net(index):
    if level == "sju_lane":
        net = bterm_net(f"scan_in[{index}]").getNet()
        if net is None:
            net = odb.dbNet.create(block, f"scan_in_net_{index}")
            bterm_net(f"scan_in[{index}]").connect(net)
        buffered = odb.dbNet.create(block, f"scan_in_buffered_{index}")
        port_buffer(f"scan_in_buffer_{index}", f"scan_in[{index}]", net, buffered)
        return buffered
    iterm = block.findInst("u_lane0").findITerm(f"scan_out[{index}]")
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet.create(block, f"lane0_scan_out_net_{index}"))
    return iterm.getNet()


# Segment lengths
total = len(flops)
if level == "sju_lane":
    base, extra = divmod(total, chain_count)
    lengths = [base + (1 if index < extra else 0) for index in range(chain_count)]
    lane_lengths = [0] * chain_count
else:
    with open(os.environ["LANE_CHAINS"]) as handle:
        lane_chains = json.load(handle)["chains"]
    lane_lengths = [chain["length"] for chain in sorted(lane_chains, key=lambda c: c["index"])]
    if len(lane_lengths) != chain_count:
        raise RuntimeError(f"lane has {len(lane_lengths)} chains, expected {chain_count}")
    grand = total + 4 * sum(lane_lengths)
    base, extra = divmod(grand, chain_count)
    lengths = [base + (1 if index < extra else 0) - 4 * lane_lengths[index]
               for index in range(chain_count)]
    if min(lengths) < 1:
        raise RuntimeError(f"top segment lengths {min(lengths)} to {max(lengths)} leave a chain without top flops")
assert sum(lengths) == total

# Serpentine order through bands of the core. Flip-flops behind one clock gate stay
# together, because neighbours on different gates differ in clock arrival by up to the
# gate's delay, which every shift hop would need as hold buffers. The gated groups take
# their turn by their centres, along a coarser serpentine.
core = block.getCoreArea()
band = int(band_um * dbu)
group_band = int(float(os.environ.get("SCAN_GROUP_BAND_UM", "10.8")) * dbu)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def serpentine(x, y, height):
    row = (y - core.yMin()) // height
    return (row, x if row % 2 == 0 else -x)


groups = {}
for flop in flops:
    groups.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)
group_keys = {}
for name, members in groups.items():
    xs, ys = zip(*(centre(flop) for flop in members))
    group_keys[name] = serpentine(sum(xs) // len(xs), sum(ys) // len(ys), group_band)
ordered = sorted(flops, key=lambda flop: (group_keys[flop.findITerm("CLK").getNet().getName()],
                                          flop.findITerm("CLK").getNet().getName(),
                                          serpentine(*centre(flop), band)))

# Stitching
lockup_master = db.findMaster(lockup_master_name)
if level == "sju_lane":
    clock_net = bterm_net("clk").getNet()
chains = []
start = 0
for index, length in enumerate(lengths):
    segment = ordered[start:start + length]
    start += length
    previous = chain_input_net(index)
    for flop in segment:
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = flop.findITerm("QN").getNet()
    output = free_output_port(f"scan_out[{index}]")
    record = {"index": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]"}
    if level == "sju_lane":
        lockup = odb.dbInst.create(block, lockup_master, f"scan_lockup_{index}")
        box = segment[-1].getBBox()
        lockup.setLocation(box.xMin(), box.yMin())
        lockup.setPlacementStatus("PLACED")
        lockup.findITerm("D").connect(previous)
        lockup.findITerm("CLK").connect(clock_net)
        latched = odb.dbNet.create(block, f"scan_lockup_net_{index}")
        lockup.findITerm("Q").connect(latched)
        port_buffer(f"scan_out_port_buffer_{index}", f"scan_out[{index}]", latched, output)
        record.update(flops=[flop.getName() for flop in segment], length=length,
                      lockup=lockup.getName())
    else:
        # Placement buffered the inputs that reached cells; a port that meets only lane 3's
        # pin gets its buffer here.
        port_net = bterm_net(f"scan_in[{index}]").getNet()
        lane3 = block.findInst("u_lane3").findITerm(f"scan_in[{index}]")
        if port_net is not None and lane3.getNet() == port_net:
            lane3.disconnect()
            buffered = odb.dbNet.create(block, f"scan_in_buffered_{index}")
            lane3.connect(buffered)
            port_buffer(f"scan_in_buffer_{index}", f"scan_in[{index}]", port_net, buffered)
        # The last top flop drives the port through a buffer, so that its QN net does not
        # also carry the port's wire.
        buffer = odb.dbInst.create(block, db.findMaster("BUFx2_ASAP7_75t_L"), f"scan_out_buffer_{index}")
        box = segment[-1].getBBox()
        buffer.setLocation(box.xMin(), box.yMin())
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(output)
        segments = [{"group": f"shift_lane{lane}", "instance": f"u_lane{lane}", "length": lane_lengths[index]}
                    for lane in (3, 2, 1, 0)]
        segments.append({"group": "shift_top", "flops": [flop.getName() for flop in segment],
                         "length": length})
        record.update(length=length + 4 * lane_lengths[index], segments=segments,
                      lockups=[f"u_lane{lane}/scan_lockup_{index}" for lane in (3, 2, 1, 0)])
    chains.append(record)

# The new cells take their supplies from the grid's rules, then legal places.
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
design.writeDb(f"{level_dir}/6_chains.odb")

os.makedirs(f"{level_dir}/reports", exist_ok=True)
with open(f"{level_dir}/reports/chains.json", "w") as handle:
    json.dump({"level": level, "clock": "clk" if level == "sju_lane" else "shift_top",
               "chains": chains}, handle, indent=1)
lengths_total = [chain["length"] for chain in chains]
print(f"{len(chains)} chains, {total} scan flip-flops at this level, "
      f"chain lengths {min(lengths_total)} to {max(lengths_total)}")
