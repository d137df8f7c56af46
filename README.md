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
against under 8%). Release 1.0 waits on those two. The targets table below
still holds run r14's figures where it names r14; run r17's are in its
record.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +14.8, +233.1, +14.8 ps (sign-off, extracted; TNS 0) | r14, as r10 |
| Lane setup, TT and FF (func) | WNS >= 0 | +136.7 and +181.4 ps, as run r10's reports give them (commit d298425 had put +170.8 and +253.1 here, which no report holds) | r14, r10 |
| Lane hold, SS, TT, FF (every mode) | WNS >= 0 | +23.8, +15.6, +4.8 ps | r14, as r10 |
| Top setup, SS, TT, FF (func, bist) | WNS >= 0 | +2.9, +110.7, +167.8 ps (TNS 0); shift +40.8, +158.2, +202.8 ps | r14 |
| Top hold, SS, TT, FF (func, bist) | WNS >= 0 | +30.5, +12.3, +4.2 ps; shift +31.4, +15.5, +6.4 ps | r14 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | r14 (bench of every sign-off run) |
| Lane cells | about 26,000 (lock: 52,000) | 25,637 logic cells, 32,694 placed | r14, as r10 |
| Top's own cells | about 16,000 (lock: 32,000) | 22,917 placed | r14 |
| SLVT share | at most 35% of cells | lane 15.5% (5,056 of 32,694), top 9.9% (2,272 of 22,917) | r14 |
| Hold buffers | under 8% of cell area | lane 4.48% (223.6 of 4,988.0 um2, 3,067 cells), top 11.72% (353.8 of 3,018.5 um2, 4,853 cells), miss at the top | r14 |
| Lane utilization | 54% | 53.8% routed (sign-off) | r10 |
| Outline | 2.5:1 | 425.25 x 170.10 um (2.500:1), top utilization 76.4%; lane 74.304 x 146.340 um | r14 |
| Top channels | at most 12 um | 11.88 um widest | r14 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r14 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233 (lane segments of 51 or 52); 512 lane crossings, each through a lockup latch | r14 |
| Top clock-pin slew at TT | at most 60 ps | 41.6 ps | r14 |
| Top port registers | within 50 ps of their clock's mean | 39.2 ps (498 clk port registers) | r14 |
| Top signal slew | Liberty limits | 4 pins over at SS, worst 0.414 ns against 0.32, miss | r14 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.38% (VDD) at 22.6 mW, top 1.71% (VSS) at 120.5 mW, sum 2.10% | r14 |
| Static IR drop, shift case | as above | lane 0.23% (VSS) at 12.4 mW, top 0.67% (VDD) at 55.4 mW, sum 0.90% | r14 |
| Lane DRC, LVS | clean | 0 violations (18,713 stock markers), LVS clean, router clean | r14 |
| Lane clock-pin slew at TT | at most 60 ps | 43.6 ps | r14 |
| Top DRC, LVS | clean | DRC clean, LVS clean, router clean | r14 |
| Mutants | 85% of 30, 70% of 20 control | lane 96.7% and 100%; top 96.7% and 95.0% (29 of 30, 19 of 20) | r14 |
| Coverage | 90% lines and branches | lane 99.3% and 98.8%; top 99.6% and 99.4% (runs r10 and r12; the RTL has not changed since); in CI | r10, r12 |

The IR sums are those of the targets script, which reads each level's worst
rail; the 0.4% and 2.0% budgets are the specification's split of 2.4%. On
run r14's final netlists, flat timing passes in shift at every corner and in
func and bist at TT and FF, and misses setup at SS by 8.9 ps (TNS -22.7 ps)
on `join2_ready` into a clock gate inside lane 2, a path whose lane view is
optimistic at SS; sign-off at the top, on the views, reads that mode +2.9
ps. The scan shift and capture through all 128 chains (29,715 captured bits
compared), the BIST of all 13 macros, the four-state reset simulation and
the chain description pass. 
## Open items

The full list, with the resolved ones, is in `runs/open_items.rst`.

- Flat timing: setup -0.3 ps at SS on `join2_ready` into a clock gate in
  lane 2, where the lane's view is optimistic (`runs/r17_release_build.rst`).
- Top hold buffers at 12.06% of cell area against under 8%; the ECO's third
  round reached its buffer cap (`runs/r17_release_build.rst`).
- Release 1.0 has not been made: run r17 passes every sign-off run and the
  release bars, and waits on the two misses above.
- Port registers behind clock gates cannot be lifted; run r14 passed port
  skew at 39.2 ps, but its ECO read +52.7 ps at one such register before the
  last rounds (`runs/open_items.rst`).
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
