r23, r24 and r26: stopped runs, and the flow's reference register
=================================================================

Two runs of 2026-12-23 at commit 999e899, the third attempt at flat timing
(``joinK_ready`` counted 45 ps later in the flow, ``constraints/sju_common.sdc``).
Both were stopped once run r24 showed that the top's flow counted its port
budgets from a register far from the clock's mean, which 89465fd mends. Neither
reached sign-off.

- **r23**: a clean clone with an empty build folder, ``make -j2 signoff``,
  started 05:41 UTC and stopped at 06:19 in the lane's route stage.
- **r24**: a trial of the top from placement on run r21's lane (its
  databases and views copied), started 05:41 UTC and stopped at 06:19 in the
  first ECO round.

Run r23: the lane does not repeat exactly
------------------------------------------

Against run r21 (95f5c2f, whose lane sources are the same):

- equal byte for byte: ``1_synth.v``, ``5_place.odb``, ``6_chains.odb``;
- ``7_cts.odb`` differs (same size), while the tree stage's reports
  (``cts_timing.txt``, ``cts_skew.txt``, ``cts_paths.txt``,
  ``cts_hold_paths.txt``, ``cts_macro_clocks.txt``) are equal;
- after global routing, ``global_route_timing.txt`` and
  ``global_route_paths.txt`` are equal, but ``global_route_hold_paths.txt``
  names ``hold5412`` where run r21 has ``hold5411`` and lists one path
  fewer. So the lane's hold repair at global route did not repeat exactly.

The lanes of runs r17, r19 and r21 had equal final netlists. Run r23 ran
beside run r24, whose top stages used eight and ten threads, so the host was
loaded more than in those runs; the cause was not found.

Run r24: the top at global route and the first ECO round
--------------------------------------------------------

The flow's own timing at SS, with ``joinK_ready`` counted 45 ps later:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - placement
     - +68.2
     - 0
     - +9.7
   * - tree
     - -18.8
     - -18.8
     - +6.7
   * - global route
     - -40.9
     - -152.2
     - +10.0
   * - ECO round 1 start (extracted)
     - -33.3 (``_14834_/ENA``)
     - -33.3
     - -10.1 (TNS -98.2)

The repair made no move on the two setup endpoints of the first round, and
read ``_14834_/ENA`` at -51.5 ps after its slew repair.

Finding: the reference register is picked before any parasitics
----------------------------------------------------------------

The constraints count every port's budget from the register nearest the
clock's mean arrival (``at_mean_arrival``), which they pick while they are
read. Sign-off reads its parasitics first. The flow's stages read the
constraints first (``read_flow_sdc``), so the register was picked on the
tree's cells without wires. On run r24's routed top, read once with the
constraints first and once with placement parasitics first (one session
each, both corners loaded):

.. list-table::
   :header-rows: 1

   * - Path, check
     - Constraints first (``side_rf_data[256]`` picked)
     - Parasitics first (``u_counters.elements_in[16]`` picked)
   * - ``m_axi_rdata[227]`` to ``beat_data[227]``, setup at SS
     - +5.9 ps
     - +70.3 ps
   * - same, hold at FF
     - +57.8 ps
     - +15.7 ps
   * - ``m_axi_arready`` to ``_14834_/ENA``, setup at SS
     - -86.1 ps
     - -21.8 ps
   * - ``join2_ready`` to lane 2, setup at SS (45 ps counted in)
     - -68.1 ps
     - -3.7 ps
   * - ``join*_ready`` to ``u_counters.beat_in[2]``, hold at FF
     - +17.3 ps
     - -24.9 ps
   * - an AXI input to ``u_axi_read.queue_count[2]``, hold at FF
     - +59.8 ps
     - +17.7 ps

So the flow counted every input 64 ps later at SS and 42 ps later at FF than
from a register at the mean: setup misses that were not there, and input
hold 42 ps better than it was, which the ECO would not have repaired and
sign-off would have read. The clock's mean itself was 767.3 ps at SS and
452.0 ps at FF, within 4 ps of run r21's.

On run r21's final database with its sign-off parasitics the two orders
picked neighbours (``u_refill_east.spine_data[100]`` and ``[250]``) and
read the same paths within 2.1 ps of each other, so the release's top was
not hurt; how far the picked register lies from the mean depends on the run.
This is the gap between the flow's and sign-off's input budgets met in run
r22 (28 ps on ``m_axi_rdata[227]``), and a cause of the top's runs not
repeating in their input paths.

89465fd: the top estimates its wires before it reads its constraints, and its
ECO reads them after the extracted parasitics, so that the flow counts the
ports from the register that sign-off counts them from. The lane's stages read
as before, and its sign-off passes with them; that it picks its register the
same way is listed in ``runs/open_items.rst``.

Run r26: a trial at 89465fd, stopped
------------------------------------

Run r26 was to rebuild run r24's top from its tree stage at 89465fd, beside
the clean build r25 at the same commit. ``flow/load_corners.tcl`` and
``flow/eco.tcl`` are scripts of the lane's stages too, so make rebuilt the
lane from its tree stage first, as run r25 does. It was stopped at 07:09 UTC
in the lane's ECO stage, to leave the cores to run r25, and its top was not
rebuilt.
