r13: a trial of the top's new tree and ECO steps on run r12's placement
=====================================================================

Run r13 took run r12's placed top and run r10's lane views, and ran the
top's tree, global route, detailed route and ECO stages again by hand, with
the Makefile's environment and thread counts, to judge the changes of
commits 34f7fe5 to 2eba3e5 before the release run (r14) reached them. The
tree stage is that of 34f7fe5: its lift still hung buffers on clock gates'
outputs, which 9fd5175 stopped. Sign-off ran only its slack, clocks,
electrical and parasitics checks (``--only``, 407 s), so r13 signs nothing
off.

Changes under trial, against run r12:

- The port groups of ``flow/top_clocks.tcl`` take ``scan_out`` in. In the
  func and bist modes ``scan_out`` counts from ``clk``, so each chain's last
  register is a ``clk`` port register: sign-off counted 498 in run r12, the
  flow 388, and r12's late register ``u_counters.count_busy_cycles[27]`` ends
  the chain of ``scan_out[63]``. With them, the ECO's first round counted 502.
- Clock buffers left without a load are removed (14 at the tree stage, 6 in
  the ECO). In run r12 one branch net drove ten of them and one live leaf.
- The lifts' setup-slack gate compared picoseconds with seconds; it now keeps
  registers with under 60 ps.
- The third ECO round, after its repairs, puts a repeater at the middle of
  long wires whose far end is over 85% of the slew limit, and gives a register
  on a branch net of the tree a buffer of its own; a fourth round repairs on
  the wires of those edits.

Stages (SS, the flow's own timing)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - -21.3
     - +8.1
     - 2,148 hold buffers (r12: 2,425); 274 clk and 37 lite input registers lifted; 14 dead clock buffers removed
   * - global route
     - +8.2
     - +10.0
     - 100 hold buffers (r12: 772), 0 overflow
   * - detailed route
     -
     -
     - 1,029 s on ten threads
   * - ECO, first round
     - -3.4
     - -9.2 (13 ps uncertainty)
     - 134 buffers in 72 nets; 11 port registers lifted; 8 on the tree stage's lift buffers, with no level above, left
   * - ECO, second round
     - -3.8
     - -7.2
     - 0 markers
   * - ECO, third round
     - -2.0
     - -7.9 (28 ps at input registers)
     - 12 far ends of long wires found, 10 repeaters; 1 register on a branch net buffered; 6 dead clock buffers removed; 0 markers
   * - ECO, fourth round
     - -2.0 at its start
     - -7.9 at its start
     - 8 buffers in 7 nets for slew, 8 hold buffers; 1,938 s with the release run on the same cores

Three versions of the new steps failed and were replaced:

- Edits made ahead of a round's repairs stopped ``repair_timing`` with
  GRT-0703 (the global routes of the nets that the edits change are made
  again only at the round's end). The edits now come after the repairs.
  Made after the repairs, the long-wire search found no far end, because
  ``repair_design`` had restructured those nets and they carried its
  estimates; the far ends are now found on the extracted wires when the round
  starts.
- A fourth round that set the input hold margin again as a -min input delay
  of -15 ps on the inputs (meant for lane pins fed from an input) read the
  worst setup slack at -16.0 ps where the round before read -2.0 ps on the
  same database, and stopped ``repair_timing`` with GRT-0703. The fourth
  round keeps the third round's margins.

Sign-off checks run (slack, clocks, electrical, parasitics)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r12, third round
   * - setup WNS SS / TT / FF, func and bist (ps)
     - -18.2 / +107.6 / +166.6
     - +17.3 / +124.3 / +184.8
   * - setup WNS SS, shift (ps)
     - +55.2
     - +77.8
   * - hold WNS SS / TT / FF, func and bist (ps)
     - +8.4 / +11.3 / +3.0
     - +3.8 / +2.2 / -3.1
   * - port skew (ps, limit 50)
     - 79.9 at ``u_axi_read.queue_block[5][1]``, 5 of 498 over
     - 69.8 at ``u_counters.count_busy_cycles[27]``, 4 of 498
   * - clock slew at TT (ps, limit 60)
     - 44.2
     - 105.4 at one pin
   * - pins over the slew limit
     - 2, worst ``eco_wire_repeater_10/A`` 0.377 ns
     - 5, worst 0.386 ns

What the figures say:

- Clock slew passes: the register on the branch net has its own buffer.
- Hold passes at every corner, including r12's miss into lane 1's
  ``join_ready``.
- The port skew miss is the tree stage's lift onto clock gates' outputs:
  ``queue_block[5][1]`` and three more registers behind the AXI read clock
  gates were 40 to 45 ps after the mean at the tree stage before that lift,
  and 83 to 98 ps once routed after it. Commit 9fd5175 keeps lifts off clock
  gates' outputs; the release run has it.
- The setup miss is on ``m_axi_rdata[251]`` into
  ``u_axi_read.beat_data[251]``, an input register lifted at the tree stage,
  clocked 116 ps before the input budgets' reference register at SS, with
  nine hold buffers on the path. The third round ran twice in this trial
  (run r12's version, then the new one), each time repairing hold with 28 ps
  at the input registers.
- Two slew pins remain: the mid-wire repeater halves each wire's length from
  the driver that the round's own ``repair_design`` left, and one such half
  still reads 0.377 ns.
