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

**Status: not signed off.** The top of run r11, built at commit e801f20,
gives SIGNOFF OPEN in both IR cases, with 27 checks passed and three open.
The lane of run r10 (commit 7065128) gives SIGNOFF PASS in both.

Run r10 (`runs/r10_rebuild.rst`) built both levels with make from an empty
build folder to GDS. Run r11 (`runs/r11_top_lift_centre.rst`) built the top
again from its tree stage with the committed flow (tree stage 701adf6, two
ECO rounds e801f20) on that lane, and its two whole sign-off runs are
recorded in `runs/signoff.csv`. The three open checks, each in
`signoff/pending`, are setup -1.8 ps at SS in shift on one endpoint, port
skew 57.6 ps against the limit of 50 at four port registers, and 8 pins over
the slew limit on lane 0's long output wires. Every hold check, func and
bist setup, the clock slew, DRC, LVS, the gate-level runs and all 15 of the
project's targets pass. `make final-lane final-top` at this commit rebuilds
runs r10 (lane) and r11 (top), and the hand-off views were built from them.
Figures below are from run r10 for the lane and run r11 for the top.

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
rail; the 0.4% and 2.0% budgets are the specification's split of 2.4%. On
the final netlists of run r11's top and run r10's lane the scan shift through
all 128 chains, the BIST of all 13 macros, the four-state reset simulation
and all 15 targets pass, and flat timing fails (see the open items).

## Open items

The full list, with the resolved ones, is in `runs/open_items.rst`.

- Top setup -1.8 ps at SS in shift, from `m_axi_arready` to the clock gate
  `_14834_` (`runs/r11_top_lift_centre.rst`).
- Top port skew 57.6 ps at four port registers, limit 50
  (`runs/r11_top_lift_centre.rst`).
- 8 pins over the slew limit at the far ends of lane 0's long output wires,
  which the ECO's repair judges without their wire
  (`runs/r11_top_lift_centre.rst`).
- Flat timing: setup -35.3 ps at SS through lane 0's `mbist_en` pin, a
  static path that no constraint or assertion covers yet, and hold -4.7 ps
  at FF on lane 1's refill requests (`runs/r11_top_lift_centre.rst`).
- The netlist scan simulation compares no captured value with a model
  (`doc/design_review.rst`, checks being added).
- The lane's 11-cycle bound is measured only at the ports
  (`doc/design_review.rst`, checks being added).
- Throughput has 0.4% of margin (`runs/b1_bench_mutants.rst`).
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
placed lane and on the top's synthesized netlist, and the floorplan check
with its negative test.

The flow, stage by stage or to GDS:

    make synth-lane floorplan-lane pdn-lane scan-lane place-lane abstract-lane
    make chains-lane cts-lane grt-lane route-lane final-lane
    make synth-top floorplan-top pdn-top scan-top place-top image
    make chains-top cts-top grt-top route-top final-top
    make signoff      # both levels to GDS, every sign-off run and our own checks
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
