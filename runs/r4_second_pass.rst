r4: second pass, lane to sign-off, top to global routing
=========================================================

Run at commits 5ad2ab3 to the commit of this record. The lane was built from
synthesis with the make flow (``make final-lane``), with the floorplan that
allows for the tree and repair buffers (73.872 x 145.800 um) and the macros on
their tracks. The top (423.900 x 169.560 um) was built with make through the
stitched chains; its tree and routing stages were run one at a time, on timing
views that were written from the lane's global-route database, so that the
top could start before the lane was routed.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Note
   * - placement
     - +130.1
     - +9.9
     - 0
     - ideal clocks
   * - tree
     - +41.3
     - +2.1
     - 2,005
     - macros 40 to 50 ps ahead of their registers
   * - global route
     - +31.6
     - +5.0
     - 97 more
     - no overflow, 34.3% of the tracks used
   * - detailed route
     - 
     - 
     - 
     - 0 violations left after the router's iterations

The first whole sign-off run on the routed lane (before the ECO) passed lock,
design, bench, coverage, mutants, gatesim, equiv, crossings, placement,
macros, grid, antenna, routing, lvs, drc, parasitics, corners and power, and
gave these figures (slow corner unless named):

.. code-block:: text

   setup_slack_func_SS_ns 0.040132   setup_slack_shift_SS_ns 0.243846
   hold_slack_func_FF_ns -0.005818   hold_slack_func_SS_ns 0.002433
   ir_drop_pct 0.32128571428571434   power_mw 22.52653105771138
   utilisation_pct 52.91603735092603 drc_violations 0   router_violations 0
   clock_latency_ns 0.393   clock_skew_ns 0.0889   clock_slew_ps 70.261

It left these misses:

.. code-block:: text

   hold/func/FF   -0.005818 ns, scan_in[26] to u_tree.g_level2[0].u_node.head_coord[4]$_DFFE_PP_/SI; 60 of 13559 endpoints
   slew/func/SS   46 pins over; worst scan_lockup_19/Q 0.3986 ns (at most 0.32)
   port_buffers   152 ports meet logic with no buffer or pad between: scan_in[0] ...
   slew/func/TT   70.261 ps (at most 60), u_fetch.u_input.entry_error[0]$_DFFE_PP_/CLK; 1 of 6729 pins over
   output_delay/func  scan_out[*]: [0, 0] ns against the mean clock arrival at SS (max above 0)
   unread_input   13 unread inputs not listed: js_data[3] to js_data[15]
   rtl/registers  2455 of 6213 registers' next states differ from the RTL

The chain ports were added after placement, so ``buffer_ports`` never saw
them, and the lockup latches drive the long wires to the north pins. An ECO
stage (``flow/eco.tcl``) now buffers the ports, repairs slew with a margin
and repairs hold at both corners on the extracted routed lane, and routes the
changed nets again. The scan outputs get 100 ps outside the lane in func and
bist, since sign-off wants a budget above zero, and the unread setup bits are
listed with their reason. The ``rtl`` miss stands open: 358 registers of the
RTL have no partner in the netlist, and the logic that they feed fails to
match, while ``equiv`` proves the final netlist equal to the synthesized one
and every bench run passes on both netlists.

The first incremental global route of the ECO stopped on ``GRT-0232``
(routing congestion too high) with the stock layer settings; the stage now
sets the level's layers and capacities as global routing does, and lets the
incremental route finish with congestion for the detailed router to clear.

Top
---

The top's tree left the lanes' clock pins and group gates off the builder and
balanced them afterwards against the lane views' mean register latency of
327.2 ps. One delay buffer went into each lane's branch; the lanes then sat
+61.8, +9.7, -36.7 and -1.8 ps from the top registers' mean of 650.2 ps.
Hold repair after the tree inserted 2,419 buffers (6.5% of the top's own
cell area).

Setup after the tree showed -344.5 ps on paths from lane 0's scan outputs
into the first flip-flops of the top's chain segments, which the functional
constraints timed in one cycle from the lockup latches' falling edge. Outside
shift the top's constraints now cut the paths through the lanes' scan pins,
as they do for the lanes' scan inputs.

Global routing with the lane's stacked-pin settings (M2 0.45, M3 0.35, M4 to
M7 0.20, no capacity over the macros) started with 69,181 overflows, most of
them horizontal in the south channel and over the lanes' south edges, where
the refill buses run from the column to the lanes' south pins:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              563358        159770           28.36%            60 /  0 / 18673
   M6              528313        200874           38.02%            19 /  1 / 38231
   Total          3192797        752960           23.58%            95 / 50 / 69181

Its rip-up iterations had not cleared them after 16 of 50. The top has few
cells in its channels, so it now keeps more of its tracks (M2 0.20, M3 0.10,
M4 to M7 0.05) and its memories keep M5 and M6. Global routing then reached
no overflow after 32 rip-up iterations:

.. code-block:: text

   Total          4032460        788730           19.56%             0 /  0 /  0

The repair after global routing (setup, then hold at both corners, then an
incremental global route) had not finished after 110 minutes, so detailed
routing started from the global route before that repair
(``8_1_global_route.odb``). It ended after 64 iterations with 2 metal
spacing markers on M4 where two return-buffer macros abut:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:drain_data\[768\] inst:u_return_buffer.g_ring\[2\].u_ram.u_macro
       bbox = (206.4960, 58.7040) - (206.5320, 58.7520) on Layer M4

The final stage, with fill, the netlist and extraction, and the GDS with the
routed lane of run r5 followed by hand. The top then holds 19,834 cells of
its own (2,731.2 um2, 14.3% SLVT, hold buffers 6.46% of the cell area).

Not checked
-----------

The top's timing views came from the lane's global-route database, whose
mean register latency (327.2 ps) is 21.8 ps below the routed lane's (349.0 ps
at SS). The lane stages before the ECO ran with the scan outputs' budget at
0 ps outside shift.
