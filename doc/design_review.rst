Linden-SJU design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan and the
requirements alone. Each row gives the failing case that was shown, its
severity, the fix now in the specification (or the reason for none), and the
bench run, script or sign-off run that covers it. Bench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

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
     - ``edges`` (16 equal leaves, port latency against the interface bound)
   * - O2
     - A ``join_ready`` first captured in a flop learns of an acceptance a
       cycle late and repeats the beat, or halves the rate (2,000 against
       3,960 elements per 1,000 cycles). A ready on the request port doubles
       a grant and shifts later blocks into wrong slots.
     - serious
     - ``join_ready`` drives the two-entry output buffer's enables directly.
       Requests and refill beats use credits.
     - ``backpressure`` (ready toggling every cycle, beat by beat against the
       model, AXI reads block by block)
   * - O3
     - A fiber of length 0 at ``base[4:2]`` = 3 gave one block, so an empty
       fiber was read.
     - minor
     - A fiber of length 0 spans no block.
     - ``edges`` (read set against the model)
   * - L1
     - A free-running phase counter could start a shift with lane 1's pulse,
       losing lane 1's last captured bit. The scan enable had 1 ns to settle
       and the tester could not see the phase.
     - serious
     - ``scan_en`` is synchronized and applied between frames, every shift
       starts with ``shift_top`` after eight idle cycles and ends after a
       whole frame, ``scan_frame`` marks the phase, and ``test_mode`` selects
       the lite clock multiplexer.
     - ``shift`` (frame timing at the ports); scan shift simulation of the
       final netlists from each of the five phases, with the scan chains
   * - L2
     - Zeros shifted through a scanned reset synchronizer reset the phase
       counter mid-shift, and at power-up in test mode the counter stayed X.
     - serious
     - Synchronizers and the phase counter are not scanned and run on
       ungated clocks; the reset pins bypass the synchronizers in test mode.
     - four-state reset simulation in test mode and scan shift simulation
       from a random start, with the scan chains
   * - L3
     - A job where lanes 2 and 3 had no active fiber and one where lane 2's
       intersection was empty gave identical streams. SLVERR data was merged
       as coordinates.
     - serious
     - Header and terminator carry the op, the active mask and the error
       flags. An error response ends its fiber before that block and sets a
       sticky status bit that can raise ``irq``.
     - ``edges`` (idle lane against empty intersection), ``errors``
   * - L4
     - Through the synchronizer, ``m_axi_arvalid`` stayed high for up to
       three cycles after ``rst_n`` fell.
     - minor
     - Handshake outputs are forced low by the raw reset pin of their domain,
       on a path with its own bound.
     - ``reset_core``, ``reset_lite`` (outputs checked in the first cycle of
       reset)
   * - L5
     - A descriptor accepted during BIST wrote the memory under test.
     - minor
     - ``desc_ready``, ``m_axi_arvalid`` and ``joinK_valid`` are low while
       ``mbist_en`` is high, and BIST is left only through a core reset.
     - ``bist``
   * - L6
     - A group clock gate with its enable tied high passes no edge in the
       timer, so its registers went untimed.
     - minor
     - The group gates' enables come from registers.
     - early sign-off runs at both levels in every mode (no unclocked register)
   * - L7
     - A fiber at 0xFFFF_FFFF_FFFC with two coordinates wrapped its second
       block to address 0.
     - minor
     - Such a fiber is flagged as a range error and treated as empty.
     - ``edges`` (no read, flag in header and terminator)
   * - L8
     - ``scan_en`` had no port budget.
     - minor
     - None as proposed. ``scan_en`` is asynchronous and synchronized inside,
       so it carries a bound and a listed crossing instead of the 2 ns budget
       of the scan data ports.
     - sign-off ``constrained`` and ``crossings``
   * - B1
     - The offset bump grids put same-rail bumps 35 um apart, twice what a
       50 um array holds, and some pads hung off the die.
     - serious
     - A 50 um checkerboard centred on the die with whole pads only, 12 per
       rail on the first outline; 2.4% at peak split 2.0% top and 0.4% lane;
       wide M8 and M9 straps.
     - power grid of the top with the bump sites; IR runs of both cases at
       both levels and the script that adds the two levels' drops, with the
       first full pass
   * - B3
     - The locked cell ceiling is twice the planned sizes, so a lane of
       78,000 cells would pass the size check.
     - serious
     - None. The counts are estimates and synthesis settings alone move them
       by half, so the ceiling guards only against gross error. Cells are
       reported against the planned 26,000 and 16,000, and ``LEAF_DEPTH``
       brings the lane nearest its size. Utilization is measured by the
       project's own floorplan check, because sign-off's figure counts the
       bounding box.
     - synthesis cell report; floorplan check
   * - B4
     - About 1,200 top macro inputs need 50 ps of hold at every corner. At
       five buffers each that is some 19% of the top's cell area against the
       8% target.
     - serious
     - The macros' clock pins join the register tree after it is built and
       are aimed about 40 ps ahead of the registers that drive them.
     - hold-buffer area script at both levels after the tree and after
       routing, with the first full pass
   * - B5
     - Two return-buffer memories (93.6 um) and an upright descriptor memory
       (84 um) in one stack exceeded the 152 um die, and 130 + 12 + 12 um of
       lane and channels exceeded it too.
     - minor
     - The first outline is 390 by 156 um, and the descriptor memory stands
       beside the return-buffer stack rather than above it (see S4).
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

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
     - every bench run (streams compared with the model, headers included)
   * - S2
     - Capture was undefined. Staggered capture pulses let a lane register
       capture a value the top had captured 1 ns earlier, and free 1 GHz
       cycles overwrite the loaded state an unknown number of times.
     - serious
     - Capture is exactly one common ``clk`` pulse to all five groups, eight
       idle cycles after the last frame, once per low period of the
       synchronized scan enable.
     - ``shift`` (frames and return to functional operation); the load,
       capture and unload simulation comes with the scan chains
   * - S3
     - After a read error ended a fiber, its remaining beats arrived after
       the next job had set up the same leaf, and were merged into it.
     - serious
     - A lane pulses ``job_done`` only when its terminator has been taken and
       every block it requested has returned. The next setup and the reuse
       of the descriptor slot wait for it.
     - ``errors`` (delayed beats after an error, followed at once by a job on
       the same leaf)
   * - S4
     - The descriptor memory was turned by 90 degrees, which a FinFET
       memory cannot be, and its M4 supply bars then ran parallel to the M5
       straps meant to cross them.
     - serious
     - Every memory is placed R0, R180, MX or MY. The descriptor memory
       stands upright beside the return-buffer stack.
     - floorplan check in CI (orientations)
   * - S5
     - With ``LEAF_DEPTH`` 2, one leaf supplies a coordinate only every three
       cycles, so a lane whose leaves hold consecutive runs reaches 0.67
       coordinates a cycle.
     - serious
     - ``LEAF_DEPTH`` is 4 or 5 only.
     - ``leafrun`` (each leaf's run from prefetched blocks, one beat a cycle)
