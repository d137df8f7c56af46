# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Routed top level, run r7](runs/img/sju_routed_r7.png)

The picture shows the routed top of run r7: the four hardened
lanes (tan) along the south edge, the return-buffer and descriptor memories
(blue) in the central column, and the top's own cells (grey) around them.

**Status: not signed off.** The lane passes sign-off (SIGNOFF PASS in both
IR cases, run r7, commits `21d0e27` and later). The top is routed with its GDS and has
had one whole sign-off run in the func case, which leaves the items of
`signoff/pending` open; its shift case has not run. The RTL is frozen (run
r4); run r7 rebuilt both levels from synthesis with the register arrays
mapped before Yosys's memory passes (commits `561f2ff` to `e1cd9b1`, record
in `runs/r7_rebuild.rst`). Figures are from run r7 unless a row names another
run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +7.5, +240.8, +7.5 ps (sign-off, extracted; TNS 0) | r7 |
| Lane setup, TT and FF (func) | WNS >= 0 | +137.4 and +182.3 ps | r7 |
| Lane hold, SS, TT, FF (every mode) | WNS >= 0 | +24.9, +12.9, +3.7 ps | r7 |
| Top setup, SS (func) | WNS >= 0 | -21.1 ps (5 endpoints, 48.3 ps in all), miss; ECO stage not run | r7 |
| Top hold (func, shift) | WNS >= 0 | func -16.7 ps at FF (3 endpoints), output hold -10.8 ps at FF; shift -517.6 ps at SS at lane 3's scan inputs (339 endpoints), miss | r7 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | r7 (bench of both runs) |
| Lane cells | about 26,000 (lock: 52,000) | 25,637 logic cells, 32,699 placed | r7 |
| Top's own cells | about 16,000 (lock: 32,000) | 20,304 placed | r7 |
| SLVT share | at most 35% of cells | lane 15.5%, top 11.1% | r7 |
| Hold buffers | under 8% of cell area | lane 4.49%, top 7.93% | r7 |
| Lane utilization | 54% | 53.8% routed (sign-off) | r7 |
| Outline | 2.5:1 | 425.25 x 170.10 um (2.500:1) | r7 |
| Top channels | at most 12 um | 11.88 um widest | r7 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r7 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233; 512 lane crossings, each through a lockup latch | r7 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.38% (VDD) at 22.6 mW, top 1.26% (VSS) at 120.2 mW, sum 1.64% | r7 (top: `--only power,ir`) |
| Static IR drop, shift case | as above | lane 0.23% (VSS) at 12.4 mW; top not run | r7 |
| Lane DRC, LVS | clean | 0 violations (18,508 stock markers), LVS clean, router clean | r7 |
| Lane clock-pin slew at TT | at most 60 ps | 43.2 ps | r7 |
| Top DRC, LVS | clean | DRC 0 violations on 155 of 774 windows (154,676 stock markers), LVS clean; 3 router markers (2 M2 spacing at a return buffer's pins, 1 M6 short at lane 1's edge) | r7 |
| Mutants | 85% of 30, 70% of 20 control | lane 96.7% and 100%; met at the top | r7 |
| Coverage | 90% lines and branches | lane 99.3% and 98.7%; met at the top, in CI | r7 |

Our own checks on run r7's final netlists: the scan shift through all 128
chains and the BIST of all 13 macros pass. The four-state reset simulation
and flat timing across the levels were not run on run r7: run together with
the sign-off runs they ran the machine out of memory. The targets script
passes 13 of 15 on run r7; it was run before the top's IR figure, and the shift case's sum waits for the top's shift run.

## Work items

| Item | State |
|---|---|
| Specification, interface, review table, reference model, bench cases | closed |
| RTL of every unit at full size, `LEAF_DEPTH` 4 | closed, frozen |
| Self-checking bench, 12 runs, passes at both levels | closed |
| Constraints for func, shift and bist at both levels | closed |
| Flow through placement at both levels, CI | closed |
| Scan chains with lockup latches, chain description | closed at the lane, stitched at the top; `doc/scan_chains.rst` is written from both final databases |
| Clock trees with macro and lane balancing | closed at both levels |
| Lane routing, GDS, views, sign-off in both IR cases | closed: SIGNOFF PASS in both cases (r7) |
| Top detailed routing, GDS, sign-off | routed with GDS (r7, ECO stage not run); one whole run in the func case, open items in `signoff/pending`; shift case not run |
| Own checks: flat timing, scan shift, BIST, four-state reset, targets | written, each seen to fail on a bad input; scan and BIST pass on r7, reset and flat timing not run on r7 |
| Hand-off views (`make handoff`) | written; not yet built from run r7 |

## Open items and known weaknesses

- The top of run r7 went from detailed routing to its final stage without
  the ECO stage, which reroutes every signal net (about 45 minutes at the
  top) because the detailed router's incremental mode broke some 900
  untouched nets of the lane and crashed. Its extracted view then read
  setup -15.0 ps, hold -16.7 ps and 92 slew misses, and sign-off found the
  slack, slew and router misses in `signoff/pending`. The ECO stage's guide
  check was seen to fail on a copy of the routed lane with one net's guides
  removed; its check of markers and unwired nets has not yet been seen to
  fail.
- The top's tree and routing in run r7 read lane views written from the
  routed lane before its ECO (mean register latency 314.4 ps at SS, against
  311.4 ps in the final views), so `make final-top` builds the top's tree
  again from the final views.
- Lane routing in run r7 took 75 minutes, three times run r5's: global
  routing added 909 hold buffers, and about 800 of the lane's 3,062 hold
  buffers stand in three 10 um squares beside the first prefetch memory and
  the south edge.
- The top's gate-level runs fail on the assertion in
  `rtl/lane/sju_refill_input.sv`, which fires at the first edges from a
  random start because its guard is an unreset register. It needs a reset
  guard, an RTL change after the freeze for which the failing check is the
  reason.
- The top's crossing entries for the reset inputs match no crossing, and the
  reset check takes `u_counters.beat_in` for a synchronizer. The chain hops
  from clk registers into the lite registers' scan inputs have no bound in
  func and bist, and the lite register `u_regs.irq` sees 220 ps of clock
  slew at TT.
- The flow repairs hold in the functional constraints, where the scan inputs
  are cut, so at the top the shift mode misses hold by 517.6 ps from the
  scan input ports to lane 3's scan inputs. Hold repair in the shift
  constraints too is the next step for the tree and route stages.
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
