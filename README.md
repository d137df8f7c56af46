# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Routed top level, run r8](runs/img/sju_routed_r8.png)

The picture shows the routed top of run r8 after its ECO stage: the four hardened
lanes (tan) along the south edge, the return-buffer and descriptor memories
(blue) in the central column, and the top's own cells (grey) around them.

**Status: not signed off.** The lane passes sign-off: SIGNOFF PASS in both
IR cases on its layout of run r7, run again on the RTL of commit f1158be
(whose lane netlist is run r7's but for source-line attributes). The top of
run r8 was built with make from synthesis through its ECO stage to GDS on
the lane's final views (commits a0fc64e to ec35618, record in
`runs/r8_top_rebuild.rst`), and had a whole sign-off run in each IR case,
recorded in `runs/signoff.csv`. Its open items are in `signoff/pending`:
setup at SS on one clock gate's enable path, the shift-mode timing inside the
test controller and on the functional inputs, `scan_frame`'s clock, and 15
slew pins. Top figures are from run r8 after its ECO stage, lane figures
from run r7.

Run r9 (`runs/r9_top_input_registers.rst`) builds the top again from its
tree stage at commit 9699425: lite_clk is balanced to clk again after the
lanes, and registers that only capture inputs are clocked one buffer level
early, which at global route took the top's hold buffers from 8.30% to
7.23% of its cell area. Its first ECO try stopped on 2 Metal2 spacing
markers at two memories' edges; the top's ECO stage now obstructs Metal2
along the memories' edges (63ba5a6). Until r9's sign-off is recorded, the
committed flow does not reproduce run r8's top: `make final-top` rebuilds
the top from its tree stage.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +7.5, +240.8, +7.5 ps (sign-off, extracted; TNS 0) | r7 |
| Lane setup, TT and FF (func) | WNS >= 0 | +137.4 and +182.3 ps | r7 |
| Lane hold, SS, TT, FF (every mode) | WNS >= 0 | +24.9, +12.9, +3.7 ps | r7 |
| Top setup, SS (func) | WNS >= 0 | -45.0 ps (m_axi_arready to a clock gate's enable, 7 endpoints, TNS -63.9 ps); flat timing -50.3 ps; miss | r8 |
| Top hold (func, shift) | WNS >= 0 | func +29.2, +14.3, +4.3 ps at SS, TT, FF (flat timing -1.5 ps at FF); shift -144.3 ps at SS inside the test controller (6 endpoints); miss | r8 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | r7 (bench of both runs) |
| Lane cells | about 26,000 (lock: 52,000) | 25,637 logic cells, 32,699 placed | r7 |
| Top's own cells | about 16,000 (lock: 32,000) | 20,485 placed | r8 |
| SLVT share | at most 35% of cells | lane 15.5%, top 11.0% (2,260 of 20,485) | r7, r8 |
| Hold buffers | under 8% of cell area | lane 4.49%, top 8.18% (226.9 of 2,775.1 um2, 3,113 cells), miss | r7, r8 |
| Lane utilization | 54% | 53.8% routed (sign-off) | r7 |
| Outline | 2.5:1 | 425.25 x 170.10 um (2.500:1) | r7 |
| Top channels | at most 12 um | 11.88 um widest | r7 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r7 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233; 512 lane crossings, each through a lockup latch | r7 lane, r8 top |
| Top clock-pin slew at TT | at most 60 ps | 44.3 ps | r8 |
| Top port registers | within 50 ps of their clock's mean | 62.2 ps (scan_frame late; 83.6 ps in shift), miss | r8 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.38% (VDD) at 22.6 mW, top 1.22% (VDD) at 120.3 mW, sum 1.61% | r7 lane, r8 top |
| Static IR drop, shift case | as above | lane 0.23% (VSS) at 12.4 mW, top 0.74% (VDD) at 55.4 mW, sum 0.96% | r7 lane, r8 top |
| Lane DRC, LVS | clean | 0 violations (18,508 stock markers), LVS clean, router clean | r7 |
| Lane clock-pin slew at TT | at most 60 ps | 43.2 ps | r7 |
| Top DRC, LVS | clean | DRC 0 violations on 155 of 774 windows (156,092 stock markers), LVS clean, router clean | r8 |
| Mutants | 85% of 30, 70% of 20 control | lane 96.7% and 100%; top met (29 of 30, 19 of 20) | r7 lane, r8 top |
| Coverage | 90% lines and branches | lane 99.3% and 98.7%; met at the top, in CI | r7 |

Our own checks on the final netlists of run r8's top and run r7's lane: the
scan shift through all 128 chains, the BIST of all 13 macros and the
four-state reset simulation pass. Flat timing of both netlists with their
parasitics fails in func at SS (setup -50.3 ps on the clock gate's enable
path that sign-off names) and at FF (hold -1.5 ps from lane 1's refill
request registers into the top's), and in shift with the test controller's
misses; TT passes in func and bist. The targets script passes 14 of 15: the
top's hold buffers take 8.18% of its cell area.

## Work items

| Item | State |
|---|---|
| Specification, interface, review table, reference model, bench cases | closed |
| RTL of every unit at full size, `LEAF_DEPTH` 4 | closed, frozen |
| Self-checking bench, 12 runs, passes at both levels | closed |
| Constraints for func, shift and bist at both levels | closed |
| Flow through placement at both levels, CI | closed |
| Scan chains with lockup latches, chain description | closed at the lane, stitched at the top; `doc/scan_chains.rst` is written from both final databases |
| Clock trees with macro and lane balancing | closed at the lane; at the top the lite clock, far registers and port registers are balanced too (r8), with the test controller's registers moved together since 806043b, not yet built |
| Lane routing, GDS, views, sign-off in both IR cases | closed: SIGNOFF PASS in both cases (r7) |
| Top detailed routing, GDS, sign-off | run r8 built with make through its ECO stage to GDS; whole runs in both IR cases, recorded; open items in `signoff/pending` |
| Own checks: flat timing, scan shift, BIST, four-state reset, targets | written, each seen to fail on a bad input; scan, BIST and reset pass on r8, flat timing and targets fail as listed |
| Hand-off views (`make handoff`) | written; not built from run r8, because `make handoff` depends on `final-top`, which since 806043b rebuilds the top from its tree |

## Open items and known weaknesses

- The top of run r8 misses setup by 45.0 ps at SS on the path from
  `m_axi_arready` to the enable of the clock gate that it drives, whose
  clock pin sits near the root of its branch (29.0 ps before the ECO stage,
  whose reroute made it worse). In shift it misses setup at 269 functional
  inputs and hold inside the test controller, and `scan_frame` lies 62 ps
  after its clock's mean, all from the tree stage's port balance, which
  delayed half of the test controller's registers by about 215 ps. The tree
  stage is fixed (commit 806043b, tried at the tree stage only); the top
  must be built again from its tree for it to count. 15 pins exceed the slew
  limit at the inputs of repair buffers on long wires, worst 0.526 ns
  against 0.32.
- The top's ECO stage reroutes every signal net and fails on any marker.
  In run r8 it took 113 minutes, most of it in the detailed router's last
  passes on a few markers, and ended with none. Its guide check was seen to
  fail on a copy of the routed lane with one net's guides removed; its
  check of markers and unwired nets has not yet been seen to fail.
- The top's hold buffers take 8.18% of its cell area in run r8 (7.93% in
  run r7), over the 8% target. Flat timing reads hold 4 to 6 ps worse on
  the lanes' refill request outputs than sign-off, which times the top on
  the lanes' views.
- The tree stage balances clocks on placement estimates. In run r8 it
  brought the lite port registers to 685 ps against clk's 674 ps at SS;
  sign-off, on the routed top, reads 612 ps against 749 ps. The lanes'
  balance overshoots, because a delay buffer at a lane's clock root gives
  about 28 ps against the 20 ps step, and the top's registers end about
  170 ps later than the tree built them.
- The false paths through the lanes' scan pins outside shift are paths
  inside one clock. Their proof is sign-off's equivalence of each level with
  its RTL with the scan enables held low, where the scan pins drive nothing,
  together with the RTL's clearing of the internal scan enable whenever
  `test_mode` is low; no bench assertion checks them.
- Lane routing in run r7 took 75 minutes, three times run r5's: global
  routing added 909 hold buffers, and about 800 of the lane's 3,062 hold
  buffers stand in three 10 um squares beside the first prefetch memory and
  the south edge.
- The lanes' refill-input check moved from `sju_refill_input` to the end of
  `sju_lane`, outside synthesis, so that it runs only after four cycles of
  reset and while the scan enable is low. In run r7 it fired in every
  top-level gate run from a random start or all ones, where the lane's reset
  and refill bus still come from the top's unreset registers, and in the
  shift test, where the top's registers shift patterns. The synthesised lane
  netlist is unchanged but for its source-line attributes, so the lane's
  layout of run r7 stands.
- The top's beat counter took the join valid outputs, which the raw `rst_n`
  gates, so sign-off's crossing check read its input registers as a reset
  synchronizer's first stage. It now counts from the lanes' own valid; the
  two differ only between the reset pin falling and the synchronized reset
  clearing the counters.
- In shift, `scan_in` now counts from `shift_top`, at the start of the frame
  that `scan_frame` marks, and lane 3 takes it 4 ns later. Counted from
  `shift_lane3`, whose registers the top cannot see inside the lane, its
  input delay started at the clock's ideal edge, and the lane's own latency
  read as a 517.6 ps hold miss in run r7 that the tester would never make.
- The top's tree stage balances `lite_clk` to `clk`, repeats the wires to
  far registers and balances port registers leaf by leaf (run r8). In run r7
  the lite registers were clocked about 370 ps before the top's others, and
  the paths from them into the core took much of the top's 7.93% of hold
  buffers.
- The `rtl` check found 358 RTL registers without a partner in the netlist
  in runs r4 and r5, because Yosys's memory passes widened nine register
  arrays and moved address registers into read ports. Synthesis now maps the
  arrays right after elaboration, and the check passes on run r7's lane.
- Throughput has 0.4% of margin. Each job starts with a 40 to 53 cycle stall
  while two refill credits let the return buffer drain at one beat in five
  cycles.
- The internal scan enable is held constant in each timing mode and capture
  is not a timing mode of its own. The netlist scan simulation runs one
  load-capture-unload sequence, but compares no captured value with a model.
- Registers whose synchronous reset overrides their enable are not gated by
  the synthesis tool.
- Mutant survivors (default draw, f5d711f): at the top the lane BIST engine
  writing zeros while idle (equivalent: it writes row 0 with zeros just before
  March C- does, and the wrapper ignores BIST writes in functional mode) and
  the descriptor BIST's fail flag stuck at 0 (a mismatch needs a faulty
  memory, which the bench cannot plant; the netlist BIST simulation's planted
  descriptor fault covers the flag on the netlist); in the lane the BIST
  select's lost reset (equivalent in the top, which loads the lane's BIST
  enable from the same core reset on the same edge). The free order of job
  setup and one fewer AR in flight are caught since f5d711f. A position
  counter's bits 11 to 15 need fibers over 2,048 coordinates and stay
  untested.

## Using the repository

Tools that the project needs: `signoff` (the sign-off command of this
machine), Yosys with `read_slang`, OpenROAD with its Python, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane's flow through placement, `signoff run --early` on the
placed lane and on the top's synthesized netlist, and the floorplan check
with its negative test.

The flow, stage by stage or to GDS:

    make synth-lane floorplan-lane pdn-lane scan-lane place-lane abstract-lane
    make chains-lane cts-lane grt-lane route-lane final-lane
    make synth-top floorplan-top pdn-top scan-top place-top image
    make chains-top cts-top grt-top route-top final-top
    make signoff      # both levels to GDS, every sign-off run and our own checks
    make handoff      # lane LEF and Liberty, top GDS, netlists, SPEF, SDC, IR maps

A stage runs again when the content of its scripts, constraints or settings
changes (`build/<level>/stamps/`). `THREADS` (default 4) pins the thread count; the top's tree, routing and
ECO stages run on eight.

Each stage writes `build/<level>/N_stage.odb` and its reports under
`build/<level>/reports/`. `python3 model/sju_model.py NAME` checks a case in
`tests/cases/` against the reference model, and `python3 model/gen_cases.py`
writes the cases again.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | lane, top and shared RTL |
| `macros/` | behavioural models of the kit memories |
| `tb/`, `tests/cases/` | top-level bench and its generated cases |
| `model/` | reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, views, CI |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
