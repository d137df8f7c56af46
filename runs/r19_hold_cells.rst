r19: both levels from an empty build folder at b69809c, stopped in the top's ECO
==================================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit
b69809c with an empty build folder, from 2026-12-22 20:09:23 UTC. It was
stopped at 22:08, in the top's second ECO round, because its timing there
could not come back to sign-off: no sign-off run and none of our checks ran.
It is no release. The lane's final database and views of this run served run
r20 (``runs/r20_top_views.rst``).

What b69809c holds beside run r17's flow
----------------------------------------

- The lane's views carry setup constraints measured with the derates, as
  tables over the input slew (``flow/view_margins.tcl``); hold constraints as
  the model gives them.
- ``HOLD_CELLS=HB*xp67_ASAP7_75t_R`` at the top: each hold repair may use the
  kit's RVT hold buffers, then runs again with BUFx2 for what is left.

Stages
------

Lane: placement 85 s, tree 119 s, global route 155 s, detailed route 1,817 s,
ECO 1,534 s, views 103, 103 and 99 s. ``join_ready`` at SS: setup 95.8 ps
(rise) in the model, 114.8 ps at 10 ps and 174.2 ps at 320 ps in the view.
Run r18's lane, built from an empty folder at ea5f2a6 from the same lane
sources, had 96.3 ps there (and 32,699 cells on 4,988.34 um2 by the trial's
own count), so the two lanes are not the same. Run r19's lane is run r17's
by sign-off's figures: ``signoff run signoff/sju_lane.toml`` on it (during run
r20, five cores, 1,039 s) gives SIGNOFF PASS, 28 passed, with 32,694 placed
cells on 4,987.98 um2 and every slack of run r17 (setup +14.8 / +136.7 /
+181.4 ps, hold +23.8 / +15.6 / +4.8 ps, shift setup +233.1 ps at SS).

Top, the flow's own timing at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree (188 s)
     - -11.8
     - +8.3
     - hold repair: HB4xp67 first, then BUFx2
   * - global route (246 s)
     - -0.7
     - -13.9
     - ``m_axi_rdata[124]`` into ``u_axi_read.beat_data[124]``; the BUFx2 pass added 452 hold buffers
   * - detailed route (883 s)
     - 
     - 
     - 19,686 cells, 2,777.24 um2; 1,393 HB4xp67 (142.17 um2) and 462 BUFx2 (33.68 um2) hold cells, 6.33% of the cell area
   * - ECO, first round
     - -20.5
     - -15.9
     - 72 slew misses; repair_design 163 buffers in 80 nets; setup repair resized 51 cells (47 threshold swaps) and ended at -113.9 ps at ``_14834_/ENA`` by its own estimate; 70 BUFx2 hold buffers; 184 clk port registers read more than 25 ps after their mean (most of them ``u_axi_read.beat_data``, +25.6 to +33.1 ps) and were lifted
   * - ECO, second round
     - -97.0 (TNS -10,856.3, 181 endpoints)
     - -47.1
     - worst ``u_axi_read.beat_data[116]``; stopped here

What it shows
-------------

The kit's hold buffers brought the top's hold cells to 6.33% of its cell
area after detailed routing, under the 8% target, but the paths that they
pad are the AXI read data's input paths, whose 550 ps input budget leaves
little setup at SS. An HB4xp67 gives about 40 ps at FF, so a path short of a
few ps of hold gets 40 ps or more, and each cell costs well over twice that
at SS. The ECO's setup repair could not take the cells out, since it removes
no buffer (fd04656), and the lift of 184 late port registers, most of them
these input registers, moved their clocks earlier still. The paths were not
read one by one, so how much of the -97.0 ps each cause gave is not known,
nor why 184 registers came out late where run r17 had few.

What came of it: ``HOLD_CELLS`` is unset (run r20). The hold-buffer target
stays open with run r17's 12.06%. A next attempt would pad with a finer
delay step where setup is short (HB1xp67 or HB2xp67, or BUFx2 on paths
with less setup slack than an HB4xp67 costs at SS), and would not let the
port-register lift move input registers earlier.
