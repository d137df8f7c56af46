r2: clock gates inferred at both levels
=======================================

Run at commit dee0bab with ``make all`` (4 threads) into a separate build
folder. Synthesis now infers an ICGx1 clock gate for every enable shared by
eight or more flip-flops, and scan replacement drives each gate's test enable
from the level's scan enable. Run r1 had none, and each enabled register
cost a feedback multiplexer of about three cells.

.. code-block:: text

   sju_lane  setup WNS 135.4 ps  TNS 0.0 ps  hold WNS 9.6 ps
             clock gate enables (70), setup WNS 292.2 ps, hold WNS 83.0 ps
      135.4  _32842_ -> u_fetch.u_prefetch.readable[1]$_SDFF_PP0_/D  19 cells  805.8
   sju       setup WNS 98.4 ps  TNS 0.0 ps  hold WNS 9.8 ps
             clock gate enables (52), setup WNS 194.8 ps, hold WNS 57.8 ps
       98.4  u_axi_read.m_axi_araddr[5]$_DFFE_PP_ -> m_axi_araddr[5]  3 cells  321.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane r1
     - Lane r2
     - Top r1
     - Top r2
   * - clock gates, flip-flops behind them
     - none
     - 70, 4,255 of 6,601
     - 5 group gates
     - 47, 2,188 of 3,341, and 5 group gates
   * - cells at synthesis
     - 38,572
     - 28,411
     - 18,386
     - 14,508
   * - placed cells, taps included
     - 39,292
     - 29,423
     - 24,703
     - 19,215
   * - placed cell area (um2)
     - 5,448.7
     - 4,521.6
     - 2,881.8
     - 2,437.9
   * - SLVT share placed
     - 17.5%
     - 17.6%
     - 16.4%
     - 12.7%
   * - setup WNS (ps)
     - +69.8
     - +135.4
     - +42.9
     - +98.4
   * - die (um)
     - 77.3 x 152.3
     - 71.3 x 139.9
     - 440.1 x 176.0
     - 409.1 x 163.6
   * - utilization
     - 53.3%
     - 53.4%
     -
     -

Placed cells over the unit are 4 x 29,423 + 19,215 = 136,907.

What is still open. One placement buffer at the top drives a pin at 333 ps of
slew against the 320 ps limit. Registers whose synchronous reset overrides
the enable are not gated by this synthesis tool. The gate enables' slack
will shrink once the clock tree puts the gates' clock pins ahead of their
flip-flops. In the shift mode the scan enable is held at 1, so the flow's
own timer passes no edge through a gate there; sign-off times those paths
itself.

A later check found that run r2's placed databases left the supply pins of
every cell added during placement off the grid (4,368 pins in the lane,
6,968 at the top: tie cells, repair and port buffers). ``place.tcl`` now
runs ``global_connect`` before writing the database. Re-connecting r2's lane
database alone made the floorplan check pass 13 of 13; timing is not
affected by the change.
