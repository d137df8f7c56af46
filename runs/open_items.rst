Open items and known weaknesses
===============================

The sections below the first describe the state after run r11 (the top,
commit e801f20) on the lane of run r10 (commit 7065128). The first gives what
run r12 changed. Each sign-off miss stands in ``signoff/pending`` with its
figure.

After runs r31 to r34
---------------------

Run r31 (``runs/r31_r34_repeat.rst``) is one ``make signoff`` from an empty
folder at cf3af6c. Run r32 built the same commit again, and runs r33 and r34
built the top's ECO twice at 7e27b27.

Closed:

- One ``make signoff`` from an empty folder at one commit: run r31, SIGNOFF
  PASS at all four configurations, every target passing.
- The repeat: every database of two builds equal up to the top's routed
  database; the top's ECO, which lifted port registers in memory-address
  order, takes them in name order from 7e27b27, and two builds of it are
  equal.

Open:

- Flat timing: -1.7 ps at SS in run r34 and -2.4 ps in run r31 on
  ``join0_ready`` into ``u_lane0/_42987_/ENA`` (``signoff/pending``). Run
  r29's +0.9 ps came from another order of the ECO's lifts. The cause and
  its fix, a lane netlist change, are as below.
- One ``make signoff`` of 7e27b27 from an empty folder, and ``--release`` on
  it.
- Per-pin corrections of the lane views, as below.

After runs r27 to r30
---------------------

Run r29 (``runs/r27_r29_hold_budget.rst``) is the fourth attempt at the top's
hold buffers and at flat timing, built at 9c8f7af from an empty folder and
carried on past two faults of the top's ECO (9396de3, 53874de). Trials r27,
r28 and r30 judged the changes at global route.

Closed:

- The top's hold buffers: 7.61% of its cell area in run r29 (12.04% in run
  r21). The refill bus's spine is clocked after its channel, the ECO's 28 ps
  margin at the input registers is gone, and the ECO's 3 ps stand only there.
- The flow's reference register: the top's stages pick it on their own
  parasitics.
- ``m_axi_arready`` into ``_14834_``: the gate drives its 45 registers
  through one buffer and its clock comes 27 ps later; sign-off setup at SS
  is +13.7 ps for the whole top.
- The lane repeats: run r29's lane equals run r21's byte for byte at every
  stage, with the tree stage's mirroring on one thread.
- The ECO's setup view at the input registers: a pin's hold-only
  uncertainty had left them no setup uncertainty (fixed in 9396de3).

- Flat timing passes in every mode at every corner in run r29, by 0.9 ps at
  SS on ``join0_ready`` into lane 0's output clock gate, and
  ``signoff/pending`` is empty.

Open:

- The margin of flat timing into the lanes: the lanes' hold buffers on
  ``join_ready`` sit on the trunk shared with the output clock gate, and the
  lane's part of those paths overruns its budget by 9 to 17 ps in flat
  timing (run r21); moving the buffers onto the registers' branch is a lane
  netlist change not yet made.
- A clean ``make signoff`` of 53874de from an empty folder, and a second one
  to show that it repeats.
- The top's ECO did not repeat its first round from equal inputs in run r29.
- Per-pin corrections of the lane views in the top's flow, in place of the
  0.875 early derate on the lanes' arcs (outputs 16 to 24 ps optimistic for
  hold at FF; ``rst_n`` 80 to 87 ps optimistic for setup, with 26.3 ps or more
  of flat slack).

After runs r23 to r26
---------------------

Run r25 (``runs/r25_clean_build.rst``) built 89465fd from an empty folder:
the third attempt at flat timing (``joinK_ready`` counted 45 ps later in the
top's flow) and the reference register picked on parasitics. Runs r23, r24
and r26 were stopped (``runs/r23_r24_reference_register.rst``). Both changes
were withdrawn; flow, constraints and RTL equal release 1.0's (95f5c2f), whose
clean run r21 is the sign-off of record.

Closed:

- Flat timing has had its third attempt. Three attempts have not closed it:
  view fixes (run r12), derated views (runs r18 to r20), and the flow margin
  (run r25: flat setup into the lanes +25.9 ps, but flat hold at FF -6.1 ps on
  ``join0_ready``, and the top failed sign-off). It stays in
  ``signoff/pending`` with run r21's figure, -2.1 ps.
- The gap between the flow's and sign-off's input budgets is explained: the
  flow picks its reference register before any parasitics (run r24: every
  input 64 ps late at SS and 42 ps late at FF on the routed top).

Open:

- The flow's reference register. Picking it on parasitics needs the ECO's
  extra hold uncertainty at the input registers (28 ps in rounds 3 and 4,
  set against the old picks) set again; built together (run r25), hold repair
  stacked eight BUFx2 on ``m_axi_rdata[167]`` and sign-off setup failed by
  65.5 ps. The lane picks the same way; its picks repeat and it passes.
- ``m_axi_arready`` into the clock gate ``_14834_``, which gates 45 AXI
  address port registers: its clock comes through three delay buffers that
  put those registers at the mean, so the gate itself sits early. Run r25
  read -23.2 ps at the ECO's start, run r21 +11.9 ps at sign-off. Moving the
  delay ahead of the gate and driving its registers with one buffer level
  would give the enable about 30 ps.
- The lane did not repeat exactly in runs r23 and r25 (tree database, hold
  repair at global route, ECO start -23.7 against -20.3 ps), though it
  passed sign-off both times in run r25.
- The top's hold buffers, 12.04% in run r21 (11.53% in run r25 by its own
  count), after three attempts.

After runs r21 and r22
----------------------

Run r21 (``runs/r21_release_1_0.rst``) is the release build of 95f5c2f,
whose flow, constraints and RTL are run r17's; run r22
(``runs/r22_trial_hb2_hold_cells.rst``) tried a finer hold-cell step at the
top beside it.

Closed:

- Release 1.0 and one clean ``make -j2 signoff`` at one commit: run r21,
  SIGNOFF PASS at all four configurations with and without ``--release``,
  and the hand-off from its databases.
- The ECO's setup repair does not misread ``_14834_/ENA``. On run r20's
  database before its fourth round, a session that reads the extracted
  parasitics reads that clock gate's enable at -8.9 ps before and after the
  estimate of changed nets and ``global_route -start_incremental``. The
  repair itself makes it worse: while it mends the AXI read data registers
  it upsizes a load on ``m_axi_arready``'s input net (12.7 to 19.2 fF at the
  port buffer's output), which takes the enable from -8.9 to -51.8 ps, and
  it never wins that back. In run r20's first round the rest of the 95 ps
  came after the slew repair's buffers, which are judged on 1.5 times the
  platform's wire RC; that step was not measured apart. The path (550 ps
  input budget into a clock gate that sits about 200 ps early on the tree)
  is tight by construction.

Open:

- The top's hold buffers: three attempts have not closed the target. BUFx2
  alone gives 12.06% (run r17) and 12.04% (run r21); HB4xp67 gave 6.33% after routing and lost 97
  ps of setup in the ECO (run r19); HB2xp67 gave 7.93% by the trial's count
  and missed sign-off setup by 37.5 ps on the AXI read data inputs (run
  r22). What limits them is hold repair stacking up on those inputs and the
  28 ps gap between the flow's and sign-off's input budgets in run r22.
- Flat timing into the lanes: two attempts so far. The view fixes of
  19cbc1b and 211b663 (``mbist_en`` arcs, pin slew limits, the model written
  before anything times the lane) came with flat timing passing in run r12;
  with those views it read -8.9 ps in run r14, -0.3 ps in run r17 and -2.1
  ps in run r21 on ``join2_ready`` into lane 2, as the
  top around that path changed. Derated setup constraints over the input
  slew (runs r18 to r20) were the second attempt; the top did not converge
  with them. The views' scalar setup constraints leave out the lane's
  derates and input slew, so the top's margin on paths into the lanes is
  a few picoseconds short of flat timing's.

After runs r18 to r20
---------------------

Run r18 (``runs/r18_trial_views_hold_cells.rst``) tried two changes to global
route, run r19 (``runs/r19_hold_cells.rst``) built them from an empty folder
and was stopped in the top's ECO, and run r20 (``runs/r20_top_views.rst``)
rebuilt the top on run r19's lane with the first change alone.

Closed: none of run r17's misses.

Open:

- Flat timing's -0.3 ps into lane 2 (run r17). The lane's views carry
  derated setup constraints over the input slew from b69809c on; no routed
  top has been judged with them.
- The top's hold buffers at 12.06% (run r17). The kit's hold buffers gave
  6.33% after routing in run r19 but cost 97 ps of setup on the AXI read
  data's input registers, so they are off again.
- With the new views the top reads ``join0_ready`` short of hold into lane 0
  from global route on (run r20: -12.5 ps there, -22.5 ps at the ECO's
  start), and the hold repair reaches it only in part.
- The ECO's setup repair reads ``_14834_/ENA`` about 95 ps worse than the
  extracted start without an edit (runs r19 and r20).
- Run r18's lane differed from runs r17 and r19 built from the same sources.

After runs r13 and r14
----------------------

Run r13 (``runs/r13_trial_eco_edits.rst``) tried the top's new tree and ECO
steps on run r12's placement; run r14 (``runs/r14_clean_build.rst``) built
both levels from an empty folder with them.

Closed:

- The lane built from an empty folder (run r14, commit 9fd5175) equals run
  r10's: its final netlist and DEF are the same byte for byte, and its views
  equal those written for run r12. The difference seen at 571470e did not
  come back.
- The chains' last registers count as ``clk`` port registers in the flow as
  in sign-off (502 in the flow against sign-off's 498).
- In run r13 the clock-pin slew passed (44.2 ps at TT) and hold passed at
  every corner, including the lane input ``join_ready``.

Open, beside those after run r12 below:

- Port registers behind clock gates: a gated subtree is deeper than the
  ungated leaves, and such registers cannot be lifted without loading the
  gate (run r13: 79.9 ps with that lift; run r14's first ECO round read
  +52.7 ps at ``u_desc_queue.read_row_q[1]`` without it).
- Lifted input registers against the input reference: run r13 missed setup
  by 18.2 ps at SS on ``m_axi_rdata[251]``, whose register was clocked 116 ps
  before the reference with nine hold buffers on the path.
- The third and fourth ECO rounds reach their hold-buffer cap (1% of the
  cells) with 28 ps of uncertainty at the input registers (run r14).
- A mid-wire repeater left two pins at 0.377 ns in run r13.
- Release 1.0 and one clean ``make -j2 signoff`` at one commit.

After run r12
-------------

Run r12 (``runs/r12_top_views_eco.rst``) built the top again from placement,
on run r10's lane with new views, and ran a third ECO round on it (flow at
4f85500). The lane passes both whole sign-off runs again (commit 142270e).

Closed by run r12:

- Flat timing passes in every mode and corner: the path through lane 0's
  ``mbist_en`` (-35.3 to +8.2 ps at SS) and the lanes' request outputs at FF
  (-4.7 to +2.1 ps).
- Setup in shift (-1.8 to +77.8 ps at SS), with the functional inputs
  counted from ``shift_top``.
- The netlist scan simulation compares every captured bit (29,715), and the
  bench probes check the lane's 11-cycle bound and its static pins
  (``doc/design_review.rst``).
- The top's hand-off views, stand-alone SDC and chain description are built
  by ``make handoff``; the integration notes are ``doc/integration.rst``.

Open after run r12, each in ``signoff/pending`` or the targets:

- Hold -3.1 ps at FF on two endpoints (``join1_ready`` into lane 1), which
  flat timing reads as met.
- Port skew 69.8 ps at ``u_counters.count_busy_cycles[27]``, which the tree
  stage does not count among ``clk``'s port registers; one clock pin at
  105.4 ps of slew at TT.
- 5 slew pins on lane 0's scan outputs down the channel (0.386 ns).
- Hold buffers at 11.86% of the top's cell area (target under 8%).
- The lane's rebuild from an empty folder at commit 571470e did not repeat
  run r10 from the tree stage on (its database and netlist differ), so a
  lane rebuilt by ``make -j2 signoff`` needs sign-off runs of its own.
- ``make -j2 signoff`` from an empty build folder and release 1.0 were not
  run.

State of the work
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Specification, interface, review table, reference model, bench cases
     - closed
   * - RTL of every unit at full size, ``LEAF_DEPTH`` 4
     - closed, frozen
   * - Self-checking bench, 12 runs, passes at both levels
     - closed
   * - Constraints for func, shift and bist at both levels
     - closed
   * - Flow through placement at both levels, CI
     - closed
   * - Scan chains with lockup latches, chain description
     - closed: 128 chains at both levels; ``doc/scan_chains.rst`` is written
       from both final databases (r10)
   * - Clock trees with macro and lane balancing
     - closed at the lane; at the top the lite clock, far registers, port
       registers and input registers are balanced too, the lifted groups'
       buffers at their registers' centre (r11); port skew 57.6 ps at four
       port registers, open
   * - Lane routing, GDS, views, sign-off in both IR cases
     - closed: SIGNOFF PASS in both cases (r10, as in r7)
   * - Top detailed routing, GDS, sign-off
     - run r11 built with make from its tree stage to GDS with two ECO
       rounds; whole runs in both IR cases, SIGNOFF OPEN, recorded; open
       items in ``signoff/pending``
   * - Own checks: flat timing, scan shift, BIST, four-state reset, targets
     - written, each seen to fail on a bad input; on run r11 scan, BIST,
       reset and all 15 targets pass, flat timing fails as below
   * - Hand-off views (``make handoff``)
     - built from runs r10 and r11 into ``build/handoff/`` with a MANIFEST
       of hashes (not committed)

Own checks on the final netlists
--------------------------------

On the final netlists of run r11's top and run r10's lane, the scan shift
through all 128 chains, the BIST of all 13 macros and the four-state reset
simulation pass, and the targets script passes all 15 targets. Flat timing
of both levels' netlists with their parasitics passes at TT in func and at
TT and FF in shift. It fails at SS on setup, -35.3 ps (TNS -78.4 ps in func),
from the top's ``u_top_bist.desc_bist_select`` into lane 0's
``u_control.st_busy`` through the lane's ``mbist_en`` pin, which the lane's
constraints hold constant, so that sign-off does not time it (below). It
also fails at FF in func on hold, -4.7 ps (TNS -27.5 ps), from lane 1's
refill request registers into the top's. Hold at SS passes (+0.6 ps). Bist
reads as func.

Open
----

Setup in shift (run r11)
   The top of run r11 misses setup by 1.8 ps at SS in shift on the path from
   ``m_axi_arready`` to the clock gate ``_14834_``, which in shift counts
   from ``scan_frame``'s clock. In run r10, before the second ECO round, it
   missed hold by 1.4 ps at SS and 0.8 ps at FF on three input paths that the
   flow read at +0.5 ps: the flow counts the ports' budgets from a mean
   register that it picks with both corners loaded, and reads hold on the
   ports about 2 ps better than sign-off. The second ECO round (a4394f2)
   times hold with 3 ps more uncertainty, and every hold check of run r11
   passes. It reads the constraints' 10 ps of hold uncertainty from their
   text and stops if that line changes. That check was seen to refuse a copy
   of the constraints with 12 ps, by hand and not in a test; its first
   version refused the constraints as they are and stopped run r11's ECO
   stage after its first round (fixed in e801f20). Record:
   ``runs/r11_top_lift_centre.rst``.

Port skew (run r11)
   ``u_axi_read.read_pointer[1]`` and three other port registers lie up to
   57.6 ps after their clock's mean at SS (limit 50). With the lifted groups'
   buffers at their registers (701adf6), which mended run r10's clock slew
   of 96 ps at 49 lifted registers, the lift took 330 registers from 26
   leaves (317 from 20 in run r10) and the mean moved; the tree stage read
   this register at +37.3 ps on placement estimates. Record:
   ``runs/r11_top_lift_centre.rst``.

Signal slew (run r11)
   8 pins of run r11 exceed the slew limit at SS, worst 0.516 ns against
   0.32, at the far ends of the wires of about 160 um that carry lane 0's
   outputs down the channel beside it to the registers under the lanes. Both
   ECO rounds put BUFx2 drivers at the north end of these wires: the ECO's
   ``repair_design`` runs without estimated parasitics (EST-0027), so a net
   that it creates is judged without its wire. Record:
   ``runs/r11_top_lift_centre.rst``.

Flat timing through lane 0's ``mbist_en`` (runs r10 and r11)
   Flat timing's setup miss at SS (-35.3 ps in run r11, -20.5 ps in run r10)
   runs from the top's BIST mode register into lane 0's ``mbist_en`` pin and
   on to ``u_control.st_busy``; the lane's first inverter behind the pin, an
   INVx1 that drives three cells, takes 343 ps at the slew of the top's long
   wire. The lane's constraints hold ``mbist_en`` constant in each mode (case
   analysis), so its timing view has no arc from that pin and sign-off at the
   top does not time the path; the top's constraints hold the ``mbist_en``
   port constant, but not the register behind it. Synthesis merged
   ``lane_mbist_en`` with ``bist_run`` (both load ``bist_mode`` after
   reset), so the register is named ``u_top_bist.desc_bist_select``. The
   register changes only on the first edge after reset, while the lanes are
   still in reset, so the path is static in operation; no constraint or
   bench assertion says so yet (a check is being added, see the design
   review). Record: ``runs/r11_top_lift_centre.rst``.

Flat timing hold on the refill requests (runs r8 to r11)
   Flat timing reads hold on the lanes' refill request outputs 4 to 6 ps
   worse than sign-off, which times the top on the lanes' views. Records:
   ``runs/r8_top_rebuild.rst``, ``runs/r11_top_lift_centre.rst``.

Reroute in the top's ECO stage (runs r9 and r10)
   The top's ECO stage reroutes every signal net in each of its two rounds
   (2,765 s for both in run r11) and fails on any router marker or unwired
   net. That check failed in run r9, on 2 Metal2 spacing markers at two
   memories' west edges. The detailed router puts vias from Metal2 to Metal3
   on the last Metal3 track before an obstruction's edge and misjudges the
   via's Metal2 end there: the route stage's Metal2 obstructions along the
   memories' edges (ac53329) gave 2 shorts against themselves in run r10,
   and the ECO's Metal3 obstructions (7065128) gave a clean reroute. The
   route stage keeps its Metal2 obstructions, whose markers the ECO's
   reroute clears; the comment at the head of ``flow/memory_edges.tcl``
   still names the ECO stage, which no longer uses it, and changing it would
   rebuild the route stage. The guide check was seen to fail on a copy of
   the routed lane with one net's guides removed. Records:
   ``runs/r9_top_input_registers.rst``, ``runs/r10_rebuild.rst``.

Tree balance on placement estimates (runs r8 to r11)
   The tree stage balances clocks on placement estimates. The lanes' balance
   overshoots, because a delay buffer at a lane's clock root gives about
   28 ps against the 20 ps step, and the top's registers end about 120 to
   170 ps later than the tree built them (666.8 to 786.2 ps in run r10).
   Records: ``runs/r8_top_rebuild.rst``, ``runs/r10_rebuild.rst``.

False paths through the lanes' scan pins
   The false paths through the lanes' scan pins outside shift are paths
   inside one clock. Their proof is sign-off's equivalence of each level
   with its RTL with the scan enables held low, where the scan pins drive
   nothing, together with the RTL's clearing of the internal scan enable
   whenever ``test_mode`` is low; no bench assertion checks them.

Capture
   The internal scan enable is held constant in each timing mode and capture
   is not a timing mode of its own. The netlist scan simulation runs one
   load-capture-unload sequence, but compares no captured value with a
   model (a check is being added, see the design review).

Lane routing time (runs r7 and r10)
   Lane routing in run r7 took 75 minutes on four threads (45 minutes on ten
   in run r10), three times run r5's: global routing adds 905 hold buffers,
   and about 800 of the lane's hold buffers stand in three 10 um squares
   beside the first prefetch memory and the south edge, where the router's
   last passes work on one or two threads. Records:
   ``runs/r7_rebuild.rst``, ``runs/r10_rebuild.rst``.

Throughput margin
   Throughput has 0.4% of margin. Each job starts with a 40 to 53 cycle
   stall while two refill credits let the return buffer drain at one beat
   in five cycles. Record: ``runs/b1_bench_mutants.rst``. The target's
   workload leaves each lane's change of job out (specification, Targets).
   Counted in, over back-to-back union jobs of 8,192 coordinates per lane at
   a memory latency of 100 cycles with every stream ready, a directed
   simulation of the RTL gave about 3,890 coordinates per 1,000 cycles, below
   3,960: each job cost about 226 cycles beyond its coordinates. That
   simulation is not part of the bench.

Clock gating of reset-priority registers
   Registers whose synchronous reset overrides their enable are not gated
   by the synthesis tool.

Mutant survivors
   Mutant survivors (default draw, f5d711f): at the top the lane BIST engine
   writing zeros while idle (equivalent: it writes row 0 with zeros just
   before March C- does, and the wrapper ignores BIST writes in functional
   mode) and the descriptor BIST's fail flag stuck at 0 (a mismatch needs a
   faulty memory, which the bench cannot plant; the netlist BIST
   simulation's planted descriptor fault covers the flag on the netlist); in
   the lane the BIST select's lost reset (equivalent in the top, which loads
   the lane's BIST enable from the same core reset on the same edge). The
   free order of job setup and one fewer AR in flight are caught since
   f5d711f. A position counter's bits 11 to 15 need fibers over 2,048
   coordinates and stay untested. Records: ``runs/b1_bench_mutants.rst``,
   ``runs/r10_rebuild.rst``.

Resolved in earlier runs
------------------------

Refill-input check (run r7)
   The lanes' refill-input check moved from ``sju_refill_input`` to the end
   of ``sju_lane``, outside synthesis, so that it runs only after four
   cycles of reset and while the scan enable is low. In run r7 it fired in
   every top-level gate run from a random start or all ones, where the
   lane's reset and refill bus still come from the top's unreset registers,
   and in the shift test, where the top's registers shift patterns. The
   synthesised lane netlist is unchanged but for its source-line attributes,
   so the lane's layout of run r7 stands.

Beat counter (run r7)
   The top's beat counter took the join valid outputs, which the raw
   ``rst_n`` gates, so sign-off's crossing check read its input registers as
   a reset synchronizer's first stage. It now counts from the lanes' own
   valid; the two differ only between the reset pin falling and the
   synchronized reset clearing the counters.

Scan input budget (run r7)
   In shift, ``scan_in`` now counts from ``shift_top``, at the start of the
   frame that ``scan_frame`` marks, and lane 3 takes it 4 ns later. Counted
   from ``shift_lane3``, whose registers the top cannot see inside the
   lane, its input delay started at the clock's ideal edge, and the lane's
   own latency read as a 517.6 ps hold miss in run r7 that the tester would
   never make.

Lite clock balance (runs r7 and r8)
   The top's tree stage balances ``lite_clk`` to ``clk``, repeats the wires
   to far registers and balances port registers leaf by leaf (run r8). In
   run r7 the lite registers were clocked about 370 ps before the top's
   others, and the paths from them into the core took much of the top's
   7.93% of hold buffers.

Register pairing (runs r4, r5 and r7)
   The ``rtl`` check found 358 RTL registers without a partner in the
   netlist in runs r4 and r5, because Yosys's memory passes widened nine
   register arrays and moved address registers into read ports. Synthesis
   now maps the arrays right after elaboration, and the check passes on run
   r7's lane.
