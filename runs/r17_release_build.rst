r17: both levels from an empty build folder, SIGNOFF PASS and the release bars
==============================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit
fd04656, build folder empty, one run at one commit with no stop or restart.
Afterwards, in the same clone and on the same databases, ``signoff run
--release`` for each configuration (``--out build/release/<configuration>``,
seven cores each, two side by side) and ``make handoff``.

How it ran
----------

- 2026-12-22 10:29:50 UTC to 13:39:22: ``make signoff``, 3 h 9 min 32 s,
  exit 2 (two of our own checks failed, below). Every stage, sign-off run
  and own check ran once.
- 13:39:34 to 14:07:12: the four release runs, each exit 0.
- 14:07:12 to 14:18:30: ``make handoff``, 27 of 27 view checks pass, 41
  files in its MANIFEST.

Stages
------

Lane: placement 4 min, detailed route 1,611 s, ECO 1,429 s. Its final cell
area (4,987.98 um2) and sign-off figures equal runs r10 and r14.

Top: tree 215 s, global route 390 s, detailed route 663 s, ECO 3,442 s in
four rounds. The flow's own extracted timing at SS at the start of each
round (its margins counted):

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Pins over the slew limit
     - Edits
   * - first
     - +12.9
     - -0.2
     - 11
     - repair_design: 111 buffers in 56 nets, 9 resized
   * - second (13 ps hold uncertainty)
     - +7.5
     - -7.5
     - 0
     - 38 hold buffers
   * - third (28 ps at the input registers)
     - +10.4
     - -11.8
     - 0
     - 265 hold buffers, then the cap of 1% of the cells (RSZ-0060)
   * - fourth
     - +14.2
     - -6.5
     - 0
     - hold repair within its margin, RSZ-0064 on what it could not repair

No setup repair ran in any round, so fd04656's change (setup repair removes
no buffer) was not exercised.

Sign-off (``make signoff``, ``--record``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Seconds (seven cores)
   * - sju_lane
     - SIGNOFF PASS, 27 passed
     - 634
   * - sju_lane-shift
     - SIGNOFF PASS, 27 passed
     - 633
   * - sju
     - SIGNOFF PASS, 29 passed
     - 1,090
   * - sju-shift
     - SIGNOFF PASS, 29 passed
     - 1,064

The release runs: SIGNOFF PASS sju_lane and sju_lane-shift, 28 passed; sju
and sju-shift, 30 passed; not applicable in each: lock, frozen, antenna,
faults (and rebuilt, levels at the lane), as the tool gives them.

Figures from ``build/signoff/<configuration>/report.json`` (ps unless named;
TNS is 0 wherever WNS is positive, so every TNS of sign-off is 0):

.. list-table::
   :header-rows: 1

   * - Figure
     - sju_lane
     - sju
   * - setup WNS SS / TT / FF, func and bist
     - +14.8 / +136.7 / +181.4
     - +3.7 / +121.2 / +179.4
   * - setup WNS SS / TT / FF, shift
     - +233.1 / +322.3 / +367.6
     - +60.6 / +153.5 / +198.4
   * - hold WNS SS / TT / FF, func and bist
     - +23.8 / +15.6 / +4.8
     - +29.3 / +13.7 / +5.6
   * - hold WNS SS / TT / FF, shift
     - +23.8 / +15.6 / +4.8
     - +29.6 / +16.7 / +5.6
   * - worst setup path at SS
     - as run r14
     - ``m_axi_rdata[147]`` to ``u_axi_read.beat_data[147]``
   * - port skew (limit 50)
     - 42.9
     - 42.3
   * - clock-pin slew at TT (limit 60)
     - 43.6
     - 43.2
   * - worst signal slew at SS (limit 320)
     - 0 pins over
     - 0 pins over; worst ``scan_out_buffer_12/Y`` 305.2
   * - IR drop, union case
     - 0.38% (VDD) at 22.6 mW
     - 1.67% (VSS) at 120.5 mW
   * - IR drop, shift case
     - 0.23% (VSS) at 12.4 mW
     - 0.67% (VDD) at 55.4 mW
   * - DRC
     - 0 violations (18,713 stock markers)
     - 0 violations (154,466 stock markers; the deck ran on 155 of 774 windows)
   * - LVS (metal and vias traced to the cells' pins; the kit has no device deck)
     - clean
     - clean, 0 shorts, 0 of 26,407 nets open
   * - placed cells, cell area
     - 32,694, 4,987.98 um2
     - 22,893, 2,992.27 um2
   * - SLVT share
     - 15.5% (5,056 cells)
     - 9.9% (2,264 cells)
   * - hold buffers (share of cell area)
     - 4.48% (3,067 cells)
     - 12.06% (361.00 um2, 4,952 cells), over the 8% target
   * - throughput (elements per 1,000 cycles)
     - 3,977
     - 3,977

Our own checks
--------------

- chain-doc, netsim-scan (237,720 captured bits in 8 patterns), netsim-bist
  (13 macros), netsim-reset: pass.
- flat-timing: fail. Setup -0.3 ps at SS in func and bist (TNS -0.3 ps, one
  endpoint), ``join2_ready`` into lane 2's clock gate ``u_lane2/_42987_/ENA``,
  the path that run r14 missed by 8.9 ps; sign-off at the top reads the same
  mode +3.7 ps on the views. Hold at SS +29.1, TT +13.7, FF +4.2 ps; setup
  at TT +121.2, FF +179.4 ps. Shift passes at every corner (setup +24.6,
  +153.5, +198.4; hold +30.3, +16.1, +6.3 ps).
- targets: fail on the top's hold buffers only (12.06% against under 8%);
  the other 14 pass, among them the IR sums 2.05% (union) and 0.90% (shift).
- Every negative-run step passed, that is, each check failed on its bad
  input; the netsim-scan-bad log was not read run by run for this record.

What is still open
------------------

- Flat timing at SS into lane 2, -0.3 ps: the lane's view reads that input
  optimistically (run r14: 47.8 ps of view slack against 0.6 flat).
- Hold buffers at the top, 12.06%.
- The lane's build is not always the same from an empty folder (571470e
  differed from run r10 from its tree stage on; runs r14 and r17 equal it).

.. image:: img/sju_routed_r17.png
   :alt: Routed top of run r17
