Linden-SJU integration notes
============================

Linden-SJU (``sju``) is delivered as one hard block of 425.25 by 170.10 um,
which holds the four hardened lanes (``sju_lane``) and the 13 memories. It
sits beside the combine unit, with every wide interface on its south edge,
and is fed by one core clock, one register clock and two resets. Ports and
registers are specified in the Linden-SJU interface document, and the
structure in the Linden-SJU specification. Figures are from run r34 (commit
7e27b27), from whose databases the hand-off views were built.

Pins
----

Every signal pin is a 24 nm by 96 nm M5 shape on the die's south or north
edge. The east and west edges carry none. There are 1,774 pins on the south
edge and 267 on the north edge, 2,041 in all, as placed by
``flow/floorplan_top.py`` and found in run r34's final DEF.

.. list-table:: Port groups, west to east
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - x (um)
     - Order within the group
     - Clock
     - Budget
   * - south
     - ``join0_*``
     - 306
     - 42.40 to 71.68
     - ``data[0]`` to ``data[303]``, ``valid``, ``ready``
     - ``clk``
     - 400 ps
   * - south
     - ``join1_*``
     - 306
     - 121.02 to 150.30
     - as ``join0_*``
     - ``clk``
     - 400 ps
   * - south
     - ``m_axi_ar*``
     - 52
     - 159.85 to 169.64
     - ``araddr``, ``arid``, ``arready``, ``arvalid``
     - ``clk``
     - 550 ps
   * - south
     - ``m_axi_r*``
     - 262
     - 169.84 to 219.95
     - ``rdata``, ``rid``, ``rready``, ``rresp``, ``rvalid``
     - ``clk``
     - 550 ps
   * - south
     - ``desc_*``
     - 130
     - 220.14 to 244.91
     - ``data``, ``ready``, ``valid``
     - ``clk``
     - 450 ps
   * - south
     - ``s_axil_*``
     - 106
     - 245.10 to 265.26
     - by signal name, ``araddr`` first and ``wvalid`` last
     - ``lite_clk``
     - 900 ps
   * - south
     - ``join2_*``
     - 306
     - 311.96 to 341.24
     - as ``join0_*``
     - ``clk``
     - 400 ps
   * - south
     - ``join3_*``
     - 306
     - 390.59 to 419.87
     - as ``join0_*``
     - ``clk``
     - 400 ps
   * - north
     - ``scan_out``
     - 128
     - 156.44 to 211.31
     - bit 0 westmost
     - ``shift_top``
     - 2 ns in shift
   * - north
     - clocks, resets, test and ``irq``
     - 11
     - 215.29 to 267.13
     - ``clk``, ``irq``, ``lite_clk``, ``lite_rst_n``, ``mbist_done``,
       ``mbist_en``, ``mbist_fail``, ``rst_n``, ``scan_en``, ``scan_frame``,
       ``test_mode``, 5.184 um apart
     - see below
     -
   * - north
     - ``scan_in``
     - 128
     - 368.22 to 392.60
     - bit 0 westmost
     - ``shift_top``
     - 2 ns in shift

The south order is the combine unit's frozen order. Every bus has its bit 0
at the west end. A join port stands straight under the lane's own pin, two
M5 tracks (96 nm) from its neighbour, so each stream drops from its lane to
the edge without a jog. The memory column's 550 pins are spread at four
tracks (192 nm) between the inner edges of lanes 1 and 2. ``scan_in`` stands
over lane 3's own scan inputs, where every chain starts.

A budget is the external part of the cycle, given to the block's constraints
as input and output delay with a minimum of zero. It counts from the mean
clock arrival at the block's registers, not from the clock pin (see Clocks).
Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every
output to drive 5 fF. The test status outputs (``scan_frame``,
``mbist_done``, ``mbist_fail``) are register outputs with a 500 ps output
delay, because the tester strobes them half a ``clk`` cycle after the edge.
``irq`` has the AXI4-Lite budget. ``test_mode`` and ``mbist_en`` are static
and held by case analysis. ``rst_n``, ``lite_rst_n`` and ``scan_en`` are
asynchronous and carry a bound of one cycle of their clock (1 ns, 2 ns and
1 ns).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used in
   * - ``clk``
     - 1.0 ns
     - pin, from the chip's core clock
     - every mode, also in test
   * - ``lite_clk``
     - 2.0 ns
     - pin, the same source as ``clk``
     - functional operation and BIST
   * - ``shift_top``, ``shift_lane0`` to ``shift_lane3``
     - 5.0 ns, rising at 0 to 4 ns
     - the block's own group clock gates, from ``clk``
     - scan shift only

``lite_clk`` must rise on every other rising edge of ``clk`` at the pins.
The block times the two as synchronous clocks with no skew between them
beyond the 30 ps setup and 10 ps hold uncertainty, so the chip must deliver
both from one source with their common edges aligned at the pins. Inside the
block every signal from ``clk`` to ``lite_clk`` is a level or lasts two
``clk`` cycles, because ``lite_clk`` samples every other edge.

The shift clocks never leave the block. With ``test_mode`` high, the test
controller opens each group's clock gate once every five ``clk`` cycles, top
first, so the tester supplies only ``clk`` at 1.0 GHz. In test mode the
register domain runs on ``shift_top`` through a clock multiplexer, and
``lite_clk`` is not needed.

The block's clock trees are deep, because the four lanes sit behind their
own trees and are balanced to the top's registers. At sign-off (run r34) the
mean clock arrival at ``clk``'s port registers is 716.5 ps at SS, 516.8 ps at
TT and 403.8 ps at FF, and at ``lite_clk``'s 713.0, 520.8 and 409.6 ps. Since
the budgets count from those registers, the chip's tree should deliver the
block's clock pins that much ahead of the registers on the other side of each
interface, or count the difference in its own budgets.

Resets
------

``rst_n`` resets the core domain (lanes, descriptor queue, fetch engine,
return buffer, counters) and ``lite_rst_n`` the register domain (AXI4-Lite
slave, control and error registers, ``irq``). Both are active low, may be
asserted at any time, and need no order between them. Each passes a
two-stage synchronizer on its own clock, and every other register resets
synchronously, because the kit's scan flip-flops have no asynchronous reset.
The clock of a domain must therefore run while its reset is held.

.. list-table:: Reset order in functional operation, in edges of the domain's clock after the pin changes
   :header-rows: 1

   * - Event
     - Core domain (``clk``)
     - Lanes (``clk``)
     - Register domain (``lite_clk``)
   * - Handshake outputs forced low
     - at once, by the raw pin
     - at once, ``joinK_valid`` by the raw pin
     - at once, by the raw pin
   * - Registers cleared
     - third edge
     - fourth edge
     - third edge
   * - First edge out of reset after the pin rises
     - third edge
     - fourth edge
     - third edge

The lanes lag the top by one edge because their reset is a top register
beside their north edge. Each reset must hold its pin low for at least four
rising edges of ``clk`` (``rst_n``) or three rising edges of ``lite_clk``
(``lite_rst_n``).

A core reset alone loses every queued and running job, clears the counters
and leaves the registers as they are, so error bits and ``irq`` keep their
values and software can read why a job went wrong. The AXI4 read port is
reset with the core, and the fabric's read side must share ``rst_n``, so
that no R beat from before the reset arrives after it. A join stream that
is cut by a core reset ends without its terminator, so the combine unit
should be reset with the core as well. A register reset alone leaves the
core running, and jobs complete and send their streams. Reads and writes in
flight on the AXI4-Lite port are dropped, ``IRQ_ENABLE`` returns to zero (so
``irq`` stays low until software enables it again), and error events during
that reset are lost. The interface document gives the full effect on every
port and register.

While a domain is in reset its ports accept nothing, and a transfer offered
then waits. Each ready rises at the third edge of its domain's clock after the
pin rises, so the transfer is taken at the fourth. The bench checks both, for
each reset alone in mid-traffic (``reset_core``, ``reset_lite``).

Tester protocol
---------------

``test_mode`` and ``mbist_en`` are set before any clock runs and are held
for the whole test. In test mode the reset pins bypass their synchronizers,
so the tester holds the block in and out of reset directly through them,
and while ``rst_n`` is low all five group clocks pass ``clk`` so that the
synchronous resets act.

Scan is full scan in 128 chains of 232 or 233 flip-flops (run r21). Each
chain enters lane 3 at ``scan_in[i]``, passes lanes 3, 2, 1 and 0 and the
top, and leaves at ``scan_out[i]``. A shift goes as follows, with ``clk``
running at 1.0 GHz throughout:

#. The tester raises ``scan_en``, an asynchronous pin that two ``clk``
   flip-flops synchronize.
#. After eight settling cycles the frames start. A frame is five ``clk``
   cycles with one pulse each of ``shift_top``, ``shift_lane0``,
   ``shift_lane1``, ``shift_lane2`` and ``shift_lane3``. ``scan_frame`` is
   high in the ``clk`` cycle of each ``shift_top`` pulse.
#. In every frame the tester reads ``scan_out``, which the ``shift_top``
   pulse has just changed, and drives the next ``scan_in`` within 2 ns of
   that pulse, so that lane 3 takes it at the frame's last pulse. The netlist
   simulation does both at the falling ``clk`` edge of the ``scan_frame``
   cycle.
#. The tester lowers ``scan_en``. The shift ends with the current frame.
#. Eight idle cycles later exactly one capture pulse reaches all five groups
   in the same ``clk`` cycle. The block then idles until ``scan_en`` rises
   again, and the next shift unloads what was captured while it loads the
   next pattern.

The exact edge of every event after a change of ``scan_en`` is given in the
interface document (section Test and BIST). Because the later group of each
crossing shifts after the earlier one within a frame, a frame moves every
chain by exactly one position, so a pattern generator can treat each frame
as one shift cycle of a single chain, and a full load takes 233 frames
(1,165 ``clk`` cycles). Every scan flip-flop has only an inverted output, so
a chain of odd length gives its data back inverted. The capture is a single
pulse, not a launch and capture pair, so the sequence serves static (stuck-at)
patterns only.

For memory BIST, ``mbist_en`` is held high from before ``rst_n`` rises and
``test_mode`` stays low. March C- then runs on all 13 memories at once at the
core clock. ``mbist_done`` rises when every engine has finished, and
``mbist_fail`` is high with it when any read mismatched. Both hold until the
next core reset. In run r21's netlist simulation (``make netsim-bist``)
``mbist_done`` rose 2,568 ``clk`` cycles after ``rst_n`` rose. While ``mbist_en``
is high the functional handshakes (``desc_ready``, ``m_axi_arvalid``,
``m_axi_rready``, ``joinK_valid``) stay low. BIST is left only through a
core reset with ``mbist_en`` low.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal (0.63 V at the slow
corner). It is fed from bumps at 50 um pitch over the block, VDD and VSS in a
checkerboard, with the array centred on the die and only sites whose 25 um
pad lies wholly on it. On the 425.25 by 170.10 um die that is nine columns
by three rows, 27 bumps, centred at x = 12.625 + 50i um and y = 35.05 + 50j um
(i = 0 to 8, j = 0 to 2). A bump is VDD where i + j is even, which gives 14
VDD and 13 VSS. The bump plan is generated by ``flow/bumps.py`` into
``signoff/sju_bumps.toml``, where each bump is modelled as the points of the
M9 straps of its rail under its pad (155 VDD and 150 VSS points).

The top's grid has M8 and M9 straps 1.6 um wide at a 10.8 um pitch, one VDD
and one VSS in each pitch, so every pad covers two straps of its rail. Below
them run M7 straps over everything, M5 and M6 straps over the top's own
cells, denser M5 straps over the memories' M4 supply bars, and the M1 and M2
rails. Each lane's grid ends on M6 straps at 5.4 um pitch, 27 per rail,
which are its supply pins and which the top's M7 straps meet through vias.

Static IR drop must stay within 3% per rail at 1.25 times peak power, which
is 2.4% at peak power. The drops of the two levels add, so the top's grid
gets 2.0% and each lane's 0.4%. Sign-off measures each level at TT with the
power of its own workload run. The top's run counts each lane at the power
of the lane's run.

.. list-table:: Static IR drop, worst rail, at the workload's power
   :header-rows: 1

   * - Case
     - Lane (run r34), limit 0.4%
     - Top (run r34), limit 2.0%
     - Sum, limit 2.4%
   * - union at full rate on all lanes
     - 0.381% (VDD) at 22.56 mW a lane
     - 1.689% (VSS) at 120.5 mW
     - 2.070%
   * - shift, alternating data, gates open
     - 0.226% (VSS) at 12.41 mW a lane
     - 0.671% (VDD) at 55.4 mW
     - 0.896%

Since static drop scales with current, the union case at 1.25 times its
power would drop about 1.25 x 2.070% = 2.59% of the 3% limit. The sums are
those of ``make targets``, which adds each level's worst rail. The IR maps of
both cases at both levels are in ``runs/img`` (``make ir-maps``).

Layers
------

The lanes route signals on M2 to M6 and the top on M2 to M7. M1 holds only
the cells' own shapes and the rails. M8 and M9 carry only the top's power
mesh, and the bumps sit on them. The whole outline is therefore used on
every layer from M1 to M9, and no chip signal may pass over the block. The
block has no feed-through, so chip routing goes around it. Inside the block
the top routes over the lanes on M7 only, because a lane's abstract
obstructs M1 to M6 over its whole outline. The narrow gaps beside the lanes
carry their upright wires on M7 too.

Hand-off views
--------------

``make handoff`` brings both levels up to date and writes the views of their
final databases into ``build/handoff``, each under the block's name, with a
``MANIFEST`` of their SHA-256 hashes. None of them is committed. ``make
handoff-check`` holds each view to its source.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - Abstract (LEF)
     - ``sju_lane/sju_lane.lef``, ``sju/sju.lef``
     - ``write_abstract_lef``. The lane's is written from the placed lane with
       its obstructions widened to the whole outline on M1 to M6, and the
       final stage checks that the routed lane gives the same one. The top's
       is written from its final database (``flow/handoff.tcl``). Signal pins
       are on M5, and the lane's supply pins are its M6 straps.
   * - Timing models (Liberty)
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one OpenSTA session per corner, on the final
       database with its extracted parasitics and propagated clocks. The
       lane's models (``flow/abstract.tcl``) leave the scan enable free, so
       they hold the shift arcs that the top times in shift, and come with
       the lane's mean register latency (312.4, 236.0 and 191.6 ps at SS, TT
       and FF in run r21), which the top's tree uses to balance the lanes.
       The top's models read the lane's model and the hand-off functional
       constraints of the same corner.
   * - Layout (GDS)
     - ``<level>.gds``
     - KLayout streams the final DEF with the kit's cell layouts
       (``flow/gds.py``), and the top's GDS holds the lane's. The kit's
       memories have no layout and stay empty cells, which the chip must
       fill with the real memories' layouts.
   * - Netlist (Verilog)
     - ``<level>.v``
     - ``write_verilog`` in the final stage (``flow/final.tcl``), without
       tap and fill cells. The top's netlist instantiates ``sju_lane`` as a
       module, whose netlist is the lane's.
   * - Parasitics (SPEF)
     - ``<level>.spef``
     - OpenROAD's extraction in the final stage, with the kit's single rule
       set for all three corners. The top's SPEF stops at the lanes' pins.
   * - Constraints (SDC)
     - ``constraints/<level>_<mode>_<corner>.sdc``, 18 files
     - The committed constraints count each port budget from a register's
       clock pin near the mean arrival, which they find through sign-off's
       Tcl helpers, so they do not stand alone. ``scripts/handoff_sdc.tcl``
       reads them on the final database with its parasitics and writes them
       out with that pin's clock arrival at the corner added to each budget,
       so that the delays count from the clock's edge at its source. Each
       file is read again in a fresh OpenSTA session on the netlist, and must
       give the same worst slack.
   * - Chain description
     - ``scan/sju_scan_chains.json``
     - For the pattern generator: every chain's cells in shift order with
       their shift groups and lockup latches, traced in both final databases
       and held to ``doc/scan_chains.rst``, which ``scripts/chain_doc.py``
       writes.
   * - IR maps
     - ``ir/ir_<config>_<rail>.png``
     - Both cases at both levels, drawn by ``scripts/ir_map.py`` from the
       sign-off runs' pin voltages (``make ir-maps``) and committed under
       ``runs/img``.

The hand-off was built by ``make handoff`` from run r34's final databases:
all the views above at both levels, 41 files in its MANIFEST, with 27 of 27
view checks passing (``runs/r31_r34_repeat.rst``). Release 1.0's, from
run r21, is described in ``runs/r21_release_1_0.rst``.

Estimates
---------

The kit's memories come with typical views only, and their Liberty gives no
power. Every figure that rests on them is an estimate:

* setup and hold on every path into or out of a memory, at every corner,
  which the constraints derate by 10%, and the memories' minimum-period
  check (0.843 ns of slack at SS at both levels);
* the clock leads of the memories over their registers, which stand in for
  hold buffers on their inputs;
* the lane's timing models, and with them the top's timing across the lanes
  and flat timing, since the lanes' prefetch memories sit on their paths;
* power and static IR drop at both levels, in which the memories count at
  the assumed 1.2 mW per 128x64, 2.0 mW per 64x256 and 1.8 mW per 256x128
  (0.05 mW each in shift);
* DRC and LVS say nothing about the memories, whose layouts are empty.

The netlist simulations use the project's behavioural memory models
(``macros/``), so the BIST result holds for those models only.
