r1: first synthesis and placement at full size
==============================================

Run at commit eea59ae (RTL of commit ce79ed7) with ``make clean all`` and 4
threads, 20 minutes in all. Both levels were synthesized, floorplanned,
given their power grids, scan-replaced and placed at the slow corner with
the func constraints, 5% OCV and ideal clocks.

Both levels meet setup at placement, and the worst paths sit on port budgets
rather than inside the logic:

.. code-block:: text

   sju_lane  setup WNS 69.8 ps  TNS 0.0 ps  hold WNS 25.6 ps
       69.8  join_ready -> u_output.join_data[137]$_DFFE_PP_/D  7 cells  871.7
   sju       setup WNS 42.9 ps  TNS 0.0 ps  hold WNS 9.8 ps
       42.9  m_axi_arready -> u_axi_read.m_axi_araddr[34]$_DFFE_PP_/D  7 cells  890.5

``join_ready`` has 480 ps outside the lane and ``m_axi_arready`` 550 ps
outside the top, so both paths have about 400 ps inside, as planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - cells at synthesis
     - 38,572
     - 18,386
   * - placed cells, taps included
     - 39,292
     - 24,703
   * - scan flip-flops
     - 6,601
     - 3,341
   * - standard-cell area (um2)
     - 5,448.7
     - 2,881.8
   * - die (um)
     - 77.3 x 152.3
     - 440.1 x 176.0
   * - utilization
     - 53.3%
     - 13.5% of the rows left by the lanes and macros
   * - SLVT share placed
     - 17.5%
     - 16.4%

What it decided. The lane is 48% over its planned cells, mostly enabled
flip-flops that each cost a feedback multiplexer of about three cells,
because no clock gate is inferred yet. The die follows the lane's size, from
the planned 390 by 156 um to 440.1 by 176.0 um. The descriptor macro does not
fit upright above the return buffers (about 195 um of height), so it stands
east of them at the column's north end.

Two earlier placements of this run's sequence failed and were fixed before
it. A first lane placement showed its worst paths from ``rf_valid`` (34 ps,
nine cells, about 520 loads), which commit ce79ed7 moved behind a register.
A first top placement read -779.6 ps on paths from the test controller's
internal scan enable to 3,300 scan-enable pins, timed as single-cycle 1 ns
paths while the flow left the enable free. The enable changes only between
frames, with eight idle cycles, so the constraints now hold it constant in
each mode, and the flow buffers the scan-enable nets after global placement
(timing-driven placement stopped with RSZ-2008 when it rebuffered them).

Not checked in this run: clock tree, routing, parasitics, hold after the tree,
IR drop. The placed slack rests on the typical-only macro views with a 10%
derate, so it is an estimate.
