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

**Status: SIGNOFF PASS at sju_lane, sju_lane-shift, sju and sju-shift, and
the release bars pass at all four** (run r17, one `make -j2 signoff` from an
empty build folder at commit fd04656, `runs/r17_release_build.rst`). Top
setup +3.7 ps at SS, hold +5.6 ps at FF, port skew 42.3 ps, clock slew 43.2
ps at TT, no pin over a slew limit, DRC and LVS clean, IR drop 1.67% (union)
and 0.67% (shift). Two of our own checks miss: flat timing (setup -0.3 ps at
SS on `join2_ready` into lane 2) and the top's hold-buffer target (12.06%
against under 8%). Release 1.0 waits on those two. Commit 3fdca59 puts
derated setup constraints into the lane's views (against the flat-timing
miss) and let the top's hold repair use the kit's hold buffers; run r19
(`runs/r19_hold_cells.rst`) built that from an empty folder, reached 6.33%
hold cells after routing but lost 97 ps of setup in the ECO, and was
stopped, so the hold buffers are off again. Run r20 (`runs/r20_top_views.rst`)
rebuilt the top on run r19's lane with the new views alone: the lane passes
both sign-off runs with them, and the top's flow reads `join0_ready` short of
hold into lane 0; its ECO had not finished at the record, so no sign-off or
flat timing of the top exists after run r17. The signed-off state is run
r17's, and the main branch now differs from fd04656 in the lane's views
(`flow/view_margins.tcl`), which no top sign-off has judged. The targets table gives run r17's figures where it names r17.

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
rail; the 0.4% and 2.0% budgets are the specification's split of 2.4%. On
run r17's final netlists, flat timing passes in shift at every corner and in
func and bist at TT and FF, and misses setup at SS by 0.3 ps (TNS -0.3 ps)
on `join2_ready` into a clock gate inside lane 2, a path whose lane view was
optimistic at SS; sign-off at the top, on the views, reads that mode +3.7
ps. The scan shift and capture through all 128 chains (237,720 captured bits
in 8 patterns), the BIST of all 13 macros, the four-state reset simulation
and the chain description pass (run r17).

## Open items

The full list, with the resolved ones, is in `runs/open_items.rst`.

- Flat timing: setup -0.3 ps at SS on `join2_ready` into a clock gate in
  lane 2, where the lane's view was optimistic (`runs/r17_release_build.rst`).
  The views now carry derated setup constraints over the input slew
  (b69809c); no routed top has been judged with them (`runs/r20_top_views.rst`).
- Top hold buffers at 12.06% of cell area against under 8%
  (`runs/r17_release_build.rst`). The kit's hold buffers gave 6.33% after
  routing but cost 97 ps of setup (`runs/r19_hold_cells.rst`); BUFx2 again
  from 6401a12.
- With the new views the top's flow reads `join0_ready` short of hold into
  lane 0, which its hold repair barely reaches (`runs/r20_top_views.rst`).
- The ECO's setup repair reads the AXI read clock gate `_14834_/ENA` about
  95 ps worse than extracted timing without an edit (runs r19 and r20).
- Release 1.0 has not been made: run r17 passes every sign-off run and the
  release bars, and waits on the two misses above.
- The lane is not always the same when built from an empty folder (run r18's
  differed; runs r14, r17 and r19 equal run r10's).
- Port registers behind clock gates cannot be lifted (`runs/open_items.rst`).
- The register file's capture paths in test mode are timed in neither mode
  (`doc/spec.rst`, Scan and capture).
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
