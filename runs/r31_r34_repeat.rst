r31 to r34: a clean build of cf3af6c, a second build, and the top ECO's order
=============================================================================

Run r29 reached every bar but was not one ``make signoff`` from an empty
folder, and no second build had shown that the flow repeats. Run r31 is that
clean build at cf3af6c (the flow of run r29). Run r32 built the same commit
a second time beside it, at the lowest priority, to compare the databases
stage by stage.

How they ran
------------

- r31: a clean clone at cf3af6c with an empty build folder, ``make -j2
  signoff SIGNOFF_FLAGS=--record``, 2026-12-24 03:20:18 to 06:28:05 UTC
  (3 h 7 min 47 s), exit 2 (flat timing failed, below). Every stage, sign-off
  run and own check ran once. The ``--release`` runs and ``make handoff``
  were not made, because flat timing had failed.
- r32: a second clean clone at cf3af6c with its own empty folder, ``nice
  -n 19 make -j2 final-lane final-top`` from 03:21:16, stopped at 05:29
  during the top's ECO once its second round had started apart from run
  r31's.
- r33 and r34: run r32's folder, and a copy of it, moved to 7e27b27 (the
  fix below), ``make final-top`` side by side from 05:30:01: the top's ECO
  and final stages only, since nothing else reads the changed script (3,888 s
  for the ECO). In run r34's folder ``make -j2 signoff
  SIGNOFF_FLAGS=--record`` followed from 06:36:59, then the ``--release``
  runs and ``make handoff``. Its stages before the top's ECO were thus built
  at cf3af6c, whose inputs to them are 7e27b27's.

The stage times of run r31, in seconds (run r32 beside it at the lowest
priority):

.. list-table::
   :header-rows: 1

   * - Level
     - Placement
     - Tree
     - Global route
     - Detailed route
     - ECO
   * - sju_lane
     - 281
     - 139
     - 160
     - 1,934
     - 1,700
   * - sju
     - 90
     - 299
     - 399
     - 791
     - 1,756

Repeat
------

Every database of run r32 equals run r31's byte for byte up to the top's
routed database: at the lane ``1_synth.v`` and every ``.odb`` from the
netlist to ``9_final.odb``, and at the top every ``.odb`` from the netlist to
``8_route.odb``. The top's ECO then split in its first round. Both rounds
started from the same database at +1.7 ps of setup and -0.6 ps of hold at SS
(17 slew misses), but the second round started at -27.5/-7.8 ps in run r31
and at -21.9/-8.2 ps in run r32.

The logs first differ where the first round lifts the port registers whose
routed clock came late (``lift_late_routed_port_registers`` in
``flow/eco_top.tcl``). The same registers were lifted onto the same leaves,
in another order:

::

    r31: clk: 1 port registers of clknet_2_0__leaf__03623_ stay, no level above
         clk: 1 port registers of clknet_leaf_56_gated_clk_top_regs lifted
    r32: clk: 3 port registers of clknet_leaf_36_gated_clk_top_regs lifted
         ...
         clk: 1 port registers of clknet_2_0__leaf__03623_ stay, no level above

The procedure took its registers from ``lsort -unique`` on the timer's pin
handles, which print as their memory address (``_19e1ee7df1550000_p_Pin``),
so the order, the new buffers' names and everything placed and routed after
them changed from build to build. 7e27b27 takes the registers in name order.
This is the cause that runs r29 and r21 (see ``runs/r27_r29_hold_budget.rst``,
``runs/r21_release_1_0.rst``) recorded as the top's ECO not repeating.

At 7e27b27, runs r33 and r34 built the top's ECO from run r32's routed
database in two folders. Their rounds started at +1.7/-0.6, -25.2/-9.0 and
+3.7/+2.3 ps, the third with nothing to mend, and their ``8_eco.odb``,
``9_final.odb``, ``9_final.v`` and ``9_final.def`` are equal. ``9_final.spef``
differs only in its ``*DATE`` line, and ``9_final.gds`` only in the dates of
its library and structure records (equal once those are zeroed).

Run r31's results
-----------------

SIGNOFF PASS at all four configurations: sju_lane and sju_lane-shift with 27
checks passed (778 s and 785 s), sju and sju-shift with 29 (1,448 s and
1,428 s). Timing in ps, TNS 0 wherever the WNS is positive:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - sju_lane, func and bist
     - +14.8 / +136.7 / +181.4
     - +23.8 / +15.6 / +4.8
   * - sju_lane, shift
     - +233.1 / +322.3 / +367.6
     - +23.8 / +15.6 / +4.8
   * - sju, func and bist
     - +8.2 / +132.8 / +189.2
     - +8.3 / +10.9 / +3.6
   * - sju, shift
     - +32.7 / +137.6 / +189.2
     - +8.3 / +10.9 / +3.6

Port skew at SS 38.2 ps (``clk``), 24.3 ps (``lite_clk``) and 43.6 ps
(``shift_top``); clock slew 47.9 ps at TT. IR drop 1.667% (union) and 0.671%
(shift) at the top, 0.381% and 0.226% in the lane.

The targets script passes 15 of 15: the top's hold buffers 7.56% (216.37 of
2,860.54 um2, 2,968 cells), the lane's 4.48%, SLVT 10.8% at the top (2,267 of
20,955) and 15.5% in the lane, IR sums 2.048% and 0.896%. The scan, BIST and
reset simulations and the chain description pass, and every negative run
fails as it should.

Flat timing fails at SS on one path, in every mode:

::

    func SS FAIL ... setup_wns=-2.4 setup_tns=-2.4 hold_wns=8.3 ...
         faults: setup slack -2.4 ps at join0_ready -> u_lane0/_42987_/ENA
    shift SS FAIL ... setup_wns=-2.9 setup_tns=-2.9 hold_wns=30.3 ...

The next path across a lane boundary has +8.0 ps. This is the path that run
r29 passed by 0.9 ps. Its lane part is the same in every build (the lane
repeats byte for byte), and its margin moved by 3.3 ps with the top's ECO
order alone, so run r29's pass was not a property of the flow. The cause is
unchanged: the lane's two hold buffers on the trunk that the clock gate
shares with the registers that need them (``runs/r27_r29_hold_budget.rst``).

Run r34's results
-----------------

SIGNOFF PASS at all four configurations: sju_lane and sju_lane-shift with 27
checks passed (1,019 s and 999 s), sju and sju-shift with 29 (1,130 s and
1,137 s). The lane's figures are run r31's. The top's, in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - sju, func and bist
     - +5.3 / +133.7 / +191.4
     - +6.5 / +8.4 / +3.1
   * - sju, shift
     - +33.5 / +147.4 / +198.4
     - +6.5 / +8.4 / +3.1

Port skew at SS 39.1 ps (``clk``), 24.2 ps (``lite_clk``) and 43.1 ps
(``shift_top``); clock slew 48.2 ps at TT; DRC 0 (153,210 stock markers),
LVS clean. IR drop at the top 1.689% (VSS, union) and 0.671% (VDD, shift).
The targets script passes 15 of 15: the top's hold buffers 7.64% (218.70 of
2,862.87 um2, 3,000 cells), SLVT 10.8% (2,267 of 20,987), IR sums 2.070% and
0.896%. The scan, BIST and reset simulations and the chain description pass.

Flat timing fails on the same path as in run r31:

::

    func SS FAIL ... setup_wns=-1.7 setup_tns=-1.7 hold_wns=6.5 ...
    shift SS FAIL ... setup_wns=-2.1 setup_tns=-2.1 hold_wns=30.3 ...
    func FF PASS ... setup_wns=191.4 setup_tns=0.0 hold_wns=3.1 ...

    worst paths across a lane boundary: check, slack (ps), startpoint -> endpoint
    setup     -1.7  join0_ready -> u_lane0/_42987_/ENA
    setup      9.2  lane_rst_n[0]$_DFF_P_/QN -> u_lane0/u_group.position[27]$_SDFFE_PP0P_/D

It stands in ``signoff/pending``.

The ``--release`` runs on run r34's databases pass at all four
configurations: sju_lane and sju_lane-shift with 28 checks passed (07:35:12 to
07:46:51, side by side), sju and sju-shift with 30 (to 08:03:27). ``make
ir-maps`` then drew the IR maps from run r34's sign-off runs (the top's four
changed, the lane's are equal), and ``make handoff`` built the views, 41
files in its MANIFEST, with 27 of 27 view checks passing.

``make handoff-bad`` afterwards: each of its four bad copies fails its
check. What was not run: one ``make signoff`` of 7e27b27 from an empty
folder.
