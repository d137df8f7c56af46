# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Routed top level, run r34](runs/img/sju_layout_r34.png)

The picture is the routed top of run r34, drawn from its GDS by
`flow/layout_render.py` (`make layout-picture`): the four hardened lanes
(tan, brown outline), the return-buffer and descriptor memories and the
lanes' own memories (blue), the standard cells' active areas (grey), and the
signal wires on M4 (light blue), M5 (green), M6 (orange), M7 (magenta), M8
(purple) and M9 (slate) over a faint M8 and M9 supply grid.

**Status: not signed off in full. Flat timing misses by 1.7 ps at SS** on one
path, `join0_ready` into lane 0's clock gate (`signoff/pending`). Run r34
(commit 7e27b27, `runs/r31_r34_repeat.rst`) gives SIGNOFF PASS at sju_lane,
sju_lane-shift, sju and sju-shift, the targets script passes all 15 targets
(the top's hold buffers 7.64%), and the scan, BIST and reset simulations and
the chain description pass. `--release` passes at all four, and the hand-off
(`make handoff`, 41 files, 27 of 27 view checks) is built from its
databases. Run r31, one `make signoff` from an empty folder at cf3af6c, gave
the same verdicts with flat timing at -2.4 ps. A second build of cf3af6c
(run r32) equalled run r31's databases byte for byte up to the top's routed
database and then split in the top's ECO, whose port registers were lifted
in memory-address order. 7e27b27 takes them in name order, and two builds of
the ECO from the same routed database (runs r33 and r34) are equal. Run r34's
stages before the top's ECO come from run r32's folder at cf3af6c, whose
inputs to those stages are 7e27b27's; one `make signoff` of 7e27b27 from an
empty folder is still to be made. Release 1.0 (run r21 at 95f5c2f) remains
the last release made from one clean `make signoff`
(`runs/r21_release_1_0.rst`).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +14.8, +233.1, +14.8 ps (sign-off, extracted; TNS 0) | r21 |
| Lane setup, TT and FF (func) | WNS >= 0 | +136.7 and +181.4 ps | r21 |
| Lane hold, SS, TT, FF (every mode) | WNS >= 0 | +23.8, +15.6, +4.8 ps | r21 |
| Top setup, SS, TT, FF (func, bist) | WNS >= 0 | +5.3, +133.7, +191.4 ps (TNS 0); shift +33.5, +147.4, +198.4 ps | r34 |
| Top hold, SS, TT, FF (every mode) | WNS >= 0 | +6.5, +8.4, +3.1 ps | r34 |
| Flat timing, both netlists | WNS >= 0 | **missed**: setup -1.7 ps at SS in func and bist (TNS -1.7 ps, one endpoint, `join0_ready` into lane 0's clock gate), -2.1 ps in shift; TT and FF pass; hold +3.1 ps at FF | r34 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | r21 (bench of every sign-off run) |
| Lane cells | about 26,000 (lock: 52,000) | 25,637 logic cells, 32,694 placed | r21 |
| Top's own cells | about 16,000 (lock: 32,000) | 20,987 placed | r34 |
| SLVT share | at most 35% of cells | lane 15.5% (5,056 of 32,694), top 10.8% (2,267 of 20,987) | r34 |
| Hold buffers | under 8% of cell area | lane 4.48% (3,067 cells), top 7.64% (218.70 of 2,862.87 um2, 3,000 cells), by the flow's count; run r21's top had 12.04% | r34 |
| Lane utilization | 54% | 53.8% routed (sign-off) | r21 |
| Outline | 2.5:1 | 425.25 x 170.10 um (2.500:1), top utilization 76.3%; lane 74.304 x 146.340 um | r21 |
| Top channels | at most 12 um | 11.88 um widest | r21 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r21 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233 (lane segments of 51 or 52); 512 lane crossings, each through a lockup latch | r21 |
| Top clock-pin slew at TT | at most 60 ps | 48.2 ps | r34 |
| Top port registers | within 50 ps of their clock's mean | 39.1 ps (`clk`), 24.2 ps (`lite_clk`, limit 100), 43.1 ps (`shift_top`, limit 250) | r34 |
| Top signal slew | Liberty limits | 0 pins over; worst `u_lane0/rf_data[12]` 0.298 ns against 0.32 | r21 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.38% (VDD) at 22.6 mW, top 1.69% (VSS) at 120.5 mW, sum 2.07% | r34 |
| Static IR drop, shift case | as above | lane 0.23% (VSS) at 12.4 mW, top 0.67% (VDD) at 55.4 mW, sum 0.90% | r34 |
| Lane DRC, LVS | clean | 0 violations (18,713 stock markers, 36 of 120 windows), LVS clean | r21 |
| Lane clock-pin slew at TT | at most 60 ps | 43.6 ps | r21 |
| Top DRC, LVS | clean | 0 violations (153,210 stock markers), LVS clean | r34 |
| Mutants | 85% of 30, 70% of 20 control | lane 96.7% and 100%; top 96.7% and 95.0% (29 of 30, 19 of 20) | r21 |
| Coverage | 90% lines and branches | lane 99.3% and 98.8%; top 99.6% and 99.4%; in CI | r21 |

The IR sums are those of the targets script, which reads each level's worst
rail; the 0.4% and 2.0% budgets are the specification's split of 2.4%. Flat
timing of both final netlists passes at TT and FF in every mode and misses
at SS on one path. The scan shift and capture through all 128 chains
(237,720 captured bits in 8 patterns), the BIST of all 13 macros, the
four-state reset simulation and the chain description pass (run r34).

## Open items

Each has its record; the full list is in `runs/open_items.rst`.

- Flat timing into the lanes misses by 1.7 ps at SS (run r34; -2.4 ps in run
  r31, +0.9 ps in run r29), on `join0_ready` into lane 0's clock gate alone.
  The lane's part of the `joinK_ready` paths overruns its 480 ps budget by 9
  to 17 ps in flat timing, almost all of it OCV on the top's tree down to the
  lane's clock pin, and the lane's two hold buffers sit on the trunk that the
  gate shares with three registers that need them
  (`runs/r27_r29_hold_budget.rst`). Moving them onto those registers' branch
  is a lane netlist change not yet made; a lane-level flow margin did not
  move them (trial r30).
- One `make signoff` of 7e27b27 from an empty folder. Run r31 is one at
  cf3af6c, and runs r32 to r34 show that the build repeats
  (`runs/r31_r34_repeat.rst`).
- The ECO reroutes every net each round: the router's incremental mode fails
  on this design (extraction breaks the kept wires, then DRT-1231 on an
  untouched pin).
- The lanes' views are optimistic for setup at every input and for hold at
  every output; the top's flow still covers the outputs with a blanket 0.875
  early derate rather than per-pin corrections.
- Port registers behind clock gates cannot be lifted; the register file's
  capture paths in test mode are not timed (`doc/spec.rst`).
- Throughput has 0.4% of margin (`runs/b1_bench_mutants.rst`). Counting each
  lane's change of job, which the target's workload leaves out, back-to-back
  jobs of 8,192 coordinates per lane gave about 3,890 per 1,000 cycles in a
  directed RTL simulation outside the bench (`runs/open_items.rst`).
- Timing, power and IR drop rest on typical-only memory views and assumed
  memory power, so they are estimates (`doc/integration.rst`).

## Building and testing

Tools that the project needs: `signoff` (the sign-off command of this
machine), Yosys with `read_slang`, OpenROAD with its Python, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane's flow through placement, `signoff run --early` on the
placed lane and on the top's synthesized netlist, the floorplan check with
its negative test, and the bench's probes of the lane's 11-cycle bound and
static pins (`make bench-probes`) with their negative runs.

The flow, stage by stage or to GDS:

    make synth-lane floorplan-lane pdn-lane scan-lane place-lane abstract-lane
    make chains-lane cts-lane grt-lane route-lane final-lane
    make synth-top floorplan-top pdn-top scan-top place-top image
    make chains-top cts-top grt-top route-top final-top
    make -j2 signoff  # both levels to GDS, every sign-off run and our own checks
    make handoff      # views for chip integration (doc/integration.rst)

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
| `doc/` | specification, interface, integration notes, design review, scan chains |
| `rtl/` | lane, top and shared RTL |
| `macros/` | behavioural models of the kit memories |
| `tb/`, `tests/cases/` | top-level bench and its generated cases |
| `model/` | reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, views, CI |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and pictures |
| `runs/` | run table, run records and open items |
