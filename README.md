# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Routed top level, run r17](runs/img/sju_routed_r17.png)

The picture shows the routed top of run r17: the four hardened lanes (tan),
the return-buffer and descriptor memories (blue) in the central column, and
the top's own cells (grey) around them and in the strips along the die's
long edges.

**Status: not yet released.** Run r17 (one `make -j2 signoff` from an empty
build folder at fd04656, `runs/r17_release_build.rst`) gives SIGNOFF PASS at
sju_lane, sju_lane-shift, sju and sju-shift, and the release bars pass at all
four. Two of our own checks miss, so the block is not signed off as a whole:
flat timing (setup -0.3 ps at SS on `join2_ready` into lane 2) and the top's
hold buffers (12.06% of cell area against under 8%). The flow, constraints
and RTL at 95f5c2f equal those of fd04656; the trials after run r17 (runs r18
to r20) were withdrawn.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +14.8, +233.1, +14.8 ps (sign-off, extracted; TNS 0) | r17, as r10 |
| Lane setup, TT and FF (func) | WNS >= 0 | +136.7 and +181.4 ps | r17, as r10 |
| Lane hold, SS, TT, FF (every mode) | WNS >= 0 | +23.8, +15.6, +4.8 ps | r17, as r10 |
| Top setup, SS, TT, FF (func, bist) | WNS >= 0 | +3.7, +121.2, +179.4 ps (TNS 0); shift +60.6, +153.5, +198.4 ps | r17 |
| Top hold, SS, TT, FF (func, bist) | WNS >= 0 | +29.3, +13.7, +5.6 ps; shift +29.6, +16.7, +5.6 ps | r17 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | r17 (bench of every sign-off run) |
| Lane cells | about 26,000 (lock: 52,000) | 25,637 logic cells, 32,694 placed | r17, as r10 |
| Top's own cells | about 16,000 (lock: 32,000) | 22,893 placed | r17 |
| SLVT share | at most 35% of cells | lane 15.5% (5,056 of 32,694), top 9.9% (2,264 of 22,893) | r17 |
| Hold buffers | under 8% of cell area | lane 4.48% (3,067 cells), top 12.06% (361.00 of 2,992.27 um2, 4,952 cells), miss at the top | r17 |
| Lane utilization | 54% | 53.8% routed (sign-off) | r10 |
| Outline | 2.5:1 | 425.25 x 170.10 um (2.500:1), top utilization 76.4%; lane 74.304 x 146.340 um | r14 |
| Top channels | at most 12 um | 11.88 um widest | r14 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r14 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233 (lane segments of 51 or 52); 512 lane crossings, each through a lockup latch | r14 |
| Top clock-pin slew at TT | at most 60 ps | 43.2 ps | r17 |
| Top port registers | within 50 ps of their clock's mean | 42.3 ps | r17 |
| Top signal slew | Liberty limits | 0 pins over; worst `scan_out_buffer_12/Y` 0.305 ns against 0.32 | r17 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.38% (VDD) at 22.6 mW, top 1.67% (VSS) at 120.5 mW, sum 2.05% | r17 |
| Static IR drop, shift case | as above | lane 0.23% (VSS) at 12.4 mW, top 0.67% (VDD) at 55.4 mW, sum 0.90% | r17 |
| Lane DRC, LVS | clean | 0 violations (18,713 stock markers), LVS clean | r17 |
| Lane clock-pin slew at TT | at most 60 ps | 43.6 ps | r17 |
| Top DRC, LVS | clean | 0 violations (154,466 stock markers, 155 of 774 windows), LVS clean | r17 |
| Mutants | 85% of 30, 70% of 20 control | lane 96.7% and 100%; top 96.7% and 95.0% (29 of 30, 19 of 20) | r14 |
| Coverage | 90% lines and branches | lane 99.3% and 98.8%; top 99.6% and 99.4% (runs r10 and r12; the RTL has not changed since); in CI | r10, r12 |

The IR sums are those of the targets script, which reads each level's worst
rail; the 0.4% and 2.0% budgets are the specification's split of 2.4%. Flat
timing of both final netlists passes in shift at every corner and in func
and bist at TT and FF. The scan shift and capture through all 128 chains
(237,720 captured bits in 8 patterns), the BIST of all 13 macros, the
four-state reset simulation and the chain description pass (run r17).

## Open items

Each has its record; the full list is in `runs/open_items.rst`.

- Flat timing, setup -0.3 ps at SS into lane 2: the lane's view reads that
  input optimistically (`runs/r17_release_build.rst`). Derated views were
  tried and did not converge at the top (`runs/r20_top_views.rst`).
- Top hold buffers, 12.06% against under 8% (`runs/r17_release_build.rst`).
  The kit's HB4xp67 cells gave 6.33% but cost 97 ps of setup
  (`runs/r19_hold_cells.rst`).
- The ECO's setup repair reads the AXI read clock gate about 95 ps worse than
  extraction (runs r19 and r20), and reroutes every net each round.
- Port registers behind clock gates cannot be lifted; the register file's
  capture paths in test mode are not timed (`doc/spec.rst`).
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
