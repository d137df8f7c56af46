Linden-SJU design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan and the
requirements alone. Each row gives the failing case that was shown, its
severity, the fix now in the specification (or the reason for none), and the
test or run that covers it.

Bench runs are named by their ``+test`` argument. Sign-off's ``bench`` check
runs all twelve of them on the RTL at both levels, in CI and in every whole
run, and its ``gatesim`` check runs them again on the synthesized netlist
from three random starts and from all ones. The netlist simulations
(``make netsim-scan``, ``netsim-bist``, ``netsim-reset``) run on the final
netlists of both levels, and each has a negative run that must fail. Run
records are in ``runs/``. Release 1.0 is run r21 (``runs/r21_release_1_0.rst``):
its ``make signoff`` ran sign-off's bench, gatesim, coverage and mutants
checks at both levels, the netlist simulations with their negative runs,
flat timing and the targets, and CI ran ``make ci`` on its commit (11
passed). A figure names its run; where an older run is named, the check
was not run on the release's databases or the figure is kept as history.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, B2
     - With ties popped one leaf a cycle, a group of k leaves left the lane
       7 + k cycles after its read. All 16 leaves holding coordinate 100 in
       intersection mode took 23 cycles against the bound of 11.
     - serious
     - A tree node pops both child heads when they are equal and ORs their
       masks, so every group reaches the root in four levels. Positions come
       from per-leaf counters in the group stage.
     - ``edges``: every group of all 16 leaves is timed from its last R beat
       to the port against the interface's bound of 24 cycles, and the run
       fails if none is timed. ``make bench-probes`` (all twelve runs on the
       RTL, and on run r21's lane and top netlists): every
       uncontended group is timed from its prefetch read against the bound
       of 11 cycles, and the fastest must take the pipeline's eight
       (``edges`` and ``intersect`` time 24 and 19 groups of all 16 leaves,
       all at 8 cycles). ``make latency-bad``: one added output stage fails
       at 9 cycles, four fail the bound at 12. Sign-off's bench may not reach
       inside the design, so these probes run outside it, in CI.
   * - O2
     - A ``join_ready`` first captured in a flop learns of an acceptance a
       cycle late and repeats the beat, or halves the rate (2,000 against
       3,960 elements per 1,000 cycles). A ready on the request port doubles
       a grant and shifts later blocks into wrong slots.
     - serious
     - ``join_ready`` drives the two-entry output buffer's enables directly.
       Requests and refill beats use credits.
     - ``backpressure``: ready toggling every cycle, then random and in
       bursts, every beat checked against the model and the AXI reads block
       by block. ``workload`` measures 3,977 elements per 1,000 cycles
       (sign-off goal ``bench_elements_per_kcycle``, at least 3,960).
   * - O3
     - A fiber of length 0 at ``base[4:2]`` = 3 gave one block, so an empty
       fiber was read.
     - minor
     - A fiber of length 0 spans no block.
     - ``edges``: empty fibers at unaligned bases, the read set checked
       against the model, and the run fails without an empty fiber.
   * - L1
     - A free-running phase counter could start a shift with lane 1's pulse,
       losing lane 1's last captured bit. The scan enable had 1 ns to settle
       and the tester could not see the phase.
     - serious
     - ``scan_en`` is synchronized and applied between frames, every shift
       starts with ``shift_top`` after eight idle cycles and ends after a
       whole frame, ``scan_frame`` marks the phase, and ``test_mode`` selects
       the lite clock multiplexer.
     - ``shift``: three shifts with ``scan_en`` changed at three points of a
       ``clk`` cycle, each frame and pulse checked against the interface's
       edges. ``make netsim-scan``: two shifts through all 128 chains of the
       final netlists, with the frames, every group's pulses and the capture
       pulse checked. No run starts from another phase, because the counter
       is cleared outside test mode and in reset and always starts at
       ``shift_top``.
   * - L2
     - Zeros shifted through a scanned reset synchronizer reset the phase
       counter mid-shift, and at power-up in test mode the counter stayed X.
     - serious
     - Synchronizers and the phase counter are not scanned and run on
       ungated clocks; the reset pins bypass the synchronizers in test mode.
     - The scan stage's report (``reports/scan.txt``, ``make scan-top``)
       lists the 6 synchronizer stages and 20 sequencer registers kept out of
       the chains. ``make netsim-scan`` resets through the pins in test mode
       and shifts every chain. ``gatesim`` runs ``shift`` from random starts
       and all ones. Not covered: the four-state reset run
       (``make netsim-reset``) holds ``test_mode`` low, so no run shows the
       counter leaving X after a power-up in test mode.
   * - L3
     - A job where lanes 2 and 3 had no active fiber and one where lane 2's
       intersection was empty gave identical streams. SLVERR data was merged
       as coordinates.
     - serious
     - Header and terminator carry the op, the active mask and the error
       flags. An error response ends its fiber before that block and sets a
       sticky status bit that can raise ``irq``.
     - ``edges`` (fails without an idle lane and an empty intersection),
       ``intersect``, and ``errors`` (fails without a SLVERR and a DECERR
       block; error register and ``irq`` checked).
   * - L4
     - Through the synchronizer, ``m_axi_arvalid`` stayed high for up to
       three cycles after ``rst_n`` fell.
     - minor
     - Handshake outputs are forced low by the raw reset pin of their domain,
       on a path with its own bound.
     - ``reset_core`` and ``reset_lite`` reset in mid-traffic and check every
       handshake output before the next edge. ``make netsim-reset`` checks
       them in every reset cycle on the final netlists and the RTL, and
       fails on ``make netsim-reset-bad``. Sign-off ``slack`` times the bound
       (``rst_n`` to ``m_axi_arvalid``, +70.4 ps at SS in run r21).
   * - L5
     - A descriptor accepted during BIST wrote the memory under test.
     - minor
     - ``desc_ready``, ``m_axi_arvalid`` and ``joinK_valid`` are low while
       ``mbist_en`` is high, and BIST is left only through a core reset.
     - ``bist`` (traffic offered during BIST, then functional operation after
       a core reset). ``make netsim-bist`` checks the ports idle on the final
       netlists.
   * - L6
     - A group clock gate with its enable tied high passes no edge in the
       timer, so its registers went untimed.
     - minor
     - The group gates' enables come from registers.
     - Sign-off ``constrained`` (no register clock pin without a clock, no
       unconstrained endpoint) and ``clocks`` (the tree in each mode) at
       both levels in every whole run, and the early runs in CI.
   * - L7
     - A fiber at 0xFFFF_FFFF_FFFC with two coordinates wrapped its second
       block to address 0.
     - minor
     - Such a fiber is flagged as a range error and treated as empty.
     - ``edges`` (fails without a range-error fiber; no read, flag in header
       and terminator).
   * - L8
     - ``scan_en`` had no port budget.
     - minor
     - None as proposed. ``scan_en`` is asynchronous and synchronized inside,
       so it carries a bound and a listed crossing instead of the 2 ns budget
       of the scan data ports.
     - Sign-off ``constrained`` and ``crossings`` (the synchronizer on
       ``scan_en`` listed), ``exceptions`` (every exception with a reason).
   * - B1
     - The offset bump grids put same-rail bumps 35 um apart, twice what a
       50 um array holds, and some pads hung off the die.
     - serious
     - A 50 um checkerboard centred on the die with whole pads only (27
       bumps on the final outline, 14 VDD and 13 VSS); 2.4% at peak split
       2.0% top and 0.4% lane; wide M8 and M9 straps.
     - ``flow/bumps.py`` writes the bump points into
       ``signoff/sju_bumps.toml``. Sign-off ``ir`` in both cases at both
       levels (run r21), and ``make targets`` adds the levels'
       drops (``ir_drop_sum_union`` 2.082%, ``ir_drop_sum_shift`` 0.896%),
       which ``make targets-bad`` shows failing at 2.75%.
   * - B3
     - The locked cell ceiling is twice the planned sizes, so a lane of
       78,000 cells would pass the size check.
     - serious
     - None. The counts are estimates and synthesis settings alone move them
       by half, so the ceiling guards only against gross error. Cells are
       reported against the planned 26,000 and 16,000, and ``LEAF_DEPTH``
       brings the lane nearest its size. Utilization is measured by the
       project's own scripts, because sign-off's figure counts the bounding
       box.
     - Sign-off ``size`` against the ceiling. The cells against the plan are
       only reported (synthesis unit report, the README's targets table),
       with no check. ``make targets`` holds the lane's utilization
       (``lane_utilization``, 53.8%) and ``scripts/check_floorplan.py`` the
       placed lane's in CI.
   * - B4
     - About 1,200 top macro inputs need 50 ps of hold at every corner. At
       five buffers each that is some 19% of the top's cell area against the
       8% target.
     - serious
     - The macros' clock pins join the register tree after it is built and
       are aimed about 40 ps ahead of the registers that drive them.
     - The tree stage's ``reports/cts_macro_clocks.txt`` gives each lead.
       ``make targets`` measures the hold buffers on the final databases
       (``hold_buffers_sju_lane`` 4.48%, ``hold_buffers_sju`` 7.75%) and fails
       on ``make targets-bad``. Run r9 measured them at global route.
   * - B5
     - Two return-buffer memories (93.6 um) and an upright descriptor memory
       (84 um) in one stack exceeded the 152 um die, and 130 + 12 + 12 um of
       lane and channels exceeded it too.
     - minor
     - The first outline is 390 by 156 um, and the descriptor memory stands
       beside the return-buffer stack rather than above it (see S4).
     - ``make targets`` (``outline``, ``top_channels``) on the final top,
       which fails on ``make targets-bad``. ``scripts/check_floorplan.py``
       checks the placed lane in CI (see S4).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Only the terminator carried the op. With fibers {5, 9} in lane 0 and
       {7, 9} in lane 1, the combine unit cannot decide whether to send 5
       until both terminators arrive, so it would have to store whole
       streams.
     - serious
     - Each lane starts every job with a header beat that carries the op,
       the active mask, the range-error flag and the job slot.
     - Every bench run, whose streams are compared with the model's beat by
       beat, headers included.
   * - S2
     - Capture was undefined. Staggered capture pulses let a lane register
       capture a value the top had captured 1 ns earlier, and free 1 GHz
       cycles overwrite the loaded state an unknown number of times.
     - serious
     - Capture is exactly one common ``clk`` pulse to all five groups, eight
       idle cycles after the last frame, once per low period of the
       synchronized scan enable.
     - ``shift`` (frames and return to functional operation). ``make
       netsim-scan`` checks that exactly one capture pulse reaches every
       group, nine ``clk`` edges after the last ``shift_lane3`` pulse, and
       that the chains unload changed data. Since a8ad744 it also compares
       every captured bit with the synthesized netlists' capture from the
       same load, and holds the internal scan enable eight cycles after
       each change. Since 9008e30 it does so for eight patterns (237,720
       bits); ``make netsim-scan-bad`` fails on a netlist with one AND2
       made an OR2 (seen in five of the eight captures on run r14) and on
       an enable raised four cycles early. The register
       file's capture paths, clocked through the lite multiplexer in test
       mode, are timed in neither mode (doc/spec.rst, Scan and capture).
   * - S3
     - After a read error ended a fiber, its remaining beats arrived after
       the next job had set up the same leaf, and were merged into it.
     - serious
     - A lane pulses ``job_done`` only when its terminator has been taken and
       every block it requested has returned. The next setup and the reuse
       of the descriptor slot wait for it.
     - ``errors`` (delayed beats after an error, followed at once by a job on
       the same leaf; fails if no delayed block was read).
   * - S4
     - The descriptor memory was turned by 90 degrees, which a FinFET
       memory cannot be, and its M4 supply bars then ran parallel to the M5
       straps meant to cross them.
     - serious
     - Every memory is placed R0, R180, MX or MY. The descriptor memory
       stands upright beside the return-buffer stack.
     - ``scripts/check_floorplan.py`` (``macro_orientation``) on the placed
       lane in CI, which fails on an R90 memory in
       ``tests/cases/floorplan_bad_lane.def``. CI does not run it on the top.
       Run by hand on the placed top of run r21 it passes all 17 of its
       checks, orientations included.
   * - S5
     - With ``LEAF_DEPTH`` 2, one leaf supplies a coordinate only every three
       cycles, so a lane whose leaves hold consecutive runs reaches 0.67
       coordinates a cycle.
     - serious
     - ``LEAF_DEPTH`` is 4 or 5 only.
     - ``leafrun`` (each leaf's run from prefetched blocks, one beat a cycle).

Static lane pins
----------------

The lane's constraints hold two inputs by case analysis, ``mbist_en`` and
``scan_en``. ``make bench-probes`` watches both at every lane in every run,
on the RTL and the netlists, and ``make static-pins-bad`` shows each check
failing on a forced change.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Pin
     - Finding
     - Covered by
   * - ``mbist_en``
     - Not static in BIST: the top loads it on the edge that releases the
       lanes' reset, so a lane's first edge out of reset takes it one cycle
       later. Flat timing read -35.3 ps at SS on that path in run r11. The
       lane's constraints still hold it, so its own sign-off does not time it,
       but its timing views keep its arcs since run r12, the top times the
       path, and flat timing passes it (+8.2 ps at SS in run r12 after the
       third ECO round). The probe prints the change at the reset release as
       a listed miss; a fix that loads the register only in reset was tried
       in a scratch copy and is not in the frozen RTL.
     - ``make bench-probes``, ``make static-pins-bad``, flat timing
   * - ``scan_en``
     - Changes in shift, outside reset. The case analysis relies on no lane
       clock edge within eight cycles of a change: 32 changes, fewest eight
       cycles.
     - ``make bench-probes``, ``make static-pins-bad``
