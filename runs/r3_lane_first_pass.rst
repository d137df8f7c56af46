r3: the lane's first pass through the tree and routing
=====================================================

Run at commits 0773a15 to d41cd0e on the lane of run r2's floorplan (71.28 x
139.86 um), one stage at a time with the scripts as they were then. It
reached detailed routing and stopped there. Its findings changed the
floorplan, the chain order, the tree stage and global routing, so no figure
of it stands in the targets table.

Chains
------

The 6,601 scan flip-flops were stitched into 128 segments of 51 or 52 along
a serpentine of 1.08 um bands. After the tree, hold repair at both corners
with a 15 ps margin found 5,031 violating endpoints and stopped at the
buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 5031 endpoints with hold violations.
   final |  0 | 6077 | 0 | +8.4% | -4.967 | -31.094 | scan_lockup_4/D
   [ERROR RSZ-0060] Max buffer count reached.

A serpentine alone puts flip-flops of different clock gates next to each
other, and each such hop needs the gate's delay in hold buffers. The chains
now keep each gate's flip-flops together, and the margin is 5 ps. The repair
then needed 1,680 buffers (3.3% of cell area) after the tree and 520 more
after global routing.

Macro clocks
------------

Joining each macro clock pin to a tree net directly gave a lead of only 2 to
6 ps over the registers, because the added load slowed that net. Each macro
now gets a buffer of its own, placed by two passes of estimate and measure:
the leads became 52 to 58 ps after repair.

Utilization
-----------

The core was sized for 54% of the scan netlist's cells. After the tree and
repair it held 57.2% (the targets script, on the tree stage). The lane
floorplan now adds a tenth to the cell area for the tree and the repair
buffers, which gives a 73.87 x 145.80 um lane.

Detailed routing
----------------

Detailed routing stopped in its first iteration on pins of the mirrored west
macro:

.. code-block:: text

   Failed to find a path between pin u_fetch.u_prefetch.u_memory_a.u_macro/rdata_out[18] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_fetch.u_bist.read_data_a[18] in worker of routeBox ( 7980 0 ) ( 11970 3990 ).

A shift of the macro onto the vertical M3 and M5 tracks, and no global-route
capacity on M5 and M6 over the macros, each left the error in place. The
macro's M4 pins lay 24 nm off the horizontal M4 tracks (pins at y = 3.000 to
3.024 um, tracks at 2.988 and 3.036). Both floorplans now place their macros
with ``place_macro``, which moves them onto the tracks (the lane's to
y = 1.104 um).

BIST mode pin
-------------

Flat timing on the placed netlists found a 340 ps setup miss from the top's
BIST mode register into the lane's ``mbist_en``. The lane's constraints hold
the pin constant in each mode, so its net was never repaired and kept one
``INVx1`` driving the whole lane. From the tree on, the flow now times the pin
like any other input.

Not checked
-----------

The lane never reached GDS in this run, so no sign-off run, DRC or LVS comes
from it.
