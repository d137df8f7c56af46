"""Scan replacement: every DFFHQN becomes the SDFH of the same drive and Vt.

Synchronizer stages and the flip-flops on an ungated port clock (the test sequencer)
stay plain. Clock gates and scan flip-flops get the scan enable on SE, so that every
inferred gate passes the clock in shift, except the group clock gates on a port clock,
whose gating makes the shift clocks. Until the chains are stitched after placement,
each SI is tied to its own flip-flop's QN, which is a one-flop chain and needs no tie
cell.
"""

import fnmatch
import os

import odb
import openroad
from openroad import Design, Tech

level_dir = os.environ["LEVEL_DIR"]
openroad.set_thread_count(int(os.environ["THREADS"]))
tech = Tech()
design = Design(tech)
design.readDb(f"{level_dir}/3_pdn.odb")
block = design.getBlock()
db = block.getDataBase()

# Scan enable: a port of the lane, the test controller's output at the top (the net on
# every lane's scan_en pin)
enable_port = os.environ.get("SCAN_ENABLE", "")
if enable_port:
    enable = block.findBTerm(enable_port).getNet()
else:
    nets = {iterm.getNet().getName() for inst in block.getInsts()
            if inst.getMaster().getName() == "sju_lane"
            for iterm in [inst.findITerm("scan_en")] if iterm.getNet()}
    if len(nets) != 1:
        raise RuntimeError(f"lanes' scan_en pins are on {sorted(nets)}, expected one net")
    enable = block.findNet(nets.pop())
print(f"scan enable net {enable.getName()}")

# Flip-flops clocked straight from these ports stay out of scan
ungated_ports = os.environ.get("SCAN_SKIP_CLOCK_PORTS", "").split()
ungated_nets = {block.findBTerm(port).getNet().getName() for port in ungated_ports
                if block.findBTerm(port)}
group_pattern = os.environ.get("SCAN_GROUP_GATES", "")

replaced, kept_sync, kept_ungated, group_gates, enabled_gates = 0, [], [], [], []
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    clock_net = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") else None
    on_port_clock = clock_net is not None and clock_net.getName() in ungated_nets
    if name.startswith("ICG"):
        # The group gates make the shift clocks from the port clock, so their SE stays low:
        # driven, it would open them in shift. Every other gate sits behind one of them.
        if fnmatch.fnmatchcase(inst.getName(), group_pattern) != on_port_clock:
            raise RuntimeError(f"clock gate {inst.getName()} is {'' if on_port_clock else 'not '}"
                               f"on a port clock, expected group gates {group_pattern!r} there")
        if on_port_clock:
            group_gates.append(inst.getName())
            continue
        se = inst.findITerm("SE")
        if se.getNet() is not None:
            se.disconnect()
        se.connect(enable)
        enabled_gates.append(inst)
        continue
    if not name.startswith("DFFHQN"):
        continue
    if "sync_stage" in inst.getName():
        kept_sync.append(inst.getName())
        continue
    if on_port_clock:
        kept_ungated.append(inst.getName())
        continue

    scan_master = db.findMaster(name.replace("DFFHQN", "SDFH"))
    if scan_master is None:
        raise RuntimeError(f"no scan twin for {name}")

    # dbInst.swapMaster needs equal pin lists, so the flop is rebuilt under its own name
    instance_name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, scan_master, instance_name)
    if nets["QN"] is None:
        nets["QN"] = odb.dbNet.create(block, f"{instance_name}_scan_qn")
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(enable)
    scan.findITerm("SI").connect(nets["QN"])
    replaced += 1

# Tie cells that only held the gates' SE pins
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
        if outputs and outputs[0].getNet() is not None and len(outputs[0].getNet().getITerms()) == 1 \
                and not outputs[0].getNet().getBTerms():
            odb.dbNet.destroy(outputs[0].getNet())
            odb.dbInst.destroy(inst)

# Every other gate must pass the clock in shift, so its SE is on the scan enable.
gated_flops = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG") and inst.getName() not in group_gates:
        if inst.findITerm("SE").getNet() != enable:
            raise RuntimeError(f"clock gate {inst.getName()} has SE off the scan enable")
for gate in enabled_gates:
    gated_flops += sum(1 for iterm in gate.findITerm("GCLK").getNet().getITerms()
                       if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith("SDF"))

design.evalTclString("global_connect")
design.writeDb(f"{level_dir}/4_scan.odb")

os.makedirs(f"{level_dir}/reports", exist_ok=True)
with open(f"{level_dir}/reports/scan.txt", "w") as handle:
    handle.write(f"scan enable net: {enable.getName()}\n")
    handle.write(f"scan flip-flops: {replaced}\n")
    handle.write(f"kept, synchronizer stages: {len(kept_sync)}\n")
    handle.write(f"kept, on an ungated port clock: {len(kept_ungated)}\n")
    handle.write(f"clock gates, SE on the scan enable: {len(enabled_gates)}\n")
    handle.write(f"scan flip-flops behind them: {gated_flops}\n")
    handle.write(f"clock gates on a port clock, SE as drawn: {len(group_gates)}\n")
    for instance in kept_sync + kept_ungated + group_gates:
        handle.write(f"  {instance}\n")
print(open(f"{level_dir}/reports/scan.txt").read())
