"""Cell models for netlist simulation, written to a build folder at run time"""

import os
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
# drive strengths that share the model written for the first one
DRIVES = {
    "DFFHQNx1": ("DFFHQNx2", "DFFHQNx3"),
    "DFFLQNx1": ("DFFLQNx2", "DFFLQNx3"),
    "SDFHx1": ("SDFHx2", "SDFHx3", "SDFHx4"),
    "SDFLx1": ("SDFLx2", "SDFLx3", "SDFLx4"),
    "DHLx1": ("DHLx2", "DHLx3"),
    "DLLx1": ("DLLx2", "DLLx3"),
    "ICGx1": ("ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4", "ICGx4DC", "ICGx5", "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"),
}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)


class CellError(Exception):
    pass


def strip_kit(text, name):
    # The UDP tables serve only the kit's sequential models, which are replaced here.
    text = re.sub(r"`ifdef\s+_udp_def_\w+\s*`else\s*`define\s+_udp_def_\w+\s*primitive\b.*?"
                  r"\bendprimitive\s*`endif", "", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*`timescale.*$", "", text, flags=re.M)
    if re.search(r"\bprimitive\b|altos_", text):
        raise CellError(f"{name} still uses a UDP after stripping")
    return text


# The kit has models for RVT only. LVT and SLVT cells do the same logic, so their models
# are copies under the other names.
def flavours(text):
    return "".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text) for vt in FLAVOURS)


def build(out, netlists, kit=KIT_DIR):
    seq_file = Path(__file__).with_name("seq_cells.v")
    seq_text = seq_file.read_text()
    seq_names = set(MODULE.findall(seq_text))
    seq_names |= {f"{drive}_ASAP7_75t_R" for drives in DRIVES.values() for drive in drives}

    # kit combinational cells, except those that the sequential file models
    parts = ["`timescale 1ns/1ps\n"]
    for name in KIT_FILES:
        path = Path(kit) / name
        if not path.is_file():
            raise CellError(f"missing kit model {path}")
        text = strip_kit(path.read_text(), name)
        if seq_names & set(MODULE.findall(text)):
            raise CellError(f"{name} defines {sorted(seq_names & set(MODULE.findall(text)))}, also in {seq_file.name}")
        parts.append(flavours(text))

    # our sequential cells, cores once and cells per drive strength and flavour
    cores, cells = [], []
    for block in re.findall(r"^module\b.*?^endmodule\b", seq_text, flags=re.S | re.M):
        name = block.split()[1].removesuffix("_ASAP7_75t_R")
        if name.startswith("netsim_"):
            cores.append(block + "\n")
            continue
        for drive in (name,) + DRIVES.get(name, ()):
            cells.append(block.replace(f"module {name}_", f"module {drive}_", 1) + "\n")
    parts.append("".join(cores))
    parts.append(flavours("".join(cells)))
    library = "\n".join(parts)
    modelled = set(MODULE.findall(library))

    # every cell of the netlists must have a model
    for netlist in netlists:
        if not Path(netlist).is_file():
            raise CellError(f"missing netlist {netlist}")
        used = set(INSTANCE.findall(Path(netlist).read_text()))
        missing = sorted(used - modelled)
        if missing:
            raise CellError(f"no model for {len(missing)} cell(s) of {netlist}: {' '.join(missing[:10])}")
        print(f"cells: {len(used)} cell types of {netlist} modelled")

    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if not out.is_file() or out.read_text() != library:
        out.write_text(library)
    print(f"cells: {len(modelled)} modules in {out}")
    return out
