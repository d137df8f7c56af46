r20: the top on run r19's lane, with the derated lane views alone
==================================================================

A trial, not a release. In run r19's build folder (commit b69809c), with the
Makefile of commit 6401a12, which unsets ``HOLD_CELLS`` (the comment that the
same commit added to ``flow/load_corners.tcl`` was not copied), the top was
built again from its tree stage on run r19's lane and its views, from 22:10
UTC. The lane's two sign-off runs ran beside it, five cores each, one after
the other.

Lane sign-off (run r19's lane and views)
----------------------------------------

- ``signoff run signoff/sju_lane.toml -j 5``: SIGNOFF PASS, 28 passed, 1,039 s.
- ``signoff run signoff/sju_lane_shift.toml -j 5``: SIGNOFF PASS, 28 passed,
  952 s.
- Figures equal run r17's: 32,694 placed cells on 4,987.98 um2; setup WNS
  +14.8 / +136.7 / +181.4 ps at SS / TT / FF, hold +23.8 / +15.6 / +4.8 ps;
  IR 0.38% at 22.56 mW. ``corners`` passes (14 of 14) with the new views.

Top, the flow's own timing at SS
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree (231 s)
     - -8.2
     - +6.2
     - run r18's trial, with BUFx2, read -8.2 / +5.4
   * - global route (456 s)
     - -4.8
     - -12.5
     - ``join0_ready`` into ``u_lane0/join_ready``, which the repair did not reach
   * - detailed route (1,295 s)
     - 
     - 
     - 3,266 BUFx2 hold cells on 238.09 um2 of 2,837.68 um2 of cells by the trial's own count, 8.39%
   * - ECO, first round
     - -7.7
     - -22.5
     - setup repair on ``_14834_/ENA`` read -102.1 ps after five iterations in which it made no edit, and stopped; 2 hold buffers on ``join0_ready`` (to -10.9 ps); 140 buffers in 69 nets for slew; 10 groups of port registers lifted
   * - ECO, second round
     - -43.1
     - -41.7
     - 162 hold buffers
   * - ECO, third round
     - -8.6
     - -14.2
     - 190 hold buffers; 7 far ends of long wires, 2 repeaters; 8 dead clock buffers removed
   * - ECO, fourth round
     - -64.2
     - -14.6
     - read at 00:23 UTC, after the third round's routing; the round was still running when the session's runs ended

The third round's detailed routing ran until about 00:20 (past its 19th
guide iteration); the fourth round started at -64.2 ps of setup, and it, the
final stage, the top's sign-off runs and flat timing had not finished when
this record was written. Whether the
derated setup constraints close flat timing's miss of run r17 is therefore
not known from this run.

What it shows
-------------

- The lane's new views pass the lane's own sign-off, ``corners`` included.
- With them the top's flow reads ``join0_ready`` short of hold into lane 0
  from global route on (-12.5 ps there, -22.5 ps at the ECO's start), a
  path that run r17 met: the tighter setup constraint on that pin leads the
  repairs to a faster path, while its hold constraint is unchanged.
- The ECO's setup repair reads ``_14834_/ENA``, the AXI read clock gate's
  enable, 94 ps worse than the extracted start without making an edit (run
  r19: -20.5 to -113.9 ps; run r16 stopped there with signal 11). Its
  estimate of the nets round that pin is not read yet.
- The top's hold cells stand at 8.39% of its cell area before the ECO adds
  its rounds' buffers (run r17 ended at 12.06%).
