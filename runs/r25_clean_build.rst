r25: clean build at 89465fd, the third flat-timing attempt (withdrawn)
======================================================================

A clean clone with an empty build folder at 89465fd, ``make -j2 signoff
SIGNOFF_FLAGS=--record``, 2026-12-23 from 06:22:19 to 09:53:40 UTC (3 h 31
min), exit 2; then ``signoff run --release`` for each configuration and
``make handoff`` (exit 0). The commit carries two flow changes against
release 1.0 (95f5c2f):

- 999e899: the top's flow counts ``joinK_ready`` 45 ps later, the views'
  largest measured optimism on those paths (third attempt at flat timing);
- 89465fd: the top picks its port budgets' reference register on its
  parasitics, as sign-off does (``runs/r23_r24_reference_register.rst``).

Both were withdrawn after this run; the flow is release 1.0's again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
   * - sju_lane
     - SIGNOFF PASS, 27 passed (663 s)
     - SIGNOFF PASS, 28 passed
   * - sju_lane-shift
     - SIGNOFF PASS, 27 passed (664 s)
     - not read
   * - sju
     - **SIGNOFF FAIL**: slack, clocks (1,041 s)
     - SIGNOFF FAIL: slack, clocks
   * - sju-shift
     - **SIGNOFF FAIL**: slack, clocks (1,048 s)
     - not read

Own checks: chain-doc, netsim-scan, netsim-bist, netsim-reset and every
negative run pass; flat-timing and targets fail.

Figures (ps unless named)
-------------------------

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - sju_lane, func and bist
     - +7.5 / +137.4 / +182.3
     - +24.9 / +12.9 / +3.7
   * - sju, func and bist
     - **-65.5** (4 endpoints, TNS -175.5) / +80.5 / +140.5
     - +21.5 / +14.8 / **-3.0**
   * - sju, shift
     - +44.0 / +127.3 / +179.2
     - +31.5 / +15.0 / +5.2
   * - flat, func and bist
     - -65.5 / +80.5 / +140.5; across the lanes +25.9 at SS
     - +21.5 / +8.9 / **-6.1** (``join0_ready`` into lane 0, across the lanes)

- Top setup miss: ``m_axi_rdata[167]`` to ``u_axi_read.beat_data[167]``,
  through eight BUFx2 hold buffers (336 ps), into a lifted input register.
- Top port skew at SS: 77.7 ps against 50 (``u_axi_read.m_axi_rready``,
  19 of 497 port registers over); 57.7 ps at TT.
- Top clock-pin slew 46.3 ps at TT; DRC 0 violations; LVS clean; IR drop
  1.52% (union) and 0.67% (shift) at the top, 0.38% and 0.23% in the lane.
- Top hold buffers 11.53% by the run's own count (343.80 of 2,980.62 um2);
  the targets script fails.
- The top's ECO: round 1 started at setup -23.2 ps (``m_axi_arready`` to
  ``_14834_/ENA``, which the repair could not move) and hold -22.5 ps (TNS
  -466.5); rounds 2 and 3 stopped at the hold-buffer cap (263 and 266
  buffers); the flow read -35.1 ps and -6.2 ps after round 4.
- The lane did not repeat run r21: its ECO started at -23.7 ps against
  -20.3 ps, and its reroute took 32 iterations to a clean route.

What it shows
-------------

- The flow margin on ``joinK_ready`` closed flat setup into the lanes (-2.1
  to +25.9 ps at SS) but left no top hold buffer on those inputs, and flat
  hold at FF then missed by 6.1 ps on ``join0_ready``. The window between the
  views' setup optimism and those paths' hold is about 16 ps.
- With the reference register picked on parasitics, the ECO read the inputs'
  hold as sign-off does, but the third and fourth rounds' extra hold
  uncertainty at the input registers (28 ps), set against the old picks,
  stacked hold buffers on the AXI read data inputs, and sign-off setup failed
  there.

The layout picture of this run is
``runs/img/sju_routed_r25.png``.
