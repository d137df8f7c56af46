# Linden-SJU

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. It reads up to 64 sorted coordinate lists (fibers) over an AXI4
read port, merges them in four lanes of 16 fibers, and sends each lane's
groups (coordinate, leaf mask and the coordinate's position in every fiber
that holds it) with union or intersection semantics on four 304-bit join
streams. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top
level `sju` with four instances of the hardened lane `sju_lane`.

![Routed top level, run r12](runs/img/sju_routed_r12.png)

The picture shows the routed top of run r12 after its three ECO rounds: the
four hardened lanes (tan), the return-buffer and descriptor memories (blue)
in the central column, and the top's own cells (grey) around them and in the
strips along the die's long edges.

**Status: not signed off.** The lane of run r10 gives SIGNOFF PASS in both
IR cases (29 checks passed, again at commit 142270e). The top of run r12
after its third ECO round (flow at commit 4f85500) gives SIGNOFF OPEN in
both, with 27 checks passed and three open, each in `signoff/pending`: hold
-3.1 ps at FF on two lane-input endpoints, port skew 69.8 ps against 50 at
`u_counters.count_busy_cycles[27]` with one clock pin at 105 ps of slew, and
5 pins over the slew limit on lane 0's scan outputs. Flat timing of both
netlists passes in every mode and corner, and so do the scan, BIST and
reset simulations and the chain description; the hold-buffer target is
missed (11.86% of the top's cell area against under 8%). Run r11 (the flow
of e801f20) had fewer hold buffers (7.75%) but failed flat timing. The
record is `runs/r12_top_views_eco.rst`, and every figure below is from run
r12's top and run r10's lane unless it names another run.

Since then the top's tree and ECO steps have changed (commits 34f7fe5 to
1938b96): the port groups take `scan_out` in, as sign-off counts them; clock
buffers left without a load are removed; lifts stay off clock gates'
outputs and keep registers with under 60 ps of setup slack; the third ECO
round repeats long wires at their middle and buffers registers on branch
nets. Run r13 tried them on run r12's placement
(`runs/r13_trial_eco_edits.rst`): clock slew and hold passed, with port skew,
setup at SS and two slew pins still open. Run r14, both levels from an empty
build folder, is under way (`runs/r14_clean_build.rst`): its lane equals run
r10's byte for byte in netlist and DEF, and its top's first ECO try stopped
(RSZ-0060), so it is no release. Release 1.0 has not been made.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup, SS (func, shift, bist) | WNS >= 0 | +14.8, +233.1, +14.8 ps (sign-off, extracted; TNS 0) | r10 |
| Lane setup, TT and FF (func) | WNS >= 0 | +170.8 and +253.1 ps (the README gave +136.7 and +181.4 before, which no report of run r10 holds) | r10, again at 142270e |
| Lane hold, SS, TT, FF (every mode) | WNS >= 0 | +23.8, +15.6, +4.8 ps | r10 |
| Top setup, SS, TT, FF (func, bist) | WNS >= 0 | +17.3, +124.3, +184.8 ps (TNS 0); shift +77.8, +236.7, +328.3 ps | r12 |
| Top hold, SS, TT, FF (func, bist) | WNS >= 0 | +3.8, +2.2 ps, -3.1 ps at FF (2 endpoints, TNS -5.0 ps, `join1_ready` into lane 1), miss; shift +30.3, +16.6, +3.6 ps | r12 |
| Register clock | 500 MHz, synchronous 2:1 | constrained; timed at the top's tree stage | r4 |
| Throughput | >= 3,960 elements per 1,000 cycles | 3,977 | r10, r12 (bench of every sign-off run) |
| Lane cells | about 26,000 (lock: 52,000) | 25,637 logic cells, 32,694 placed | r10 |
| Top's own cells | about 16,000 (lock: 32,000) | 13,058 logic cells, 22,826 placed; 115,606 logic cells at both levels | r12 |
| SLVT share | at most 35% of cells | lane 15.5% (5,056 of 32,694), top 10.1% (2,304 of 22,826) | r10 lane, r12 top |
| Hold buffers | under 8% of cell area | lane 4.48% (223.6 of 4,988.0 um2, 3,067 cells), top 11.86% (355.1 of 2,994.9 um2, 4,871 cells), miss at the top | r10 lane, r12 top |
| Lane utilization | 54% | 53.8% routed (sign-off) | r10 |
| Outline | 2.5:1 | 425.25 x 170.10 um (2.500:1), top utilization 76.3%; lane 74.304 x 146.340 um | r10, r12 |
| Top channels | at most 12 um | 11.88 um widest | r12 |
| South-edge pin order | the combine unit's order | 1,774 pins in order | r12 |
| Scan chains | at most 240, lengths within one | 128 chains of 232 or 233 (lane segments of 51 or 52); 512 lane crossings, each through a lockup latch | r10 lane, r12 top |
| Top clock-pin slew at TT | at most 60 ps | 105.4 ps at `u_desc_queue.mem_write_data_q[26]` (1 of 3,365 pins over), miss | r12 |
| Top port registers | within 50 ps of their clock's mean | 69.8 ps at SS (`u_counters.count_busy_cycles[27]` late; 4 of 498 over; 61.8 at TT, 57.5 at FF), miss | r12 |
| Top signal slew | Liberty limits | 5 pins over at SS, worst 0.386 ns against 0.32, miss | r12 |
| Static IR drop, union case | lane 0.4%, top 2.0%, sum 2.4% at peak | lane 0.38% (VDD) at 22.6 mW, top 1.57% (VSS) at 120.5 mW, sum 1.95% | r10 lane, r12 top |
| Static IR drop, shift case | as above | lane 0.23% (VSS) at 12.4 mW, top 0.67% (VDD) at 55.4 mW, sum 0.90% | r10 lane, r12 top |
| Lane DRC, LVS | clean | 0 violations on 36 of 120 windows (18,713 stock markers), LVS clean, router clean | r10 |
| Lane clock-pin slew at TT | at most 60 ps | 43.6 ps | r10 |
| Top DRC, LVS | clean | DRC clean (258 rules of the deck), LVS clean, router clean | r12 |
| Mutants | 85% of 30, 70% of 20 control | lane 96.7% and 100%; top 96.7% and 95.0% (29 of 30, 19 of 20) | r10 lane, r12 top |
| Coverage | 90% lines and branches | lane 99.3% and 98.8%; top 99.6% and 99.4%; in CI | r10 lane, r12 top |

The IR sums are those of the targets script, which reads each level's worst
rail; the 0.4% and 2.0% budgets are the specification's split of 2.4%. On
the final netlists of run r12's top (third ECO round) and run r10's lane,
flat timing passes in every mode and corner (worst setup +8.2 ps at SS, worst
hold +2.1 ps at FF), and so do the scan shift and capture through all 128
chains, the BIST of all 13 macros, the four-state reset simulation and the
chain description; the targets script misses the top's hold buffers.

## Open items

The full list, with the resolved ones, is in `runs/open_items.rst`.

- Top hold -3.1 ps at FF on `join1_ready` into lane 1, which flat timing
  reads as met (`runs/r12_top_views_eco.rst`).
- Top port skew 69.8 ps at `u_counters.count_busy_cycles[27]`, a `clk`
  register behind the AXI4-Lite read data that the tree stage does not count
  as a `clk` port register, and one clock pin at 105 ps of slew
  (`runs/r12_top_views_eco.rst`).
- 5 pins over the slew limit on lane 0's scan outputs down the channel,
  where the ECO sizes the driver but places no repeater
  (`runs/r12_top_views_eco.rst`).
- Top hold buffers at 11.86% of cell area against under 8%
  (`runs/r12_top_views_eco.rst`).
- Release 1.0 has not been made: run r14's top ECO stage stopped once and
  ran again, so r14 is not one clean run (`runs/r14_clean_build.rst`).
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
