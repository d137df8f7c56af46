r7: both levels from synthesis with named register arrays
==========================================================

The lane was built with make from synthesis at commits 561f2ff to 02835b3,
in a second checkout whose build folder then became this one's. Its stages
picked up each commit as it landed: the tree at 561f2ff, global routing at
3ccea23, detailed routing, the ECO and the views at 02835b3. The top was
synthesized and placed with make at 561f2ff; its tree, global and detailed
routing ran by hand with the make environment at e1cd9b1, on timing views
that were written from the lane's routed database before its ECO (mean
register latency 314.4 ps at SS, against 311.4 ps in the final views).
``make final-top`` would therefore build the top's tree again. The top's
ECO stage was not run, for the reason below; its final stage and GDS were
made from the routed database by hand.

.. image:: img/sju_routed_r7.png
   :alt: Routed top of run r7

Lane
----

Synthesis now maps the register arrays to flip-flops before Yosys's memory
passes. The lane has 7 fewer flip-flops and about 1% more cell area, and its
floorplan grew by one step each way to 74.304 x 146.340 um (the top's die to
425.250 x 170.100 um). Sign-off's ``rtl`` check, which failed on 358
unpaired registers in runs r4 and r5, passed all 6 items on the final netlist
in a whole run that was stopped later (see below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - +68.7
     - +8.1
     - macros 0.2 and 2.2 ps off their 40 ps lead
   * - global route
     - +10.1
     - +10.0
     - 909 hold buffers for 755 endpoints; 0 overflow
   * - detailed route, extracted
     - -23.7
     - -5.4
     - 0 markers after 4,484 s; 4 slew misses
   * - ECO, extracted
     - +7.5
     - +3.5
     - 24 slew buffers, 4 resized, 12 hold buffers; whole block rerouted clean in 5,592 s

Global routing placed 909 hold buffers against 97 in run r5. The lane ends
with 3,062 hold buffers, and about 800 of them stand in three 10 um squares
at the south-west corner beside the first prefetch memory and the south
edge. Detailed routing there took most of its 75 minutes: from the sixth
iteration on, each pass worked on a few hundred markers in that corner on
one or two threads.

The first version of the new global-route stage legalised inside an
incremental route. On the 909 buffers that incremental route ran for more
than 20 minutes on one thread before it was stopped, so the stage now
legalises first, as run r5 did.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - -12.6
     - +7.4
     - 2,844 hold buffers; macro leads 46 to 64 ps; lanes 0 to 19 ps late
   * - global route
     - +8.7
     - +10.0
     - 0 overflow in 3.2 minutes; 58 slew buffers, 146 hold buffers
   * - detailed route
     - 
     - 
     - 2,627 s, 3 markers left
   * - detailed route, extracted
     - -15.0
     - -16.7
     - 92 slew misses

The first tree of this run had single buffers driving the wires from the lane
gates to the lanes' clock pins. At global routing 472 lane inputs then missed
hold by up to 67 ps, mostly at FF, and the hold repair ran for many minutes
an iteration. Keeping the top's clocks on M5 and above made it worse (-91
ps). With repeaters every 50 um the same stage repaired 189 endpoints in
about a minute.

Detailed routing left three markers:

.. code-block:: text

   Short         M6  inst:u_lane1 net:net5910  (79.920, 32.960) - (80.811, 32.992)
   Metal Spacing M2  net:drain_data[374] inst:u_return_buffer.g_ring[2].u_ram.u_macro
   Metal Spacing M2  net:drain_data[381] inst:u_return_buffer.g_ring[2].u_ram.u_macro

The ECO stage would mend the slew, setup and hold misses of the extracted
top, but it reroutes every signal net, which costs another detailed route of
about 45 minutes at the top. It was left out to leave time for the sign-off
runs.

Sign-off runs
-------------

The four whole runs (lane and top, both IR cases) were first started
together with the flat-timing and netlist simulations. With no swap, memory
ran out and every run was lost about 35 minutes in; a second attempt with
two lane runs and the top lost the top's run to the kernel's out-of-memory
killer. The runs were then made one or two at a time.

The lane's whole run in the func case ends in SIGNOFF PASS after its pending
rows were removed (``signoff run signoff/sju_lane.toml --record``):

.. code-block:: text

   SIGNOFF PASS sju_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_func_SS_ns 0.007491   setup_slack_shift_SS_ns 0.240773   hold_slack_func_FF_ns 0.003672
   clock_slew_ps 43.185   ir_drop_pct 0.3806   power_mw 22.56   utilisation_pct 53.81   drc_violations 0

The lane's shift case also ends in SIGNOFF PASS (IR 0.23% at 12.4 mW) and
is recorded.

The top's whole run in the func case proves ``equiv`` and ``rtl`` (with the
clock gates' test enables held low, as the scan enable is in functional
mode), passes DRC on 155 of the die's 774 windows and LVS, and leaves these
misses, each now in ``signoff/pending``:

.. code-block:: text

   setup/func/SS    -21.1 ps  m_axi_rdata[19] to u_axi_read.beat_data[19]; 5 of 8969 endpoints
   hold/func/FF     -16.7 ps  u_regs.error[0] to u_regs.irq SI; 3 of 8964 endpoints
   hold/shift/SS   -517.6 ps  scan_in[94] to u_lane3/scan_in[94]; 339 of 9622 endpoints
   port_skew/func/SS 101.5 ps (at most 50), u_test_ctrl.scan_frame early
   slew/func/TT     220.2 ps at u_regs.irq/CLK (at most 60)
   slew/func/SS     90 pins over, worst 0.406 ns (at most 0.32)

The setup, func hold and slew misses are the ones that the ECO stage would
mend. The shift hold miss comes from the flow, which repairs hold in the
functional constraints, where the scan inputs are cut. The gate-level runs
fail on the lanes' RTL assertion, and the crossing entries for the resets
match no crossing. Its power and IR checks read no lane report, because the
lane's record run had emptied it at that moment; a run with ``--only
power,ir`` right after gave 120.2 mW and 1.26% (VSS), 1.64% with the lane's
0.38%.

Not checked
-----------

The top's ECO stage, the top's tree on the final lane views, the top's whole
run in the shift case, the four-state reset simulation and flat timing on
run r7's netlists.
