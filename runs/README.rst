Runs
====

One row per run that decided something. Times are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Placement figures
use placement parasitics and ideal clocks. Area is standard-cell area
without macros. A dash means the stage was not reached. Each run has a
record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r1
     - eea59ae
     - sju_lane
     - placement
     - +69.8
     - 0
     - +25.6
     - -
     - -
     - 5,448.7
   * - r1
     - eea59ae
     - sju
     - placement
     - +42.9
     - 0
     - +9.8
     - -
     - -
     - 2,881.8
   * - b1
     - ce79ed7
     - both
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r2
     - dee0bab
     - sju_lane
     - placement
     - +135.4
     - 0
     - +9.6
     - -
     - -
     - 4,521.6
   * - r2
     - dee0bab
     - sju
     - placement
     - +98.4
     - 0
     - +9.8
     - -
     - -
     - 2,437.9
   * - c1
     - adebc15
     - sju_lane
     - placement, in CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - r3
     - d41cd0e
     - sju_lane
     - global route; detailed routing stopped (DRT-0255)
     - +20.8
     - 0
     - +5.0
     - 0
     - -
     - 4,865.9
   * - r4
     - cc1c55c
     - sju_lane
     - routed, GDS, whole sign-off runs (extracted, sign-off's figures)
     - +40.1
     - 0
     - -5.8 (FF)
     - 0
     - 0
     - 4,842.3
   * - r4
     - cc1c55c
     - sju
     - global route (lane views from the lane's global route)
     - -344.5 (tree, before the scan-pin cut)
     - -9,184.9
     - +2.1
     - 0
     - -
     - 2,731.2
   * - r5
     - b566451
     - sju_lane
     - routed, GDS, whole sign-off runs (extracted, sign-off's figures)
     - +27.1
     - 0
     - -0.8 (FF)
     - 0
     - 0
     - 4,951.0
   * - r6
     - 561f2ff
     - sju
     - global route, trial on run r5's lane views
     - +0.8
     - 0
     - -58.4
     - 0
     - -
     - -
   * - r7
     - 02835b3
     - sju_lane
     - routed, ECO, GDS, whole sign-off run (SIGNOFF PASS)
     - +7.5
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 4,988.3
   * - r7
     - e1cd9b1
     - sju
     - routed without ECO, GDS, whole sign-off run in the func case
     - -21.1
     - -48.3
     - -7.8 (TT)
     - 0
     - 3 router markers
     - 2,757.7
   * - r8
     - ec35618
     - sju
     - ECO, GDS, whole sign-off runs in both IR cases before and after the ECO
     - -45.0 func, -106.7 shift (sign-off, after ECO)
     - -63.9 func
     - +4.3 func (FF), -144.3 shift
     - 0
     - 0 (1 router marker before the ECO)
     - 2,775.1
   * - r9
     - 9699425
     - sju
     - detailed route; first ECO try stopped on 2 markers; machine replaced before the second
     - +7.7 (extracted, flow)
     - 0
     - -10.7 (flow)
     - 0
     - 2 router markers
     - -
   * - r10
     - 7065128
     - sju_lane
     - from an empty build folder: routed, ECO, GDS, whole sign-off runs in both IR cases (SIGNOFF PASS)
     - +14.8
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 4,988.0
   * - r10
     - 7065128
     - sju
     - from an empty build folder: routed, first ECO round, GDS, whole sign-off runs in both IR cases (SIGNOFF OPEN)
     - +16.8 func, +10.0 shift
     - 0
     - -1.4 func (SS), -0.8 (FF)
     - 0
     - 0
     - 2,757.7
   * - r11
     - e801f20
     - sju
     - from the tree stage: routed, two ECO rounds, GDS, whole sign-off runs in both IR cases (SIGNOFF OPEN)
     - +6.4 func, -1.8 shift
     - -1.8 shift
     - +5.6 (FF)
     - 0
     - 0
     - 2,769.6
   * - r12
     - 26e36bc
     - sju
     - from placement on run r10's lane with new views: routed, two ECO rounds, GDS, whole sign-off runs in both IR cases (SIGNOFF OPEN)
     - +15.0 func, +75.4 shift
     - 0
     - -8.0 (SS), -7.0 (FF)
     - 0
     - 0
     - 2,959.7
   * - r12, third ECO round
     - 4f85500
     - sju
     - third ECO round by hand on r12's database, GDS, whole sign-off runs in both IR cases (SIGNOFF OPEN), flat timing passes
     - +17.3 func, +77.8 shift
     - 0
     - -3.1 (FF, 2 endpoints)
     - 0
     - 0
     - 2,994.9
   * - r13
     - 34f7fe5 to 2eba3e5
     - sju
     - trial by hand on run r12's placement: tree stage to four ECO rounds; sign-off's slack, clocks and electrical checks only
     - -18.2 func, +55.2 shift
     - -118.8 func
     - +3.0 (FF)
     - 0
     - -
     - -
   * - r14
     - 9fd5175 to 1938b96
     - both
     - from an empty build folder to GDS (the top's ECO stage a second time, at 1938b96); whole sign-off runs in both IR cases: lane SIGNOFF PASS, top open on electrical only
     - +2.9 func, +40.8 shift (top); +14.8 (lane)
     - 0
     - +4.2 (top, FF); +4.8 (lane, FF)
     - 0
     - 0
     - 3,018.5 (top)
   * - r15
     - 09f449d
     - both
     - from an empty build folder to sign-off (record ``runs/r15_r16_interrupted.rst``; reports lost with the machine): lane SIGNOFF PASS, top SIGNOFF FAIL on slack, open on electrical
     - not recorded
     - not recorded
     - not recorded
     - -
     - -
     - -
   * - r16
     - 674765d
     - both
     - from an empty build folder; stopped in the top's second ECO round (signal 11 in setup repair)
     - -3.7 (top, second ECO round's start, flow's margins)
     - -
     - -17.9 (same)
     - 0 (top, channels)
     - -
     - -
   * - r17
     - fd04656
     - both
     - from an empty build folder, one ``make -j2 signoff``: SIGNOFF PASS at both levels in both IR cases, and with ``--release``; flat timing misses by 0.3 ps
     - +3.7 func, +60.6 shift (top); +14.8 (lane)
     - 0
     - +5.6 (top, FF); +4.8 (lane, FF)
     - 0
     - 0
     - 2,992.3 (top)
   * - r18
     - ea5f2a6, with 3fdca59's scripts copied in
     - both, top to global route
     - trial of derated lane views and the kit's hold buffers (``runs/r18_trial_views_hold_cells.rst``); tree-stage hold cells 136.45 um2 against 220.89 um2 with BUFx2
     - -1.3 (top, global route, flow's timing)
     - -
     - -7.6 (top, global route, ``join0_ready`` into lane 0)
     - -
     - -
     - -
   * - r19
     - b69809c
     - both
     - from an empty build folder with the kit's hold buffers at the top (``runs/r19_hold_cells.rst``); stopped in the top's second ECO round; no sign-off run
     - -97.0 (top, second ECO round's start, flow's margins)
     - -10,856.3 (same)
     - -47.1 (same)
     - -
     - -
     - 2,777.2 (top, detailed route)
   * - r20
     - b69809c with 6401a12's Makefile (run r19's folder)
     - top, from its tree stage
     - trial of the derated lane views alone (``runs/r20_top_views.rst``); lane sign-off PASS both cases; the top's third ECO round still routing at the record
     - -8.6 (top, third ECO round's start, flow's margins)
     - -
     - -14.2 (same)
     - -
     - -
     - 2,837.7 (top, detailed route)
   * - r21
     - 95f5c2f
     - both
     - release 1.0 from an empty build folder, one ``make -j2 signoff`` (``runs/r21_release_1_0.rst``): SIGNOFF PASS at both levels in both IR cases, and with ``--release``; flat timing misses by 2.1 ps, the top's hold buffers 12.04%
     - +1.2 func, +38.3 shift (top); +14.8 (lane)
     - 0
     - +5.6 (top, FF); +4.8 (lane, FF)
     - 0
     - 0
     - 2,990.4 (top)
   * - r22
     - 95f5c2f with 6401a12's ``HOLD_CELLS`` wrapper and ``HB1xp67:HB2xp67`` at the top
     - top, from its floorplan on run r19's lane
     - trial of a finer hold-cell step (``runs/r22_trial_hb2_hold_cells.rst``); hold cells 7.93% by the trial's count; sign-off slack fails setup at SS
     - -37.5 (top, sign-off, func and bist at SS)
     - -960.3 (same)
     - +6.0 (top, sign-off)
     - -
     - not run
     - 2,879.1 (top)
   * - r23
     - 999e899
     - both
     - clean ``make -j2 signoff``, stopped in the lane's route stage for run r24's finding (``runs/r23_r24_reference_register.rst``); the lane's tree database and global-route hold paths differ from run r21's
     - -
     - -
     - -
     - -
     - -
     - -
   * - r24
     - 999e899
     - top, from placement on run r21's lane
     - trial of ``joinK_ready`` counted 45 ps later in the flow, stopped in the first ECO round (``runs/r23_r24_reference_register.rst``); the flow picked its ports' reference register before any parasitics and counted every input 64 ps late at SS and 42 ps late at FF
     - -33.3 (top, ECO round 1 start, flow)
     - -33.3
     - -10.1 (same)
     - -
     - -
     - -
   * - r26
     - 89465fd
     - both, from the lane's tree stage on run r24's folder
     - trial stopped in the lane's ECO stage, to leave the cores to run r25 (``runs/r23_r24_reference_register.rst``)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r25
     - 89465fd
     - both
     - clean ``make -j2 signoff`` with the ``joinK_ready`` flow margin and the reference register picked on parasitics (``runs/r25_clean_build.rst``): lane SIGNOFF PASS both cases, top SIGNOFF FAIL (slack, clocks); flat setup into the lanes met, flat hold at FF -6.1 ps; both changes withdrawn
     - -65.5 (top, SS); +7.5 (lane)
     - -175.5 (top)
     - -3.0 (top, FF); +3.7 (lane, FF)
     - 0
     - 0
     - 2,980.6 (top)
   * - r27
     - 9c8f7af's flow without the refill lead and the gate change
     - top, tree and global route on run r21's lane
     - trial of the refill balance on placement estimates (``runs/r27_r29_hold_budget.rst``); the global route read the balanced bus 33.5 ps apart and padded it again
     - -9.3 (top, global route)
     - -9.3
     - +2.9 (same)
     - -
     - -
     - 2,906.3 (top, global route; hold buffers 10.28%)
   * - r28
     - 9c8f7af
     - top, tree to final on run r21's lane
     - trial at the commit of run r29 (``runs/r27_r29_hold_budget.rst``): hold buffers 7.58% at global route and 7.64% after the ECO; sign-off timing setup -22.8 ps at SS on ``m_axi_rdata[139]``, which the ECO's hold-only pin uncertainty had hidden; flat timing across the lanes -3.5 ps at SS
     - -22.8 (top, sign-off, SS)
     - -30.5 (same)
     - +3.1 (top, flat, FF)
     - -
     - not run
     - 2,862.9 (top)
   * - r30
     - 9396de3 with the lane counting ``join_ready`` 45 ps later
     - lane, to global route
     - trial of a lane-level margin on ``join_ready`` (``runs/r27_r29_hold_budget.rst``); the global route equals run r21's (3,058 hold buffers, the same two on the trunk); not kept
     - +8.7 (lane, global route)
     - 0
     - +10.0 (same)
     - -
     - -
     - 4,985.1 (lane, global route)
   * - r29
     - 9c8f7af, top ECO onward at 53874de
     - both
     - from an empty build folder (``runs/r27_r29_hold_budget.rst``), the top's ECO stage and everything after it built again at 53874de after two ECO faults; SIGNOFF PASS at both levels in both IR cases; flat timing and every target pass, the top's hold buffers 7.61%
     - +13.7 func, +37.9 shift (top); +14.8 (lane)
     - 0
     - +2.3 (top, FF); +4.8 (lane, FF)
     - 0
     - 0
     - 2,862.0 (top)
   * - r31
     - cf3af6c
     - both
     - one ``make signoff`` from an empty build folder (``runs/r31_r34_repeat.rst``); SIGNOFF PASS at both levels in both IR cases, every target passes (the top's hold buffers 7.56%); flat timing fails at SS, -2.4 ps on ``join0_ready`` into lane 0's clock gate
     - +8.2 func, +32.7 shift (top); +14.8 (lane)
     - 0
     - +3.6 (top, FF); +4.8 (lane, FF)
     - 0
     - 0
     - 2,860.5 (top)
   * - r32
     - cf3af6c
     - both, to the top's ECO
     - second build beside run r31: every database equal to run r31's up to the top's ``8_route.odb``; the top's ECO split in its first round (port registers lifted in address order), stopped
     - -21.9 (top, second ECO round's start; r31: -27.5)
     - -
     - -8.2 (same; r31: -7.8)
     - -
     - -
     - -
   * - r33
     - 7e27b27 from run r32's routed top
     - top, ECO and final
     - the top's ECO with the port registers lifted in name order (``runs/r31_r34_repeat.rst``); equal to run r34's ECO and final databases
     - -25.2 (top, second ECO round's start)
     - -
     - -9.0 (same)
     - -
     - -
     - -
   * - r34
     - 7e27b27 from a copy of run r32's routed top
     - both
     - the top's ECO as in run r33 (equal databases), then ``make signoff``; SIGNOFF PASS at both levels in both IR cases, every target passes (the top's hold buffers 7.64%); flat timing fails at SS, -1.7 ps on ``join0_ready`` into lane 0's clock gate
     - +5.3 func, +33.5 shift (top); +14.8 (lane)
     - 0
     - +3.1 (top, FF); +4.8 (lane, FF)
     - 0
     - 0
     - 2,862.9 (top)
