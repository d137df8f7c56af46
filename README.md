# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Routed top level, run r4](runs/img/sju_routed_r4.png)

The picture shows the routed top of run r4: the four hardened
lanes (tan) along the south edge, the return-buffer and descriptor memories
(blue) in the central column, and the top's own cells (grey) around them.

**Status: not signed off.** The RTL is frozen (run r4, see the
specification's Floorplan section). Run r7 rebuilt both levels from
synthesis with the register arrays mapped before Yosys's memory passes
(commits `561f2ff` to `e1cd9b1`, record in `runs/r7_rebuild.rst`): the lane
to GDS through the ECO stage, and the top to GDS without it (3 router
markers, 92 slew misses in the flow's extracted view). Its whole sign-off
runs were lost once when memory ran out and are being run again. Until they
are recorded, the lane figures below are from run r5 (commit `b566451`) and
the top figures from run r4 (commit `cc1c55c`) unless a row names another
run; both rest on the old netlists.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +27.1, +231.2, +27.1 ps (sign-off, extracted; TNS 0) | r5 |
| Lane setup, TT and FF (func) | WNS >= 0 | +171.2 and +218.2 ps | r5 |
| Lane hold, FF (every mode) | WNS >= 0 | -0.8 ps on 4 endpoints (TNS -2.1 ps), miss | r5 |
| Lane hold, SS and TT | WNS >= 0 | +12.8 and +8.7 ps | r5 |
| Top setup, SS (func, shift) | WNS >= 0 | -362.7 ps (5 endpoints), -46.2 ps (3), miss; routed without the repair after global routing | r4 |
| Top hold (func SS, shift SS) | WNS >= 0 | -295.7 ps (293 endpoints), -640.9 ps (507), miss; same | r4 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | b1, unchanged in r4's bench run |
| Lane cells | about 26,000 (lock: 52,000) | 25,355 logic cells in the final netlist, 32,451 placed | r5 |
| Top's own cells | about 16,000 (lock: 32,000) | 19,834 placed after the tree | r4 |
| SLVT share | at most 35% of cells | lane 16.4% (r5), top 14.3% after the tree (r4) | r5, r4 |
| Hold buffers | under 8% of cell area | lane 4.75% (r5), top 6.46% after the tree (r4) | r5, r4 |
| Lane utilization | 54% | 54.0% routed (sign-off) | r5 |
| Outline | 2.5:1 | 423.90 x 169.56 um (2.500:1) | r4 |
| Top channels | at most 12 um | 11.88 um widest | r4 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r4 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233; 512 lane crossings, each through a lockup latch | r4 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.32% (VSS) at 22.6 mW; top not run | r5 |
| Static IR drop, shift case | as above | lane 0.17% (VSS) at 12.2 mW; top not run | r5 |
| Lane DRC, LVS | clean | 0 violations (16,436 stock markers), LVS clean, router clean | r5 |
| Lane clock-pin slew at TT | at most 60 ps | 74.1 ps at 2 pins, miss | r5 |
| Top DRC, LVS | clean | 2 router spacing markers where two macros abut; GDS written, decks not run | r4 |
| Mutants | 85% of 30, 70% of 20 control | met at both levels | r5 (lane), c2 |
| Coverage | 90% lines and branches | met at both levels, in CI | r5 (lane), c2 |

Our own checks on the final netlists (run r5's lane in run r4's top): the
scan shift through all 128 chains, the BIST of all 13 macros (and its planted
faults, on run r4's netlists), and the four-state reset all pass. Flat timing
across the levels fails, as the top's partial sign-off run does: setup WNS
-352.3 ps at SS (func and bist) and -284.5 ps (shift), hold WNS -295.7 ps at
SS and -334.7 ps at FF (func); the paths between lanes and top reach -352.3 ps
of setup and -35.3 ps of hold in func, and in shift they hold by +44.9 ps at
SS but miss by 12.4 ps at FF. The targets script passed 12
of 15 on run r4 (lane utilization then 1.1 points under, the two IR sums not
measured without a top run).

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
| Lane routing, GDS, views, sign-off in both IR cases | runs done; misses in `signoff/pending` |
| Top detailed routing, GDS, sign-off | routed with GDS (run r4); whole sign-off runs open |
| Own checks: flat timing, scan shift, BIST, four-state reset, targets | written, each seen to fail on a bad input; flat timing needs the routed top |
| Hand-off views (`make handoff`) | written; needs the top's GDS |

## Open items and known weaknesses

- The top's routed database of run r4 skipped the repair after global
  routing, which had not finished after 110 minutes; its slack, slew and the
  abutting macros' spacing markers are open. Its global routing needs the
  lower track derating of run r4: the first try with the lanes' settings left
  69,181 overflows in the south channel, where the refill buses run to the
  lanes' south pins.
- The top's tree and routing in r4 used lane timing views written from the
  lane's global-route database, whose mean register latency is 21.8 ps below
  the routed lane's. They are rebuilt from the final lane by `make signoff`.
- The lane misses hold at FF by 0.8 ps on 4 endpoints and has two clock pins
  at 74 ps of slew at TT (run r5). The tree stage now gives a register far
  from its leaf buffer a buffer of its own, and the ECO stage mends what the
  extracted routed block misses. The ECO stage reroutes every signal net on
  its guides, because the detailed router's incremental mode broke some 900
  untouched nets of the lane and crashed; on run r5's lane that took 41
  minutes at 4 threads, and at the top it would cost a whole detailed route.
  The stage's guide check was seen to fail on a copy of the routed lane with
  one net's guides removed; its check of markers and unwired nets has not yet
  been seen to fail.
- The `rtl` check found 358 RTL registers without a partner in the netlist
  (runs r4 and r5), because Yosys's memory passes widened nine register
  arrays and moved address registers into read ports. Synthesis now maps the
  arrays right after elaboration; on run r7's placed lane the check proves
  every item. Runs r4 and r5 keep the old netlists.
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
- The assertion in `rtl/lane/sju_refill_input.sv` fires at the first edge from
  a random start, because its guard is an unreset register then.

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
changes (`build/<level>/stamps/`). `THREADS` (default 4) pins the thread count.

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
