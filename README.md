# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Routed top level, run r11](runs/img/sju_routed_r11.png)

The picture shows the routed top of run r11 after its two ECO rounds: the
four hardened lanes (tan), the return-buffer and descriptor memories (blue)
in the central column, and the top's own cells (grey) around them and in the
strips along the die's long edges.

**Status: not signed off.** Run r10 (`runs/r10_rebuild.rst`) built both
levels with make from an empty build folder to GDS; the lane passes its two
whole sign-off runs (SIGNOFF PASS in both IR cases). Run r11
(`runs/r11_top_lift_centre.rst`) built the top again from its tree stage
with the committed flow (tree stage 701adf6, two ECO rounds e801f20) on that
lane, and had a whole sign-off run in each IR case, recorded in
`runs/signoff.csv`: SIGNOFF OPEN in both, 27 checks passed and three open,
each in `signoff/pending`: setup -1.8 ps at SS in shift on one endpoint,
port skew 57.6 ps against the limit of 50 at four port registers, and 8
pins over the slew limit on lane 0's long output wires. Every hold check,
func and bist setup, the clock slew, DRC, LVS, the gate-level runs and all
15 of the project's targets pass. `make final-lane final-top` at this
commit rebuilds runs r10 (lane) and r11 (top); the hand-off views were
built from them. Figures below are from run r10 for the lane and run r11
for the top.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +14.8, +233.1, +14.8 ps (sign-off, extracted; TNS 0) | r10 |
| Lane setup, TT and FF (func) | WNS >= 0 | +136.7 and +181.4 ps | r10 |
| Lane hold, SS, TT, FF (every mode) | WNS >= 0 | +23.8, +15.6, +4.8 ps | r10 |
| Top setup, SS, TT, FF (func, bist) | WNS >= 0 | +6.4, +116.3, +177.9 ps (TNS 0); shift -1.8 ps (1 endpoint, TNS -1.8 ps), +108.3, +168.6 ps; miss in shift | r11 |
| Top hold, SS, TT, FF (func, bist) | WNS >= 0 | +6.2, +12.3, +5.6 ps; shift +21.9, +16.0, +5.8 ps | r11 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | r10, r11 (bench of every sign-off run) |
| Lane cells | about 26,000 (lock: 52,000) | 25,637 logic cells, 32,694 placed | r10 |
| Top's own cells | about 16,000 (lock: 32,000) | 13,058 logic cells, 20,358 placed; 115,606 at both levels | r11 |
| SLVT share | at most 35% of cells | lane 15.5% (5,056 of 32,694), top 11.1% (2,259 of 20,358) | r10 lane, r11 top |
| Hold buffers | under 8% of cell area | lane 4.48% (223.6 of 4,988.0 um2, 3,067 cells), top 7.75% (214.8 of 2,769.6 um2, 2,946 cells) | r10 lane, r11 top |
| Lane utilization | 54% | 53.8% routed (sign-off) | r10 |
| Outline | 2.5:1 | 425.25 x 170.10 um (2.500:1), top utilization 76.0% (sign-off); lane 74.304 x 146.340 um | r10, r11 |
| Top channels | at most 12 um | 11.88 um widest | r11 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r11 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233 (lane segments of 51 or 52); 512 lane crossings, each through a lockup latch | r10 lane, r11 top |
| Top clock-pin slew at TT | at most 60 ps | 40.9 ps (run r10: 96.0 ps at 49 lifted registers) | r11 |
| Top port registers | within 50 ps of their clock's mean | 57.6 ps at SS (`u_axi_read.read_pointer[1]` late; 4 of 499 over), miss | r11 |
| Top signal slew | Liberty limits | 8 pins over at SS, worst 0.516 ns against 0.32, miss | r11 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.38% (VDD) at 22.6 mW, top 1.39% (VSS) at 120.4 mW, sum 1.77% | r10 lane, r11 top |
| Static IR drop, shift case | as above | lane 0.23% (VSS) at 12.4 mW, top 0.72% (VDD) at 55.4 mW, sum 0.95% | r10 lane, r11 top |
| Lane DRC, LVS | clean | 0 violations on 36 of 120 windows (18,713 stock markers), LVS clean, router clean | r10 |
| Lane clock-pin slew at TT | at most 60 ps | 43.6 ps | r10 |
| Top DRC, LVS | clean | 0 violations on 155 of 774 windows (154,405 stock markers), LVS clean, router clean | r11 |
| Mutants | 85% of 30, 70% of 20 control | lane 96.7% and 100%; top 96.7% and 95.0% (29 of 30, 19 of 20) | r10 lane, r11 top |
| Coverage | 90% lines and branches | lane 99.3% and 98.8%; top 99.6% and 99.4%; in CI | r10 lane, r11 top |

The IR sums are those of the targets script, which reads each level's worst
rail; the 0.4% and 2.0% budgets are the specification's split of 2.4%.

Our own checks on the final netlists of run r11's top and run r10's lane:
the scan shift through all 128 chains, the BIST of all 13 macros and the
four-state reset simulation pass, and the targets script passes all 15
targets. Flat timing of both levels' netlists with their parasitics passes
at TT in func and at TT and FF in shift, and fails at SS on setup, -35.3 ps
(TNS -78.4 ps in func) from the top's `u_top_bist.desc_bist_select` into
lane 0's `u_control.st_busy` through the lane's `mbist_en` pin, which the
lane's constraints hold constant, so that sign-off does not time it (see
the open items), and at FF in func on hold, -4.7 ps (TNS
-27.5 ps) from lane 1's refill request registers into the top's. Hold at SS
passes (+0.6 ps). Bist reads as func.

## Work items

| Item | State |
|---|---|
| Specification, interface, review table, reference model, bench cases | closed |
| RTL of every unit at full size, `LEAF_DEPTH` 4 | closed, frozen |
| Self-checking bench, 12 runs, passes at both levels | closed |
| Constraints for func, shift and bist at both levels | closed |
| Flow through placement at both levels, CI | closed |
| Scan chains with lockup latches, chain description | closed: 128 chains at both levels; `doc/scan_chains.rst` is written from both final databases (r10) |
| Clock trees with macro and lane balancing | closed at the lane; at the top the lite clock, far registers, port registers and input registers are balanced too, the lifted groups' buffers at their registers' centre (r11); port skew 57.6 ps at four port registers, open |
| Lane routing, GDS, views, sign-off in both IR cases | closed: SIGNOFF PASS in both cases (r10, as in r7) |
| Top detailed routing, GDS, sign-off | run r11 built with make from its tree stage to GDS with two ECO rounds; whole runs in both IR cases, SIGNOFF OPEN, recorded; open items in `signoff/pending` |
| Own checks: flat timing, scan shift, BIST, four-state reset, targets | written, each seen to fail on a bad input; on run r11 scan, BIST, reset and all 15 targets pass, flat timing fails as above |
| Hand-off views (`make handoff`) | built from runs r10 and r11 into `build/handoff/` with a MANIFEST of hashes (not committed) |

## Open items and known weaknesses

- The top of run r11 misses setup by 1.8 ps at SS in shift on the path from
  `m_axi_arready` to the clock gate `_14834_`, which in shift counts from
  `scan_frame`'s clock. In run r10, before the second ECO round, it missed
  hold by 1.4 ps at SS and 0.8 ps at FF on three input paths that the flow
  read at +0.5 ps: the flow counts the ports' budgets from a mean register
  that it picks with both corners loaded, and reads hold on the ports about
  2 ps better than sign-off. The second ECO round (a4394f2) times hold with
  3 ps more uncertainty, and every hold check of run r11 passes. It reads
  the constraints' 10 ps of hold uncertainty from their text and stops if
  that line changes. That check was seen to refuse a copy of the
  constraints with 12 ps, by hand and not in a test; its first version
  refused the constraints as they are and stopped run r11's ECO stage after
  its first round (fixed in e801f20).
- Port skew in run r11: `u_axi_read.read_pointer[1]` and three other port
  registers lie up to 57.6 ps after their clock's mean at SS (limit 50).
  With the lifted groups' buffers at their registers (701adf6), which mended
  run r10's clock slew of 96 ps at 49 lifted registers, the lift took 330
  registers from 26 leaves (317 from 20 in run r10) and the mean moved; the
  tree stage read this register at +37.3 ps on placement estimates.
- 8 pins of run r11 exceed the slew limit at SS, worst 0.516 ns against
  0.32, at the far ends of the wires of about 160 um that carry lane 0's
  outputs down the channel beside it to the registers under the lanes. Both
  ECO rounds put BUFx2 drivers at the north end of these wires: the ECO's
  `repair_design` runs without estimated parasitics (EST-0027), so a net
  that it creates is judged without its wire.
- The top's ECO stage reroutes every signal net in each of its two rounds
  (2,765 s for both in run r11) and fails on any router
  marker or unwired net. That check failed in run r9, on 2 Metal2 spacing
  markers at two memories' west edges. The detailed router puts vias from
  Metal2 to Metal3 on the last Metal3 track before an obstruction's edge and
  misjudges the via's Metal2 end there: the route stage's Metal2
  obstructions along the memories' edges (ac53329) gave 2 shorts against
  themselves in run r10, and the ECO's Metal3 obstructions (7065128) gave a
  clean reroute. The route stage keeps its Metal2 obstructions, whose
  markers the ECO's reroute clears; the comment at the head of
  `flow/memory_edges.tcl` still names the ECO stage, which no longer uses
  it, and changing it would rebuild the route stage. The guide check was
  seen to fail on a copy of the routed lane with one net's guides removed.
- Flat timing reads hold on the lanes' refill request outputs 4 to 6 ps
  worse than sign-off, which times the top on the lanes' views.
- Flat timing's setup miss at SS (-35.3 ps in run r11, -20.5 ps in run r10)
  runs from the top's BIST mode register into lane 0's `mbist_en` pin and on
  to `u_control.st_busy`; the lane's first inverter behind the pin, an INVx1
  that drives three cells, takes 343 ps at the slew of the top's long wire.
  The lane's constraints hold `mbist_en` constant in each mode (case
  analysis), so its timing view has no arc from that pin and sign-off at the
  top does not time the path; the top's constraints hold the `mbist_en`
  port constant, but not the register behind it. Synthesis merged
  `lane_mbist_en` with `bist_run` (both load `bist_mode` after reset), so the
  register is named `u_top_bist.desc_bist_select`. The register changes only
  on the first edge after reset, while the lanes are still in reset, so the
  path is static in operation; no constraint or bench assertion says so yet.
- The tree stage balances clocks on placement estimates. The lanes' balance
  overshoots, because a delay buffer at a lane's clock root gives about
  28 ps against the 20 ps step, and the top's registers end about 120 to
  170 ps later than the tree built them (666.8 to 786.2 ps in run r10).
- The false paths through the lanes' scan pins outside shift are paths
  inside one clock. Their proof is sign-off's equivalence of each level with
  its RTL with the scan enables held low, where the scan pins drive nothing,
  together with the RTL's clearing of the internal scan enable whenever
  `test_mode` is low; no bench assertion checks them.
- Lane routing in run r7 took 75 minutes on four threads (45 minutes on
  ten in run r10), three times run r5's: global routing adds 905 hold
  buffers, and about 800 of the lane's hold buffers stand in three 10 um
  squares beside the first prefetch memory and the south edge, where the
  router's last passes work on one or two threads.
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
changes (`build/<level>/stamps/`). `THREADS` (default 4) pins the thread
count; the top's tree and global route run on eight, and the detailed routing
of both levels (route and ECO stages) on ten (`ROUTE_THREADS`).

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
