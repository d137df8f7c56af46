r9: the top from its tree stage, with the input registers clocked early
=======================================================================

The top was built with ``make final-top`` from its tree stage to GDS at
commit 9699425, on run r8's synthesis, floorplan, placement and chains and
on the lane of run r7 with its final views (mean register latency 311.4 ps
at SS). Its tree, routing and ECO stages ran on eight threads.

Why the tree stage changed
--------------------------

Run r8's top had 3,113 hold buffers, 8.18% of its cell area against the
target of under 8%. Traced back through buffers alone, 2,519 of them start
at a top input port, 162 at a lane output and 432 after logic. The input
budgets' ``-min 0`` counts from the registers' mean clock arrival, and at FF
the hold check sets the mean register's early arrival against a port
register's late one. With 5% OCV on about 470 ps of latency at FF, 10 ps of
uncertainty and the flip-flop's hold time, each input path needs about
60 ps, of which the port's own buffer and wire give about 20. The rest came
as hold buffers, up to nine on one ``m_axi_rdata`` bit.

One of them, on ``m_axi_arready``, also fed the enable of the clock gate
``_14834_``, whose setup missed by 45.0 ps at SS in run r8: the buffer was
there for the hold of the AXI read queue's counters, which take the same
input.

Commit 9699425 changes the top's tree stage in two ways:

- Registers that only capture inputs (not those that also drive an output
  port), with at least 60 ps of setup slack at the tree stage, move to a
  buffer one level up the tree, beside the leaf's parent buffer. They are
  then clocked about one buffer's delay before the mean. A group that would
  land more than 40 ps before the mean of all registers stays where it was;
  sign-off's port limit is 50 ps.
- ``lite_clk`` is balanced to ``clk`` a second time after the lanes' balance,
  which moves clk's registers about 170 ps later. Before, the lite port
  registers ended about 150 ps before clk's. The balance now closes about
  two thirds of the gap in each round, since a buffer on the loaded port net
  gave about 26 ps against the step's 20 and the first try overshot by 46 ps.

The change was judged at the tree stage and at global route in a scratch
folder, against the tree stage of commit 806043b (the same database up to
the chains):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold buffers at global route (share of cell area)
     - Setup at ``_14834_/ENA`` (ps, global route)
     - Global route setup / hold WNS (ps)
   * - 806043b
     - 3,160 cells, 8.30%
     - +25.2
     - +4.7 / +10.0
   * - 9699425 (run r9)
     - 2,724 cells, 7.23%
     - +50.2
     - +6.4 / +10.0

The hold-buffer counts are of cells named by the hold repair, over the
standard-cell area without macros, read from each global-route database.
The slack at the gate is at SS on global-route parasitics, in a session
that read both databases the same way.

The tree of 806043b was also routed, in the build folder of the previous
runs. Its detailed routing went from 103 markers to 728 in its 17th
iteration and had spent 15 minutes in the 18th when it was stopped, two
hours in. That build is not counted.

Tree stage and routing
----------------------

.. code-block:: text

   lite clock, again:  round 0: clk port registers 848.7 ps, lite_clk port registers 685.9 ps
                       round 2: clk port registers 848.7 ps, lite_clk port registers 842.9 ps   (6 buffers)
   input registers:    clk 317 lifted from 20 leaves, 8 leaves kept (they would lie 40 to 46 ps early)
                       lite_clk 37 lifted from 8 leaves
   port registers against all registers' mean at SS: clk -42.2 to +24.4 ps, lite_clk -21.4 to +19.8 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - +2.9
     - -25.3
     - 26 hold buffers; the repair stopped short (RSZ-0064) and left hold to global routing
   * - global route
     - +6.4
     - +10.0
     - 0 overflow; 72 slew buffers, 132 hold buffers
   * - detailed route
     -
     -
     - 2,822 s, 2 markers left (M2 spacing at two return-buffer macros)
   * - detailed route, extracted
     - +7.7
     - -10.7
     - hold TNS -28.5 ps; 46 slew misses
   * - ECO, first try
     - -
     - -
     - 34 slew buffers in 150 nets, 49 resized, 35 hold buffers; every signal net rerouted, 2 markers left after 64 iterations, stage stopped on its marker check

Both markers of the first ECO try, like the route stage's, were Metal2 spacing
between a wire's end and the west edge of the return-buffer memories
``g_ring[2]`` and ``g_ring[3]``, 13 nm apart (x = 206.915 to 206.928 um, the
memories' edge). Commit 63ba5a6 gives the top's ECO stage a wrapper,
``flow/eco_top.tcl``, that adds a 50 nm Metal2 obstruction along both long
edges of each of the top's five memories before the stage's edits and
reroute. The lane's ECO stage and its stamp are unchanged.

The machine of this run was replaced while the second ECO try, with the
Metal2 obstructions, was running; none of the run's databases remained, so
it has no final stage, sign-off or picture. Run r10 built both levels again
from an empty build folder (``runs/r10_rebuild.rst``).
