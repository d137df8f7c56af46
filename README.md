# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Placed top level, run r2](runs/img/sju_placed_r2.png)

The picture shows the placed top of run r2: the four lanes (tan) along the
south edge, the return-buffer and descriptor memories (blue) in the central
column, and the top's own cells (grey) around them.

**Status: not signed off.** The RTL, bench, constraints and flow through
placement exist at full size for both levels. Clock trees, routing, GDS and
a whole sign-off run come next. Figures below are from commit `dee0bab`
(placement, run r2) and commit `ce79ed7` (bench and mutants, run b1) unless
a row says otherwise.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, WNS >= 0 | lane +135.4 ps, top +98.4 ps at placement, ideal clocks | r2 |
| Register clock | 500 MHz, synchronous 2:1 | constrained, timed at placement | r2 |
| Hold | 10 ps uncertainty, WNS >= 0 | lane +9.6 ps, top +9.8 ps at placement, ideal clocks | r2 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | b1 |
| Lane cells | about 26,000 (lock: 52,000) | 28,411 at synthesis, 29,423 placed | r2 |
| Top's own cells | about 16,000 (lock: 32,000) | 14,508 at synthesis, 19,215 placed | r2 |
| Placed cells, whole unit | about 120,000 | 136,907 | r2 |
| SLVT share | at most 35% of cells | lane 17.6%, top 12.7% placed | r2 |
| Lane utilization | 54% | 53.4% | r2 |
| Outline | 2.5:1 | 409.1 x 163.6 um (2.5:1) | r2 |
| Top channels | at most 12 um | 11.9 um channels, gaps 1.2 to 5.7 um | r2 |
| Macro orientation | R0, R180, MX, MY | all R0 or MY | r2 |
| Clock gating | full scan with clock gating | 70 gates over 4,255 of 6,601 lane flip-flops, 47 over 2,188 of 3,341 at the top | r2 |
| Hold buffers | under 8% of cell area | not measured (no clock tree yet) | |
| Static IR drop | 3% at 1.25 x peak, 2.0% top and 0.4% lane | not measured | |
| Mutants | 85% of 30, 70% of 20 control | met at both levels, 7 survivors | b1 |
| Coverage | 90% lines and branches | met at both levels | b1 |
| DRC, LVS | clean | not run (no GDS yet) | |

## Work items

| Item | State |
|---|---|
| Specification, interface, review table, reference model, bench cases | closed |
| RTL of every unit at full size, `LEAF_DEPTH` 4 | closed |
| Self-checking bench, 12 runs, passes at both levels | closed |
| Constraints for func, shift and bist at both levels | closed, early sign-off passes |
| Flow through placement at both levels, CI | closed |
| Second review's cases (header beat, capture pulse, `job_done` after outstanding reads, upright macros, `LEAF_DEPTH` 4 or 5) | in the specification and RTL; load-capture-unload simulation open |
| Scan chains, clock trees, routing, GDS, whole sign-off runs, IR | open |
| Clock gates inferred at both levels, stages rebuilt by content | closed |

## Open items and known weaknesses

- The lane is 9% over its planned cells and the die grew from the planned
  390 x 156 um to 409.1 x 163.6 um. Registers whose synchronous reset
  overrides their enable are not gated by the synthesis tool.
- One placement buffer at the top drives a pin at 333 ps of slew against the
  320 ps limit (run r2).
- Throughput has 0.4% of margin. Each job starts with a 40 to 53 cycle stall
  while two refill credits let the return buffer drain at one beat in five
  cycles.
- The internal scan enable is held constant in each timing mode. Its change
  between shift and capture has eight idle cycles by construction of the test
  controller, but that transition is not timed, and capture is not yet a
  timing mode of its own.
- Mutant survivors, default draw at commit 36bed49: 27 of 30 and 19 of 20
  caught at the top, 29 of 30 and 20 of 20 in the lane. The tree-compare
  slice survivor is now caught by the `slices` case, and the prefetch
  slot-filled one by the existing `intersect` run. Five remain, none visible
  at the ports as the specification stands: the lane BIST engine writing
  zeros while idle (its memory is don't-care and BIST is left only through
  reset), the descriptor BIST's fail flag stuck at 0 (no bench input can make
  a memory fail; the netlist BIST simulation with a planted fault is to cover
  it), the order of job setup among waiting lanes (free), one fewer AR in
  flight in the fetch engine (the specification gives no AR issue rate; the
  workload still measures 3,969), and the lane BIST select's lost reset (its
  source is cleared a cycle earlier). A `--seed 2` draw found that `job_done`
  waiting for late reads was tested only in lane 0 and that an error beat
  followed at once by another leaf's beat was untested; the `errors` and
  `errorburst` cases now cover both. A position counter's bits 11 to 15 need
  fibers over 2,048 coordinates and stay untested.
- The assertion in `rtl/lane/sju_refill_input.sv` fires at the first edge
  from a random start, because its guard is an unreset register then. No
  sign-off run shows it (benches start from a known state, netlists carry no
  assertions).
- Every check that needs a routed database is in `signoff/pending`.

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

The flow:

    make synth-lane floorplan-lane pdn-lane scan-lane place-lane abstract-lane
    make synth-top floorplan-top pdn-top scan-top place-top image
    make all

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
