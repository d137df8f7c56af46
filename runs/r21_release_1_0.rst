r21: release 1.0, both levels from an empty build folder at 95f5c2f
===================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit
95f5c2f, build folder empty, one run at one commit with no stop or restart.
Afterwards, in the same clone and on the same databases, ``signoff run
--release`` for each configuration (``--out build/release/<configuration>``,
seven cores each, two side by side) and ``make handoff``.

95f5c2f's flow, constraints, RTL and sign-off configurations are those of
run r17 (fd04656); it differs from fd04656 only in documents, run records
and ``signoff/pending``. The trial run r22 ran beside it at the lowest
priority, so the stage times below are longer than alone.

How it ran
----------

- 2026-12-23 00:33:40 UTC to 04:26:16: ``make signoff``, 3 h 52 min 36 s,
  exit 2 (two of our own checks failed, below). Every stage, sign-off run
  and own check ran once.
- 04:26:16 to 05:00:04: the four release runs (the lane's two side by side
  until 04:39:45, then the top's two), each exit 0.
- 05:00:04 to 05:12:30: ``make handoff``, exit 0, 27 of 27 view checks
  pass, 41 files in its MANIFEST (below).

Stages
------

Lane: placement 336 s, tree 156 s, global route 170 s, detailed route
1,831 s, ECO 1,705 s. Its final netlist is run r19's byte for byte, and its
sign-off figures equal runs r10, r14, r17 and r19.

Top: placement 109 s, tree 227 s, global route 281 s, detailed route
1,074 s, ECO 4,270 s in four rounds, the third stopping at its hold-buffer
cap (265 buffers, RSZ-0060) as in run r17. The flow's own extracted timing at
SS at the start of each round (its margins counted):

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - first
     - +12.6
     - -17.3
   * - second (13 ps hold uncertainty)
     - +7.2
     - -14.3
   * - third (28 ps at the input registers)
     - +12.3
     - -12.9
   * - fourth
     - +10.8
     - -5.1
   * - after the fourth
     - +10.3
     - -1.8

The top is not run r17's: its first round started at -17.3 ps of hold where
run r17's started at -0.2 ps, and its final cell area is 2,990.39 um2
against 2,992.27. The lane's figures are the same and the top's sources
are run r17's, so the top's stages did not repeat exactly; where the two
runs first part was not found, since run r17's databases are gone.

Sign-off (``make signoff``, ``--record``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Seconds (seven cores)
   * - sju_lane
     - SIGNOFF PASS, 27 passed
     - 784
   * - sju_lane-shift
     - SIGNOFF PASS, 27 passed
     - 706
   * - sju
     - SIGNOFF PASS, 29 passed
     - 1,367
   * - sju-shift
     - SIGNOFF PASS, 29 passed
     - 1,347

Not applicable in each, as the tool gives them: lock (the clone has no
locked limits beside it to compare; ``signoff run --only lock`` in the
checkout at 95f5c2f passes at both levels), frozen, antenna, record, and at
the lane rebuilt and levels, at the top faults.

The release runs (``signoff run --release``): SIGNOFF PASS sju_lane and
sju_lane-shift, 28 passed; SIGNOFF PASS sju and sju-shift, 30 passed; not
applicable in each: lock, frozen, antenna, faults (and rebuilt, levels at the
lane), as the tool gives them.

Figures from ``build/signoff/<configuration>/report.json`` (ps unless named;
sign-off's TNS is 0 wherever WNS is positive, so every TNS of sign-off is 0):

.. list-table::
   :header-rows: 1

   * - Figure
     - sju_lane
     - sju
   * - setup WNS SS / TT / FF, func and bist
     - +14.8 / +136.7 / +181.4
     - +1.2 / +118.4 / +179.0
   * - setup WNS SS / TT / FF, shift
     - +233.1 / +322.3 / +367.6
     - +38.3 / +143.1 / +187.8
   * - hold WNS SS / TT / FF, func and bist
     - +23.8 / +15.6 / +4.8
     - +8.6 / +10.2 / +5.6
   * - hold WNS SS / TT / FF, shift
     - +23.8 / +15.6 / +4.8
     - +30.2 / +16.9 / +6.1
   * - worst setup path at SS
     - ``read_pointer[1]`` of leaf 8's head to a level-1 tree node
     - ``m_axi_rdata[25]`` to ``u_axi_read.beat_data[25]``
   * - worst hold path at FF
     - between tree levels 2 and 3
     - ``side_rf_data[181]`` into lane 1's ``rf_data[181]``
   * - port skew at SS (limit 50)
     - 42.9
     - 43.4 (``clk``); ``lite_clk`` 22.8 (limit 100)
   * - clock-pin slew at TT (limit 60)
     - 43.6
     - 42.2
   * - worst signal slew at SS (limit 320)
     - 0 pins over; worst 305.0
     - 0 pins over; worst ``u_lane0/rf_data[12]`` 298.2
   * - IR drop, union case
     - 0.38% (VDD) at 22.6 mW
     - 1.70% (VSS) at 120.5 mW
   * - IR drop, shift case
     - 0.23% (VSS) at 12.4 mW
     - 0.67% (VDD) at 55.4 mW
   * - DRC
     - 0 violations (18,713 stock markers)
     - 0 violations (154,946 stock markers)
   * - LVS (metal and vias traced to the cells' pins; the kit has no device deck)
     - clean, 0 shorts, 0 of 32,866 nets open
     - clean, 0 shorts, 0 of 26,391 nets open
   * - placed cells, cell area
     - 32,694, 4,987.98 um2
     - 22,877, 2,990.39 um2
   * - SLVT share
     - 15.5% (5,056 cells)
     - 9.9% (2,266 cells)
   * - hold buffers (share of cell area)
     - 4.48% (223.58 um2, 3,067 cells)
     - 12.04% (360.13 um2, 4,940 cells), over the 8% target
   * - throughput (elements per 1,000 cycles)
     - 3,977
     - 3,977

Our own checks
--------------

- chain-doc, netsim-scan (237,720 captured bits in 8 patterns), netsim-bist
  (13 macros), netsim-reset: pass.
- flat-timing: fail. Setup -2.1 ps at SS in func and bist (TNS -2.1 ps, one
  endpoint), ``join2_ready`` into lane 2's clock gate ``u_lane2/_42987_/ENA``,
  the path of runs r14 (-8.9 ps) and r17 (-0.3 ps); sign-off at the top reads
  the same mode +1.2 ps on the views. Func and bist: setup +118.4 and +179.0
  ps at TT and FF; hold +8.6, +10.2 and +4.2 ps at SS, TT and FF. Shift
  passes at every corner: setup +26.3, +143.1, +187.8 ps; hold +30.3, +16.1,
  +6.1 ps. TNS is 0 wherever WNS is positive.
- targets: fail on the top's hold buffers only (12.04% against under 8%);
  the other 14 pass, among them the IR sums 2.08% (union) and 0.90% (shift).
- The negative runs: chain-doc-bad, netsim-bist-bad, netsim-reset-bad,
  targets-bad and all four variants of netsim-scan-bad (a broken chain, a
  group clock gate tied off, one AND2 made an OR2, whose capture differs at
  ``u_lane3.u_control.idle``, and an enable raised four cycles early) fail as
  they should. flat-timing-bad fails too (setup -459.5 ps with
  ``clk`` cut to 600 ps).

Beside ``make signoff``, on the same databases:

- ``scripts/check_floorplan.py`` on the placed top: 17 passed, 0 failed.
- ``make bench-probes PROBES_LEVEL=both`` on the final netlists of both
  levels, from a random start: 12 of 12 runs pass. In every run each
  uncontended group reached the lane's output 8 cycles after its prefetch
  read (bound 11). ``bist`` prints the four listed misses of ``mbist_en``
  changing at the lanes' reset release, as on the RTL.

Hand-off
--------

``make handoff`` wrote these views from the final databases; the MANIFEST
holds each file's full SHA-256, of which the first 16 digits are given here.
``make handoff-bad`` afterwards, on these views: each of its four bad
copies fails its check (a LEF without the ``clk`` pin, a Liberty arc scaled
to 866.9 ps against sign-off's 438.2 ps, an SDC with 30 ps moved, a chain
description one register long).

.. list-table::
   :header-rows: 1

   * - File (under ``build/handoff``)
     - SHA-256, first 16 digits
   * - ``constraints/sju_bist_FF.sdc``
     - ``a3b5ddcd3b698cf6``
   * - ``constraints/sju_bist_SS.sdc``
     - ``a809a3aafd1fe147``
   * - ``constraints/sju_bist_TT.sdc``
     - ``195ab60528a221a3``
   * - ``constraints/sju_func_FF.sdc``
     - ``036e048cf1bb67f9``
   * - ``constraints/sju_func_SS.sdc``
     - ``838b7c535dc0d6e5``
   * - ``constraints/sju_func_TT.sdc``
     - ``a3b2b5c6d2fe2649``
   * - ``constraints/sju_lane_bist_FF.sdc``
     - ``39c80094cfc569e1``
   * - ``constraints/sju_lane_bist_SS.sdc``
     - ``0fa6fccee24937f9``
   * - ``constraints/sju_lane_bist_TT.sdc``
     - ``d15ceaaf6c8d6159``
   * - ``constraints/sju_lane_func_FF.sdc``
     - ``bcba5f3f994be009``
   * - ``constraints/sju_lane_func_SS.sdc``
     - ``71d93fd13eb6747e``
   * - ``constraints/sju_lane_func_TT.sdc``
     - ``a3b994f77613a43b``
   * - ``constraints/sju_lane_shift_FF.sdc``
     - ``8581d1eaa6d5cd6b``
   * - ``constraints/sju_lane_shift_SS.sdc``
     - ``d26290f63c4562e0``
   * - ``constraints/sju_lane_shift_TT.sdc``
     - ``607e88bef61eb164``
   * - ``constraints/sju_shift_FF.sdc``
     - ``9824f4aa74cc8fe1``
   * - ``constraints/sju_shift_SS.sdc``
     - ``fe88cfd818b071e0``
   * - ``constraints/sju_shift_TT.sdc``
     - ``cbaff9f8d3af3a3e``
   * - ``ir/ir_sju-shift_VDD.png``
     - ``6c6a69b683bb9867``
   * - ``ir/ir_sju-shift_VSS.png``
     - ``cba4de8aa1b224c1``
   * - ``ir/ir_sju_VDD.png``
     - ``6885a94587fe83b1``
   * - ``ir/ir_sju_VSS.png``
     - ``ec199a4ec560972e``
   * - ``ir/ir_sju_lane-shift_VDD.png``
     - ``bb006b27eea55766``
   * - ``ir/ir_sju_lane-shift_VSS.png``
     - ``1eaf36249d8ab986``
   * - ``ir/ir_sju_lane_VDD.png``
     - ``e26b2f7cf66e4bc1``
   * - ``ir/ir_sju_lane_VSS.png``
     - ``f53f181eb75f8abe``
   * - ``scan/sju_scan_chains.json``
     - ``94309bc81178e8f2``
   * - ``sju/sju.gds``
     - ``b0450a4473429f86``
   * - ``sju/sju.lef``
     - ``93c2861e33ce8056``
   * - ``sju/sju.spef``
     - ``4d7aa01ed483d6c6``
   * - ``sju/sju.v``
     - ``3b6dcf9bbc48f8a5``
   * - ``sju/sju_FF.lib``
     - ``42a4b66b83781c45``
   * - ``sju/sju_SS.lib``
     - ``f252321f75860c7d``
   * - ``sju/sju_TT.lib``
     - ``b3431c820ddfc3ec``
   * - ``sju_lane/sju_lane.gds``
     - ``030812972e85eb93``
   * - ``sju_lane/sju_lane.lef``
     - ``b3e32b6f0898c446``
   * - ``sju_lane/sju_lane.spef``
     - ``235cb172a0194fb6``
   * - ``sju_lane/sju_lane.v``
     - ``1295ea718b5bbfc8``
   * - ``sju_lane/sju_lane_FF.lib``
     - ``15c8570ce56a79e7``
   * - ``sju_lane/sju_lane_SS.lib``
     - ``bb69432528182d98``
   * - ``sju_lane/sju_lane_TT.lib``
     - ``47aa8216ccf59866``

What is still open
------------------

- Flat timing at SS into lane 2, -2.1 ps: the lane's view reads that input
  optimistically, and the top's setup there is +1.2 ps on the views.
- Hold buffers at the top, 12.04%.
- The top's stages do not repeat exactly between runs r17 and r21.

.. image:: img/sju_routed_r21.png
   :alt: Routed top of run r21
