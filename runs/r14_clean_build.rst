r14: both levels from an empty build folder, with the new tree and ECO steps
===========================================================================

Run r14 was meant as the release run: ``make -j2 signoff SIGNOFF_FLAGS=--record``
in a clean clone with an empty build folder. It is not a release, for the
reasons below, and release 1.0 has not been made.

How it ran
----------

- 2026-12-21 23:37:52 UTC: started on commit 9fd5175 in a clean clone, build
  folder empty. The lane was built from synthesis to its views, and the top
  from synthesis through detailed routing.
- 00:54:19 and 01:15:02: while the top's earlier stages ran, the checkout
  moved to 2fa350d and then to 2eba3e5. These commits change only
  ``flow/eco_top_round3.tcl``, ``flow/eco_top_round4.tcl`` and
  ``doc/spec.rst``, which the top's ECO stage alone reads. Run r13's trial had
  found that the fourth round of 9fd5175 stopped with GRT-0703. The ECO
  stage's stamp was written again at 01:15:02, before its third round read
  those files, so that it names the files that ran.
- 01:43:16: the top's third ECO round stopped with RSZ-0060: its hold repair,
  with 28 ps of uncertainty at the input registers, reached the round's cap
  of 1% of the cells in buffers (265 hold buffers, 493 endpoints within the
  margin at the start). make deleted the stage's database, and no sign-off run
  started.
- 01:50:10: commit 1938b96 lets a round whose hold repair reaches the cap keep
  its buffers and go on. ``make -j2 signoff SIGNOFF_FLAGS=--record`` ran again
  in the same checkout, on the same build folder: every stage up to the top's
  detailed routing was up to date and stayed, and the top's ECO stage ran
  again from the routed database, followed by the final stage, the sign-off
  runs and our own checks.

So every database of run r14 was built once from an empty folder, except the
top's ECO stage, whose first try stopped. It is not "one make signoff from a
clean checkout at one commit", which the release needs.

Stages
------

Lane (every stage at 9fd5175's content): placement 209 s, tree 116 s, global
route 155 s, detailed route 1,579 s, ECO 1,437 s, on the Makefile's thread
counts.

Top, the flow's own timing at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - -17.6
     - +8.1
     - 2,198 hold buffers (run r12: 2,425); clk port registers from -29.6 to +67.4 ps against their mean after the lifts
   * - global route
     - -7.9
     - +4.3
     - 559 hold buffers (run r12: 772), then 76
   * - detailed route
     -
     -
     - 1,068 s on ten threads
   * - ECO, first round (second try)
     - -1.1
     - -0.4
     - 167 buffers in 90 nets, 6 resized; 11 port registers lifted, 9 behind clock gates left (no buffer's net above them); 0 markers
   * - ECO, second round
     - -2.0
     - +1.7 (13 ps uncertainty)
     - 41 buffers in 26 nets, 42 hold buffers; 0 markers
   * - ECO, third round
     - -0.1
     - -12.8 (28 ps at the input registers)
     - 19 buffers in 14 nets; hold repair stopped at its cap after 265 hold buffers; 11 far ends of long wires, 8 repeaters; 1 register on a branch net buffered; 6 dead clock buffers removed; 0 markers
   * - ECO, fourth round
     - +0.9
     - 0.0 (28 ps at the input registers)
     - 14 buffers in 11 nets, 53 hold buffers; 0 markers; the four rounds 5,025 s
