"""Copies of the macro models with a planted fault, for the BIST negative runs.

Every copy is fault-free unless the run names its instance with +netsim_fault=TEXT,
where TEXT is part of the instance's hierarchical name.
"""

from pathlib import Path

# model, its statement, the faulty statement and the fault
FAULTS = {
    "fakeregfile_128x64": (
        "rdata_out <= memory[raddr_in];",
        "rdata_out <= memory[raddr_in] | (netsim_faulty ? 64'h0000_0000_0002_0000 : 64'h0);",
        "read bit 17 stuck at 1",
    ),
    "fakeram7_64x256": (
        "memory[addr_in] <= wd_in;",
        "memory[addr_in & (netsim_faulty ? 6'b111011 : 6'b111111)] <= wd_in;",
        "write address bit 2 stuck at 0",
    ),
    "fakeram_256x128": (
        "rd_out <= memory[addr_in];",
        "rd_out <= memory[addr_in] & ~(netsim_faulty ? (128'h1 << 100) : 128'h0);",
        "read bit 100 stuck at 0",
    ),
}

SELECT = """
  // planted fault, in the instance named by +netsim_fault
  bit    netsim_faulty = 1'b0;
  string netsim_target;

  function automatic bit netsim_contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("netsim_fault=%s", netsim_target) && netsim_contains($sformatf("%m"), netsim_target)) begin
      netsim_faulty = 1'b1;
      $display("NETSIM FAULT %m: %s", "{description}");
    end
  end
"""


def write_models(macros, out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (statement, faulty, description) in FAULTS.items():
        source = Path(macros) / f"{name}.sv"
        if not source.is_file():
            raise FileNotFoundError(f"missing model {source}")
        text = source.read_text()
        if text.count(statement) != 1:
            raise ValueError(f"{source} does not hold '{statement}' exactly once")
        text = text.replace(statement, faulty)
        header_end = text.index(");\n") + 3
        text = text[:header_end] + SELECT.format(description=description) + text[header_end:]
        (out / f"{name}.sv").write_text(text)
    return sorted(out.glob("*.sv"))
