r22: trial of a finer hold-cell step at the top (HB1xp67 and HB2xp67)
=====================================================================

A trial of the second attempt at the hold-buffer target, run beside the
release build r21 on 2026-12-23 from 00:50 to 02:48 UTC (the top's stages
at the lowest priority, so their times are longer than alone). It is no
release, and its build is not one clean run: the lane is run r19's (which is
run r17's, netlist for netlist), its views were written again with run r17's
``flow/abstract.tcl``, and the top was built from its floorplan.

What the trial changed against 95f5c2f
--------------------------------------

- ``flow/load_corners.tcl`` as at 6401a12 (the ``HOLD_CELLS`` wrapper: each
  hold repair may use the named cells, then runs again with BUFx2), with the
  list split at colons, since a comma ends an argument of make's ``call``.
- ``HOLD_CELLS=HB1xp67_ASAP7_75t_R:HB2xp67_ASAP7_75t_R`` at the head of
  ``TOP_BACKEND_ENV``, so the top's stages from the chains on use it.

Run r19 freed HB1xp67 to HB4xp67, and the repair took HB4xp67 throughout
(40.7 ps at FF on 0.1021 um2), which overshot on the AXI read data inputs.
Here the largest cell is HB2xp67 (23.7 ps at FF on 0.0729 um2, the area of a
BUFx2 for 1.9 times its delay). The repair chose HB2xp67 everywhere.

Top, the flow's own timing at SS
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells
   * - tree
     - -20.6 (TNS -24.4)
     - +8.1
     - 503 inserted, all 1,209 hold endpoints repaired
   * - global route
     - -11.7 (TNS -53.6)
     - +6.1
     - 2,536 HB2xp67 and 7 BUFx2, 6.64% of cell area
   * - ECO round 1 start
     - -2.4
     - +0.9
     -
   * - ECO round 2 start (13 ps hold uncertainty)
     - +6.1
     - -15.8
     - 55 added
   * - ECO round 3 start (28 ps at the input registers)
     - +6.5
     - -17.4
     - 45 added
   * - ECO round 4 start
     - -10.5
     - -10.8
     - 1 added
   * - after the ECO
     - -9.4
     - -10.4 (within the rounds' margins)
     - 3,091 HB2xp67 and 39 BUFx2, 228.18 of 2,879.05 um2 = 7.93%

The hold-cell share is the trial's own count (cells named ``hold*`` over the
cell area without taps, fillers and decaps); the targets script, whose count
gives run r17's 12.06%, did not run on this trial.

Sign-off
--------

``signoff run signoff/sju.toml`` on the final database (five cores), then
``--only`` on the checks that had stopped because the lane's TT view had not
been written (``make final-top`` writes SS and FF only):

- pass: rebuilt, design, placement, grid, bench, routing, coverage, lvs,
  mutants (first run); size, structure, equiv, crossings, parasitics,
  electrical, corners, power, rtl, macros, gatesim, ir, clocks, constrained,
  exceptions, sdc (the ``--only`` run);
- **fail: slack**, setup -37.5 ps at SS in func and bist,
  ``m_axi_rdata[227]`` to ``u_axi_read.beat_data[227]``, 93 of 8,977
  endpoints, -960.3 ps in all. Hold +6.0 ps (worst over modes and corners).
- not run: drc (stopped to give the release build its cores), shift mode's
  whole run, flat timing, the targets and the netlist simulations.

The worst path carries five HB2xp67 cells and the port's BUFx2 between the
pin and the register: 60 to 70 ps each at SS, 330 ps in all. Their names'
numbers (``hold6818`` to ``hold10127``) show them added by several of the
hold repairs (tree, global route, ECO rounds), each against its own margin.
The register ``u_axi_read.beat_data[227]`` is not among the 26 late port
registers that the ECO's first round named, so the lift did not move it.
The flow read -9.4 ps at the end where sign-off reads -37.5 ps: the flow's
budgets count from the mean arrival of the port registers in a session with
both corners loaded, and sign-off's from a reference register at that mean,
one corner at a time. Why the two differ by 28 ps here, against about 10 ps
in run r17, was not found.

Outcome
-------

The finer step brings the hold cells to the target's edge (7.93% by the
trial's count) but the AXI read data inputs miss setup by 37.5 ps at
sign-off. No level sets ``HOLD_CELLS``; release 1.0 is built without it.
What limits this attempt is hold repair stacking up on the AXI read data
inputs, whose hold need (input minimum delay 0 from the reference register,
with the 5% derate on about 700 ps of clock latency) is repaired in several
steps against growing margins, each step in cells that cost 2.5 to 3 times their
FF delay at SS; whether the hold slack left on these paths at FF is larger
than the margins was not measured. Beside it stands the gap between the flow's and sign-off's
input budgets, which hides the setup cost from the ECO.
