r6: the top's tree and global route on a trial database
=======================================================

Run at commits 561f2ff and 02987bd. The top was placed again from its
floorplan (now with a 1.08 um gap between stacked return buffers), and its
tree and global-route stages were run by hand in a scratch folder on the
timing views of run r5's routed lane (mean register latency 351.9 ps at SS).
It decided the changes to the tree stage; no figure of it stands in the
targets table.

Cause
-----

Run r4's sign-off misses at the top came from three places in the tree:

- The return buffer ``g_ring[2]`` hung on a net whose driver stood 200 um
  away. Placement parasitics gave the branch 0.25 ps/um; after routing the
  435 um wire took 0.52 ns, so the macro was clocked 0.48 ns after its
  registers and held 293 endpoints to -296 ps.
- The tree builder padded the lite clock multiplexer's test input with 24
  delay buffers, so in shift the lite registers were clocked at 1.30 ns,
  against 0.53 ns for the registers that feed them (hold -641 ps).
- Lane balancing moved only the mean of the four lanes, which lay from
  -37 to +62 ps of the top's registers.

The tree stage now lets a macro clock buffer join only nets with a pin within
80 um and adds a chain of delay buffers where that net is early, treats the
multiplexer's test input like a macro pin with its own lead, and delays each
lane to the latest before the group balance.

Figures
-------

.. code-block:: text

   pass 3: u_desc_queue.u_ram.u_macro on delaynet_13_clk and 1 delay buffers, target 586.3 ps, arrival 587.4 ps
   pass 3: u_return_buffer.g_ring\[0\].u_ram.u_macro on clknet_0_gated_clk_top and 8 delay buffers, target 586.3 ps, arrival 584.7 ps
   pass 3: u_return_buffer.g_ring\[2\].u_ram.u_macro on clknet_leaf_9_gated_clk_top and 4 delay buffers, target 586.3 ps, arrival 591.1 ps
   pass 3: u_test_ctrl.u_lite_clock_mux on delaynet_18_clk and 1 delay buffers, target 368.3 ps, arrival 359.0 ps
   round 5: top registers 746.4 ps, lanes u_lane0 +4.0, u_lane1 +9.0, u_lane2 -4.1, u_lane3 -0.1

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (tree)
     - r6 (tree)
   * - Macro lead over their registers
     - -1.5 to 59.3 ps
     - 42.0 to 54.4 ps
   * - Lanes against the top's registers
     - -36.7 to +61.8 ps
     - -4.1 to +9.0 ps
   * - Hold buffers after the tree
     - 2,419
     - 1,845
   * - Clock registers at ports beyond 50 ps of their mean
     - 48 (sign-off, routed)
     - 0 (placement parasitics)
   * - Setup and hold WNS after the tree, SS
     - -344.5 and +2.1 ps (scan paths then timed in func)
     - +7.4 and +8.3 ps

Global routing reached no overflow in 6.5 minutes. The repair after it,
which had not finished in 110 minutes in run r4, took under two minutes: 84
buffers for 142 slew misses, no setup miss, and 123 hold buffers for 113
endpoints. After legalisation and the incremental route the stage still read
hold WNS -58.4 ps (TNS -4.5 ns) at SS with setup at +0.8 ps. Legalisation
moved one cell 72 um, and a probe on the same database with a fresh global
route showed the worst hold paths at the lanes' inputs at FF (-26 ps), where
the lanes' clock wires read slower on global-route parasitics than on
placement ones. That miss is left to the routed stages of run r7.

Not checked
-----------

The trial was not routed in detail and had no sign-off run. Its lane views
were run r5's, which the run-r7 lane replaces.
