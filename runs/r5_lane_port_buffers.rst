r5: the lane with buffered chain ports and a wider hold margin
==============================================================

Run at commit b566451 on run r4's placed lane. The chain ports got their
buffers when the chains were stitched, global-route repair kept a 15 ps slew
and capacitance margin, and hold repair a 10 ps margin. The stages from the
chains to detailed routing ran with make. Extraction after routing still
showed a small hold miss in the flow's view, so the ECO stage repaired it
(163 hold buffers) and stopped again in detailed routing:

.. code-block:: text

   extracted: 0 slew and 0 capacitance misses, worst setup 27.142177394523515 ps, hold -0.7765732501496814 ps
   nets to route again: 1264
   Error: checkConnectivity break, net rf_data[19]

The routed database without the ECO was then taken to the final stage, GDS
and the views by hand (``8_eco.odb`` a copy of ``8_route.odb``), and both
sign-off configurations ran on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - Setup WNS, func SS (ps)
     - +40.1
     - +27.1
   * - Hold WNS, func FF (ps)
     - -5.8 (60 endpoints)
     - -0.8 (4 endpoints)
   * - Hold WNS, func SS (ps)
     - +2.4
     - +12.8
   * - Slew misses at SS
     - 46
     - 0
   * - Ports without a buffer
     - 152
     - 0
   * - Clock pins over 60 ps at TT
     - 1 (70.3 ps)
     - 2 (74.1 ps)
   * - Utilization (sign-off)
     - 52.9%
     - 54.0%
   * - IR drop, union case
     - 0.32%
     - 0.32% (VSS), 22.6 mW
   * - IR drop, shift case
     - not run (power period check)
     - 0.17% (VSS), 12.2 mW
   * - DRC, LVS, routing
     - clean
     - clean

Both runs end with rtl, slack, clocks and record open. The shift case's
power now reads the shift window in the functional mode, whose 1 ns clock
agrees with the bench; the lane's clock pins toggle once in five cycles
there, which the activity carries.

The ECO's incremental routing is the next thing to mend: after
``global_route -end_incremental`` the detailed router leaves nets whose pins
changed unconnected.
