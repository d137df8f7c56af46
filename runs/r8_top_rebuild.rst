r8: the top from synthesis on the final lane views, with its ECO stage
=======================================================================

The top was built with ``make final-top`` from synthesis to GDS at commits
a0fc64e to ec35618 (the tree stage at ec35618, every later stage with the
same scripts), on the lane of run r7 and its final views (mean register latency
311.4 ps at SS). Its tree, routing and ECO stages ran on eight threads. The
lane's RTL changed only outside synthesis: its netlist without attribute
lines has the hash of run r7's, so its layout stands, and its two whole
sign-off runs were made again on the new RTL (SIGNOFF PASS in both cases,
the figures of ``runs/signoff.csv`` unchanged).

.. image:: img/sju_routed_r8.png
   :alt: Routed top of run r8

Tree stage
----------

Two first tries of the tree stage were stopped and their causes fixed
before the stage ran to its end:

- A delay buffer for port registers at the root of a net high in the tree
  delayed 47 other port registers by about 80 ps: the buffers now go ahead
  of a net's registers only.
- The lite registers were clocked about 370 ps before the top's others at
  SS, from their own port's tree, and the tree stage's hold repair left
  -277 ps at 718 endpoints. The lite port's net now gets delay buffers to
  bring the lite port registers to clk's mean.

.. code-block:: text

   lite clock:  round 0: clk port registers 673.7 ps, lite_clk port registers 428.0 ps
                round 1: clk port registers 673.7 ps, lite_clk port registers 685.2 ps   (12 buffers)
   far sinks:   6 far clock sinks a repeated wire of their own, 11 steps up the tree
   lanes:       round 0: top 666.8 ps, lanes +41.0, -6.7, -108.4, -40.9
                round 10: top 837.4 ps, lanes -12.2, -8.1, -1.8, -15.8
   port registers, round 0: clk 390 on 38 leaves, from -170.4 to +12.1 ps of the mean (scan_frame's leaf -170.4: 8 buffers)
                   round 1: clk from -11.4 to +44.7 ps; lite_clk 80 on 16 leaves, from -6.4 to +16.3 ps

The lanes' balance overshoots: a delay buffer at a lane's clock root adds
about 28 ps against the 20 ps that the step assumes, so the lanes climbed to
the latest and the top's group clock then followed in single steps. The
top's registers end about 170 ps later than the tree built them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - -2.7
     - +6.7
     - 2,087 hold buffers for 717 endpoints (run r7: 2,844); 287 slew buffers
   * - global route
     - +12.9
     - +10.0
     - 0 overflow; 69 slew buffers, 67 resized, 201 hold buffers
   * - detailed route
     -
     -
     - 4,613 s, 1 marker left (an M6 short of a repeated wire at lane 1's west edge)
   * - detailed route, extracted
     - +6.2
     - -9.2
     - hold TNS -37.4 ps; 80 slew misses
   * - ECO
     - -9.7
     - +2.2
     - 35 slew buffers in 148 nets, 52 resized, 36 hold buffers; every signal net rerouted, 0 markers, in 6,783 s

Sign-off of the routed top before its ECO stage
-----------------------------------------------

The ECO stage reroutes every signal net, and its detailed routing converged
more slowly than the stage before it. So the routed database went through
the final stage by hand (fill, netlist, extraction and GDS, the make command
line with ``8_route.odb`` in place of ``8_eco.odb``) in a second checkout of
commit 169036c with a build folder of its own, and had a whole sign-off run
in each IR case there, while the ECO ran. The locked limits were not there
to compare in the second checkout, so its ``lock`` check compared nothing.
Its func case:

.. code-block:: text

   SIGNOFF FAIL sju (not signed off): 19 passed; failed: gatesim, crossings, power, ir, constrained, levels;
     open: routing, slack, clocks, electrical, record      (the failures: run r7's rows, now passing)
   setup func  SS -29.0  TT +86.8  FF +152.1 ps     hold func  SS +21.4  TT +10.2  FF +0.9 ps
   setup shift SS -90.5  TT +39.4  FF +112.8 ps     hold shift SS -143.6 TT -109.4 FF -89.8 ps
   port skew 62.0 ps at SS (scan_frame late; shift 83.7 ps)   clock slew 43.2 ps at TT
   slew 46 pins over at SS, worst 0.414 ns        router markers 1 (M6 short at lane 1's west edge)
   DRC 0 on 155 of 774 windows, LVS clean, equiv and rtl proved, gatesim 24 of 24, crossings clean
   IR 1.22% (8.57 mV) at 120.3 mW; 20,414 placed cells, 2,768.1 um2, utilization 76.0%

Fixed by this run's changes, against run r7: the gate-level runs (0 of 24
before), the crossings and the bound on the lite scan hops, the shift hold
at lane 3's scan inputs (-517.6 ps before), the clock slew at ``u_regs.irq``
(220.2 ps before) and the func hold (-16.7 ps before).

New misses, from the tree stage's port balance: it delayed ``scan_frame``'s
leaf by 8 buffers, about 215 ps for the 170 wanted. That leaf held half of
the test controller's phase counter, whose two halves then missed hold in
shift by up to 143.6 ps, on paths that the flow does not time, since it
repairs in the functional constraints. In shift ``scan_frame`` is clk's only
port register, so the functional inputs, which count from it there, missed
setup at 253 endpoints. The tree stage now moves all of the registers that
the clk port clocks through buffers alone at their common root, and closes
each gap in smaller steps (commit 806043b); a scratch run of the tree stage
on this run's stitched top brought clk's port registers from -170.4..+12.3
ps of their mean to -12.1..+9.0 ps. The top must be built again from its
tree stage for that to count.

Its shift case (``signoff/sju_shift.toml``, the same layout):

.. code-block:: text

   SIGNOFF OPEN sju-shift (not signed off): 25 passed; open: routing, slack, clocks, electrical, record;
     not applicable: lock, frozen, antenna, faults
   IR 0.74% (5.15 mV, VDD) at 55.4 mW; DRC 0, LVS clean; the same timing, clock and slew figures

The project's own checks on these netlists, with run r7's lane:

.. code-block:: text

   PASS netsim-bist (237 s): 13 macros, every row written and read, mbist_fail low
   PASS netsim-reset (101 s): 20 control bits known after every reset, handshake outputs low in reset (gate, rtl)
   PASS netsim-scan (272 s): 128 chains, lengths 232 to 233 as in chains.json, frame timing as specified
   FAIL flat-timing (1,303 s), per mode and corner, setup and hold WNS in ps:
     func  SS  -34.5 / -4.4   (m_axi_arready to _14834_/ENA; lane 0's rq_data[1] into the top's rq_data_q[1])
     func  FF +143.2 / -3.0   (lane 1's rq_data[11] into the top's rq_data_q[31])
     func  TT  +78.6 / +6.4   PASS
     shift SS  -90.5 / -143.6, TT +39.4 / -109.4, FF +112.8 / -89.8
     bist  as func
   targets: 14 passed, 1 failed
     hold_buffers_sju  under 8% of cell area  8.10% (224.31 of 2768.12 um2, 3077 cells)  FAIL
     slvt_share_sju 11.1% (2256 of 20414); ir_drop_sum_union 1.605%; ir_drop_sum_shift 0.963%

Flat timing reads hold 4 to 5 ps worse on the lanes' refill request outputs
than sign-off, which times the top on the lanes' views. The top's hold
buffers (cells named by the hold repair) take 8.10% of its cell area before
the ECO, against 7.93% in run r7, although the tree stage's repair placed
2,087 against run r7's 2,844.

Sign-off of the top after its ECO stage
---------------------------------------

The final database that make built from the ECO stage had a whole run in
each IR case with ``--record``, started at commit 806043b (whose sign-off
inputs equal b85b1e1's) with the pending rows of the routed top before its
ECO, which b85b1e1 committed:

.. code-block:: text

   SIGNOFF FAIL sju (not signed off): 26 passed; failed: routing, record; open: slack, clocks, electrical;
     not applicable: frozen, antenna, faults
   SIGNOFF FAIL sju-shift (not signed off): 26 passed; failed: routing, record; open: slack, clocks, electrical;
     not applicable: frozen, antenna, faults

``routing`` and ``record`` failed only on pending rows with nothing left to
fail under them (the router is clean, and the runs wrote their figures to
``runs/signoff.csv``); those rows are removed, so the open items of
``signoff/pending`` are all that is left. Figures:

.. code-block:: text

   setup func  SS -45.0  TT +73.2  FF +139.1 ps     hold func  SS +29.2  TT +14.3  FF +4.3 ps
   setup shift SS -106.7 TT +25.6  FF +100.0 ps     hold shift SS -144.3 TT -109.8 FF -89.6 ps
   port skew 62.2 ps at SS in func (scan_frame late; shift 83.6 ps)   clock slew 44.3 ps at TT
   slew 15 pins over at SS, worst wire8985/A 0.526 ns                 router markers 0
   DRC 0 on 155 of 774 windows (156,092 stock markers), LVS clean, equiv and rtl proved,
     gatesim 24 of 24, crossings, constrained, exceptions, sdc, levels clean, mutants 29 of 30 and 19 of 20
   IR union 1.22% (8.57 mV, VDD) at 120.3 mW; shift 0.74% (5.15 mV, VDD) at 55.4 mW
   20,485 placed cells, 2,775.1 um2, utilization 76.0%; 115,606 cells at both levels with run r7's lanes

Against the routed top before its ECO, the ECO mended the router marker and
31 of the 46 slew pins, and made the worst slew (0.414 to 0.526 ns at the
same pin) and the func setup at SS (-29.0 to -45.0 ps) worse. The ECO's own
extraction read setup -9.7 ps and hold +2.2 ps after the reroute. Both
misses sit on the same long path from ``m_axi_arready`` at the south-east
pins to the clock gate ``_14834_``.

The project's own checks on the final netlists of both levels:

.. code-block:: text

   PASS netsim-scan (271 s), netsim-bist (282 s), netsim-reset (112 s)
   FAIL flat-timing (1,211 s), setup and hold WNS in ps:
     func  SS  -50.3 / +8.6   (m_axi_arready to _14834_/ENA)
     func  FF +129.8 / -1.5   (lane 1's rq_data[11] into the top's rq_data_q[31])
     func  TT  +64.7 / +10.4  PASS
     shift SS -106.7 / -144.3, TT +25.6 / -109.8, FF +100.0 / -89.6
     bist  as func
   targets: 14 passed, 1 failed
     hold_buffers_sju  8.18% (226.94 of 2775.06 um2, 3113 cells)  FAIL
     slvt_share_sju 11.0% (2260 of 20485); ir_drop_sum_union 1.605%; ir_drop_sum_shift 0.963%

Not run on run r8: the hand-off target, and the negative runs of the own
checks, which were seen to fail on their bad inputs in earlier runs and did
not change.
