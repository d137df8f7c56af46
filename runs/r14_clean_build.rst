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

The lane's sign-off runs took 637 s (sju_lane) and 571 s (sju_lane-shift),
the top's 961 s and 977 s, on seven cores each; the top's runs again with --record took 1,557 s and 1,538 s on four cores each, beside our own checks.

Sign-off
--------

The lane gives SIGNOFF PASS in both IR cases, 28 checks passed, with the
figures of run r10 (setup +14.8 ps at SS, +136.7 at TT, +181.4 at FF; hold
+23.8, +15.6, +4.8 ps; port skew 42.9 ps; clock slew 43.6 ps; IR 0.38% and
0.23%).

The top's runs in ``make signoff`` read SIGNOFF FAIL in both IR cases, 27
checks passed: slack and clocks failed only because the pending rows
``sju:slack`` and ``sju:clocks`` (and their shift twins) had nothing under
them, and electrical was open. Commit 2e0d05b removed those rows, and both
top runs were made again with ``--record`` (``--out build/signoff_rec/``),
on the same databases: SIGNOFF OPEN in both IR cases, 29 checks passed, open
on electrical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r12, third round
   * - setup WNS SS / TT / FF, func and bist (ps)
     - +2.9 / +110.7 / +167.8
     - +17.3 / +124.3 / +184.8
   * - setup WNS SS / TT / FF, shift (ps)
     - +40.8 / +158.2 / +202.8
     - +77.8 / +236.7 / +328.3
   * - hold WNS SS / TT / FF, func and bist (ps)
     - +30.5 / +12.3 / +4.2
     - +3.8 / +2.2 / -3.1
   * - hold WNS SS / TT / FF, shift (ps)
     - +31.4 / +15.5 / +6.4
     - +30.3 / +16.6 / +3.6
   * - port skew (ps, limit 50)
     - 39.2
     - 69.8
   * - clock slew at TT (ps, limit 60)
     - 41.6
     - 105.4
   * - pins over the slew limit
     - 4, worst ``eco_wire_repeater_1/A`` 0.414 ns
     - 5, worst 0.386 ns
   * - IR drop, union / shift case
     - 1.71% (VSS) at 120.5 mW / 0.67% (VDD) at 55.4 mW
     - 1.57% / 0.67%
   * - DRC, LVS, router
     - clean (0 violations, 155,502 stock markers), clean, 0 markers
     - clean

TNS is 0 wherever WNS is positive.

Our own checks
--------------

``make signoff`` stopped before them: its recipe for the project's checks, a
single foreach across two lines, stopped make with "unterminated call to
function 'foreach'" (commit 693f40b gives each check a step of its own). They
were run one by one in the same checkout, at 693f40b, on run r14's
databases:

- chain-doc: pass, 128 chains of 232 to 233, equal to ``doc/scan_chains.rst``.
- netsim-scan: pass, 29,715 captured bits as in the synthesized netlists.
- netsim-bist: pass, 13 macros. netsim-reset: pass.
- flat-timing: fail. Setup -8.9 ps at SS in func and bist (TNS -22.7 ps),
  ``join2_ready`` into ``u_lane2/_42987_/ENA``; shift passes at SS (+11.8
  ps), and every mode at TT and FF (worst hold +4.2 ps at FF).
- targets: 14 of 15; the top's hold buffers are 11.72% of its cell area
  (353.8 of 3,018.5 um2, 4,853 cells). SLVT 9.9% at the top, 15.5% in the
  lane; IR sums 2.10% (union) and 0.90% (shift).
- The negative runs: chain-doc-bad, netsim-bist-bad, netsim-reset-bad,
  flat-timing-bad and targets-bad fail on their bad inputs as they should.
  netsim-scan-bad does not: its broken-chain and stopped-gate runs fail as
  they should, but the flipped-gate run (``_26788_``, an AND2 in the lane
  that drives the D input of ``u_control.idle``, made an OR2) captured all
  29,715 bits as the synthesized netlists do, because the captured pattern
  gives that gate equal inputs. The capture compare needs a gate that its
  patterns reach, or more patterns; the miss stays listed.

Hand-off views
--------------

``make handoff`` ran afterwards in the same checkout (at 693f40b's files for
everything that it reads), 625 s: 27 of 27 view checks pass, and the
MANIFEST lists 41 files (both levels' LEF, Liberty at SS, TT and FF, GDS,
netlist and SPEF; stand-alone SDC for every level, mode and corner; the
chain description; the IR maps). The views are not a release's.

What is still open
------------------

- Electrical, 4 slew pins: the third round's repeater stands halfway from
  the driver that its own repairs left, and its input still reads 0.414 ns.
  The wire needs repeaters spaced by length, or the scan outputs' receivers
  at the lane's pins.
- Flat timing at SS into lane 2.
- The flipped-gate run of netsim-scan-bad is not seen by the capture compare.
- Hold buffers at the top, 11.72%.
- Release 1.0: this run stopped once in the top's ECO and ran again on the
  same folder at a later commit, so it is not one clean run.

.. image:: img/sju_routed_r14.png
   :alt: Routed top of run r14
