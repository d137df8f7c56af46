Linden-SJU specification
========================

Linden-SJU is the sparse-fiber join unit of the sparse linear algebra
accelerator. A job names 64 fibers, each a strictly increasing list of 32-bit
coordinates in memory, such as the column indices of a sparse row. The unit
reads the fibers over an AXI4 read port and merges them in four lanes of 16
fibers each. Each lane sends its own stream of groups to the combine unit. A
group is one coordinate, a 16-bit mask of the lane's fibers that hold it, and
the position of the coordinate in each of those fibers. In union mode every
coordinate of the lane's active fibers gives one group. In intersection mode
only coordinates held by every active fiber of the lane are sent. These are
the union and intersection stream operations of the SparseCore paper (section
"How SparseCore turns sparse computation into stream set operations").

The unit is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as the top level
``sju`` with four instances (``u_lane0`` to ``u_lane3``) of the hardened
partition ``sju_lane``. Ports, formats, registers and the outcome of every
contention are specified in the Linden-SJU interface document. This document
covers the structure, the floorplan, the clocking and the budgets.

Data flow
---------

The host writes a job as 64 descriptor beats. The descriptor queue keeps up to
four jobs in one 256x128 memory, and sends each lane the 16 setup beats of its
fibers. A lane asks for blocks of 32 bytes (eight coordinates) whenever one of
a fiber's four prefetch slots is free. The fetch engine reads the fiber's base
address from the descriptor memory, issues the AXI read with the lane number
as ARID, and reserves a place in the lane's 64-beat return ring. Since the
fabric keeps the order of each ID, a lane's beats come back in the order of
its requests, and the lane maps them to their slots with a tag FIFO. The
return buffer drains each ring to its lane over the west refill bus (lanes 0
and 1) or the east one (lanes 2 and 3).

Inside a lane, the prefetch memories hold four blocks per fiber. The leaf
heads read two coordinates at a time from them, skip the leading words of a
fiber's first block, stop at its length and check the order. A tournament
tree of 15 nodes merges the 16 leaf heads. Each node pops the smaller of its
two child heads, or both when they are equal, and then ORs their leaf masks,
so a group of any size reaches the root as one entry. The group stage counts
positions per leaf, builds the beat, and drops groups that fail an
intersection. A two-entry output buffer drives the join stream.

Each job on each stream is framed by a header beat and a terminator beat, both
with a zero leaf mask. The header tells the combine unit the op and the lane's
active-leaf mask before the first group arrives, so it can apply the op to the
groups as they come. The terminator repeats them and carries the error flags.

Units and sizes
---------------

.. list-table:: Planned cells per unit
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Cells
   * - lane
     - refill input
     - stages refill beats, writes each into its prefetch slot, 128 bits a cycle
     - 2,000
   * - lane
     - prefetch
     - two 1R1W 128x64 memories, four 8-coordinate blocks per leaf, read scheduling
     - 1,500
   * - lane
     - refill requests
     - per-leaf block counters, request round robin, 64-deep tag FIFO
     - 1,500
   * - lane
     - leaf heads
     - 16 FIFOs of ``LEAF_DEPTH`` coordinates, first-block skip, end marker, order check
     - 7,000
   * - lane
     - tree
     - 15 nodes in four levels, two-entry buffers, one-cycle compare and pop
     - 5,500
   * - lane
     - group stage
     - 16 position counters, beat, intersection drop, header and terminator
     - 4,000
   * - lane
     - output buffer, control, BIST
     -
     - 3,000
   * - lane
     - clock tree, repair and hold buffers
     -
     - 1,500
   * - top
     - AXI read master
     - AR issue, R capture at the pins, RID to lane
     - 1,500
   * - top
     - fetch engine
     - round robin over lane requests, address from the descriptor, ring credit
     - 2,000
   * - top
     - return buffer
     - four 64x256 memories, one ring per lane, west and east refill buses
     - 4,000
   * - top
     - descriptor queue
     - four job slots in the 256x128 memory, job setup, retirement
     - 2,000
   * - top
     - registers
     - AXI4-Lite slave, status, errors, interrupt, counters
     - 2,500
   * - top
     - test controller, memory BIST
     - group clock gates, shift phases, reset synchronizers, BIST of the top's memories
     - 2,500
   * - top
     - clock tree, repair and hold buffers
     -
     - 1,500

A lane is planned at 26,000 cells with ``LEAF_DEPTH`` 4 and the top at 16,000
cells of its own, about 120,000 placed cells in all.

.. list-table:: Cells at synthesis, ``LEAF_DEPTH`` 4, before scan
   :header-rows: 1

   * - Unit
     - Planned
     - Run r1, no clock gates
     - Run r2, clock gates
   * - leaf heads
     - 7,000
     - 11,868
     - 6,697
   * - tree
     - 5,500
     - 7,782
     - 6,266
   * - refill requests
     - 1,500
     - 5,687
     - 4,807
   * - prefetch
     - 1,500
     - 3,108
     - 3,108
   * - group stage
     - 4,000
     - 3,117
     - 2,742
   * - refill input
     - 2,000
     - 2,754
     - 1,618
   * - output buffer, control, BIST
     - 3,000
     - 4,086
     - 2,964
   * - lane
     - 26,000
     - 38,572
     - 28,411
   * - top, own cells
     - 16,000
     - 18,386
     - 14,508

Without clock gates the lane came out 48% over its plan, mostly enabled
flip-flops: ASAP7 has no 2:1 multiplexer cell, so each register with an
enable and no clock gate costs about three cells. Synthesis now infers a
clock gate for every enable shared by eight or more flip-flops (70 gates over
4,255 of the lane's 6,601 flip-flops, 47 gates over 2,188 of the top's
3,341), which brings the lane to 9% over its plan at the smallest allowed
depth, so ``LEAF_DEPTH`` stays at 4. Registers whose synchronous reset
overrides their enable are not gated by the synthesis tool and keep their
multiplexers.

Rates and latency
-----------------

Each lane consumes one coordinate a cycle unless a leaf runs dry or its stream
is held, so the unit consumes four a cycle and reads one block every two
cycles. The fetch engine issues up to six reads in seven cycles. With uniformly interleaved
fibers a leaf uses a block every 128 cycles, so four blocks per leaf cover
about 380 cycles of memory latency after the request for the next block.

.. list-table:: Lane pipeline, from a prefetch read to the lane output
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - read address and enable registered in the prefetch memory
   * - 1
     - leaf head entry written
   * - 2 to 5
     - tree levels 1 to 4, one register each
   * - 6
     - group stage register
   * - 7
     - output buffer, ``join_valid`` high

A coordinate reaches the lane output eight cycles after its read, within the
bound of 11. A tree node decides to pop only from its own registered
occupancy, so the compare-and-pop loop of each node stays inside the node and
its two children, and a group of 16 equal coordinates takes the same eight
cycles as a group of one.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Modes
   * - ``clk``
     - 1.0 ns
     - pin
     - func, shift, bist
   * - ``lite_clk``
     - 2.0 ns
     - pin, synchronous with ``clk``, rising on every other ``clk`` edge
     - func, bist
   * - ``shift_top``
     - 5.0 ns, rising at 0 ns
     - top group clock gate
     - shift
   * - ``shift_lane0`` to ``shift_lane3``
     - 5.0 ns, rising at 1 to 4 ns
     - lane group clock gates
     - shift
   * - lane ``clk``
     - 1.0 ns (func, bist), 5.0 ns (shift)
     - lane port
     - all

``clk`` feeds five group clock gates in the test controller, one for the top
and one for each lane. In functional and BIST operation they pass ``clk``.
Their enables come from registers, never from a constant, because the timer
passes no clock through an ASAP7 clock gate whose enable is tied high. In
shift, a five-state one-hot phase counter enables each gate once every five
cycles. This gives five 200 MHz shift clocks with rising edges 1 ns apart, so
the peak tester current is a fifth of a common shift. The SDC creates them as
generated clocks on the gates' outputs with their real edges.

``lite_clk`` reaches the register file through a clock multiplexer that
``test_mode`` selects, so it never switches while a clock runs. In test it
carries the top's group clock. ``clk`` and ``lite_clk`` are timed together. A
signal from ``clk`` to ``lite_clk`` is a level or lasts two cycles, because
``lite_clk`` samples every other edge.

Each reset input passes a two-stage synchronizer in its own domain. Every
other flip-flop resets synchronously, since ASAP7's scan flip-flops have no
asynchronous reset. The synchronizers and the phase counter are not scanned
and run on the ungated pin clocks. In ``test_mode`` the reset pins bypass the
synchronizers, so the tester holds reset off during shift. The handshake
outputs are forced low by the raw reset pin of their domain in the same
cycle, which AXI4 asks for, on a path with its own timing bound.

Scan and capture
----------------

Scan is full scan with clock gating. The clock gates that synthesis infers
take the internal scan enable on their test enable, so every gated register
shifts. The five group gates keep their test enable low, because the shift
clocks are made by their enables. Chains hold at most 240 flip-flops and
differ in length by at most one. They are stitched by placement, lane
segments inside each lane and the rest at the top, so each of the 128 chains
runs from ``scan_in`` through lanes 3, 2, 1 and 0 to the top and ``scan_out``.
A chain passes from the later group to the earlier one through a lockup latch
clocked by the launching group's clock, so the earlier group captures the old
value. Each such crossing is a hold check at the fast corner against a 1 ns
offset.

``scan_en`` is an asynchronous test input. The test controller synchronizes
it and changes the internal scan enable only between frames. A frame is one
pulse of each shift clock in the order ``shift_top``, ``shift_lane0`` to
``shift_lane3``. Every shift starts with ``shift_top`` after eight idle
cycles, which let the scan enable settle at every scan cell, and ends only
after a whole frame. The ``scan_frame`` output marks the ``clk`` cycle of each
``shift_top`` pulse, so the tester knows the phase of every scan port.

Capture is exactly one common ``clk`` pulse to all five groups, eight idle
cycles after the last frame of a shift, once for each low period of the
synchronized scan enable. A staggered capture would let a lane capture a value
that the top had captured 1 ns earlier in the same frame, which a pattern
generator that assumes one capture edge does not expect. With one common
pulse, capture paths are the functional paths and their hold is the
functional hold of ``clk``.

Stitching
~~~~~~~~~

The chains are stitched on the placed database of each level. A lane has 6,601
scan flip-flops, so its 128 segments hold 51 or 52. The top's 3,341 are cut
into segments of 24 to 29, sized so that every whole chain (four lane segments
and one top segment) holds 232 or 233 flip-flops. Within a level the
flip-flops are ordered along a serpentine through 1.08 um bands of the core,
and the flip-flops behind one inferred clock gate stay together, because
neighbours on different gates differ in clock arrival by up to the gate's
delay, which every shift hop would need in hold buffers. The gated groups take
their turn by their centres along a coarser serpentine. Each lane segment ends
on a ``DLLx1`` latch clocked by the lane's clock, which drives ``scan_out[i]``.
The top's segment starts at lane 0's ``scan_out[i]`` and ends at the port
through a buffer. ``doc/scan_chains.rst`` lists every chain, traced from the
final databases by ``scripts/chain_doc.py``.

Clock trees
-----------

Each level's tree is built on the stitched database in LVT buffers, on M4 to
M6 in a lane and M4 to M7 at the top. From the tree on, the flow loads the
slow and the fast corner together, so hold is repaired where sign-off judges
it. Three steps are added around the tree builder.

Macro clock pins are taken off their nets before the tree is built, because
the builder would give them a tree of their own. Afterwards each macro gets a
buffer beside its clock pins, fed from a tree net that brings the pins about
40 ps ahead of the registers on the same source. Only nets with a pin within
80 um of the macro are used, and a net that is too early gets a short chain of
delay buffers. The macros' typical-only views ask 50 ps of hold on every input,
and the lead covers most of it without hold buffers. In run r4 a macro's
buffer hung on a net whose driver was 200 um away, and after routing that wire
alone took 0.5 ns, which is why the reach is now bounded.

A register that the builder clusters far from its leaf buffer gets a buffer of
its own beside the leaf's driver when it is more than 50 um away. In run r5 one
such register in the lane saw 74 ps of clock slew at TT, where 60 ps is the
limit.

At the top, the lane clock pins and the four lane group gates are taken off as
well. The builder pads every branch to the deepest one, and it would give an
empty lane gate the top's whole latency in delay buffers. After the tree each
lane gate returns to its clock net, and each lane pin is driven through two
buffers, one beside its gate and one beside the pin. A lane's registers then
arrive at the pin's arrival plus the mean register latency of the lane's slow
timing view. The four lanes are first delayed to the latest of them, and then
delay buffers go into whichever side is earlier, the lanes or the top group,
until the lanes lie within 20 ps of each other and their middle within 10 ps
of the top's registers.

``lite_clk`` has a tree of its own from its port, and in run r7 it reached
the lite registers about 370 ps before ``clk`` reached the top's at SS. The two
are timed together, so every path from a lite register into the core, scan
hops included, needed that much hold, which the tree stage's repair could not
give (277 ps left in a first try of run r8). Before the lanes are balanced,
the lite port's net gets delay buffers until the lite port registers' mean
arrival lies within 10 ps of clk's.

Then the top's own registers are set against the lanes' result. At the top a
far register's buffer beside the leaf driver still left up to 115 um of wire,
and ``u_regs.irq`` saw 220 ps of clock slew at TT in run r7. Each far
register now gets repeaters every 50 um and a buffer beside it, fed from its
leaf net or, where that chain ends more than 20 ps after the mean of the
registers behind the same gate, from a net higher up the tree. Sign-off holds
each clock's port registers within 5% of the period of their mean. The
ungated test-controller registers, among them ``scan_frame``'s, stayed beside
the root when the lanes' balance delayed the top group, 101 ps before the mean
at SS in run r7. Every leaf whose port registers lie more than half that
limit early gets delay buffers ahead of its registers, about two thirds of
the gap in each round. The registers that the clk port clocks through
buffers alone (the test controller's synchronizers, phase counter and
``scan_frame``) move together at their common root: in run r8 only
``scan_frame``'s leaf was delayed, and the phase counter's two halves then
missed hold in shift by up to 144 ps, on paths that the flow does not time.

The lite clock multiplexer's test input is handled like a macro pin. The
builder padded it with 24 delay buffers in run r4, which put the lite registers
0.6 ns behind the others in shift. It is now joined after the tree, ahead of
the top's registers by the latency from the multiplexer to the registers that
it clocks.

Memory BIST
-----------

In BIST mode (``mbist_en`` high from reset) a March C- engine in each lane
tests its two memories and the top's engine tests its five, all at 1 GHz and
at once. ``mbist_done`` and ``mbist_fail`` gather all 13 memories. While
``mbist_en`` is high the functional ports are idle, and BIST mode is left only
through a core reset. Every memory sits behind a wrapper with its BIST
multiplexer.

.. list-table:: Memories
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_128x64``
     - 2 per lane
     - 8.36 x 33.6
     - prefetch; row = leaf, slot, half; macro A holds words 0, 1, 4, 5 of a
       block and macro B words 2, 3, 6, 7
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - return buffer, one 64-beat ring per lane
   * - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - descriptors, rows 64j to 64j+63 for job slot j

The Liberty views of these macros are typical-only, so their paths carry a
10% derate and every figure that rests on them is an estimate. Every macro is
placed R0, R180, MX or MY. A FinFET memory cannot be turned by 90 degrees,
because its fins and gates would then run across their permitted directions.

Floorplan
---------

The die is a 2.5:1 rectangle. It was first sized at 390 by 156 um for lanes
of 65 by 130 um. With clock gates a lane has about 4,500 um2 of cells after
scan replacement, 12% over the plan (see Units and sizes). The clock tree,
timing repair and hold buffers add about a tenth to that (run r3), and the
54% utilization target is the finished lane's, so each lane was 73.9 by
145.8 um and the die 423.9 by 169.6 um in run r4. Mapping the register arrays
at synthesis (run r7, see RTL freeze) added about 1% of cell area, and the
lane grew by one placement step each way to 74.3 by 146.3 um, the die to
425.3 by 170.1 um. This outline is fixed.

The four lanes stand in a row along the south edge, lanes 0 and 1 west of a
central column and lanes 2 and 3 east of it, unmirrored. Each lane has its
wide ports (``join_``, ``rf_``) on its south edge and its narrow ones on its
north edge. A south channel of 11.9 um runs between the lanes and the die
edge, and a north channel of 11.9 um carries job setup, requests, BIST and
scan to the column. The gaps between lanes, and between lanes and the column,
are 4.3 to 7.9 um. The height adds up to 146.3 + 2 x 11.9 = 170.1 um.

The central column is 116.6 um wide. The AXI R and AR registers sit at the
south edge next to their pins. Above them, from y = 11.9 to 106.6 um, the four
return-buffer memories stand in two columns of two around a 12 um spine, with
1.08 um between the two memories of a column. Abutting memories left M4
spacing markers between one's top pins and the other's blockage (run r4). The
west column is mirrored (MY), so both columns face their pins, which the kit
puts on one edge, toward the spine. The descriptor memory may not be turned,
and upright (16.7 by 84 um) it does not fit above the return buffers: that
stack would need about 195 um of height. It stands instead east of the
return-buffer stack at the column's north end, R0 at x = 246.2 um and y =
83.7 um, with its pins toward a 6 um logic channel. Every macro is placed with
``place_macro``, which puts its pins on the routing tracks. The fetch engine,
descriptor queue, registers and test controller fill the rest of the column.

The west refill bus leaves the spine for lanes 0 and 1 and the east one for
lanes 2 and 3, each 256 data bits in the south channel with two pipeline
registers. Each join stream drops straight from its lane to its pins, which
stand right under the lane's own ``join_`` pins.

.. list-table:: South-edge pins, west to east
   :header-rows: 1

   * - Group
     - Pins
   * - ``join0_*``, ``join1_*``
     - 306 each, data bit 0 westmost, then ``valid`` and ``ready``
   * - ``m_axi_ar*``
     - 52
   * - ``m_axi_r*``
     - 262
   * - ``desc_*``
     - 130
   * - ``s_axil_*``
     - 106
   * - ``join2_*``, ``join3_*``
     - 306 each

This is the combine unit's frozen order. The 1,774 south pins fit the 425 um
edge with room to spare on M5, whose pitch is 48 nm. Clocks, resets, ``irq``,
test and scan pins go on the north edge. A lane's south edge carries 565 pins
in 74 um and its north edge 337, all on M5.

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.
The south channel holds 247 M4 and 185 M6 tracks in 11.9 um, enough for the
259 wires of a refill bus with the power straps taken out. Global routing of
the top needs most of them. With a lane's derating of the tracks for pin
access it overflowed there and over the south edges of the lanes, and with 5
to 20% it routed without overflow (run r4).

RTL freeze
----------

The RTL is frozen from run r4 on, with the outline above and a lane
utilization of 54% at the floorplan (52.9% by sign-off's count of the routed
lane, run r4). Later RTL changes need a reason from a report, a review or a
failing test.

Synthesis maps the RTL's register arrays to flip-flops right after
elaboration (run r7). Before that, Yosys's memory passes widened nine arrays
of the lane and moved address registers into read ports, so that 618
flip-flops carried a name that is not in the RTL and sign-off's comparison
with the RTL could not pair 358 registers. The RTL did not change for this.

Two RTL changes came after the freeze, each for a failing check of run r7.
The lanes' refill-input check fired in every gate-level run of the top
(sign-off's gatesim, 0 of 24), so it moved to the end of ``sju_lane``,
outside synthesis, and runs only after four cycles of reset and while the
scan enable is low; the lane's netlist is unchanged but for its attribute
lines. The top's beat counter took the join valid outputs, which the raw
reset gates, and sign-off's crossing check read its input registers as a
reset synchronizer's first stage; it now counts from the lanes' own valid.

Power
-----

Peak power is estimated at about 13 mW a lane (6.6 mW of it flip-flop clock
pins, 2.4 mW macros) and 16 mW for the top's own logic and macros, some
70 mW or 1.2 W/mm2. Static IR drop must stay within 3% per rail at 1.25 times
peak power, which is 2.4% at peak power. The drops of the two levels add, so
the top gets 2.0% and each lane 0.4%. A lane is fed over M6 pins all across
its area and should drop about 0.2%.

The bumps form an array at 50 um pitch in x and y, VDD and VSS alternating in
a checkerboard, so each rail's nearest bumps are 71 um apart. The array is
centred on the die and holds only sites whose 25 um pad lies wholly on it. On
the 409.1 by 163.6 um die that is 8 by 3 sites, 12 per rail, as on the first
390 by 156 um outline. Each bump is modelled as the points of the M9
straps under its pad. The top's grid runs M7 to M9 over everything, with M5
straps over its macros, whose supply pins are M4 bars. A lane's grid ends on
M6 straps, which are its supply pins.

Sign-off measures at the workload's power, so the power window is the
full-rate interval of the union workload with all four lanes busy. The shift
case is a second run of each level whose workload shifts alternating patterns
with the clock gates forced on. The macros count at 1.2 mW per 128x64, 2.0 mW
per 64x256 and 1.8 mW per 256x128, and 0.05 mW each in shift.

Budgets
-------

After 30 ps of setup uncertainty and 5% OCV a stage has about 920 ps. A join
output has a 400 ps output delay, so the output register's clock-to-output
and the wire to the port get 570 ps. ``join_ready`` arrives 400 ps into the
cycle and has about 520 ps to reach the output buffer's enables. The AXI4
port's 550 ps leave 420 ps, so its inputs and outputs are registered at the
pins. A path between lane and top goes from a register to a register and
splits the cycle about evenly, and the lane's port budgets follow from the
top floorplan.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Value
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, every mode
   * - Register clock
     - 500 MHz, synchronous 2:1
   * - Uncertainty
     - 30 ps setup, 10 ps hold
   * - Port delays
     - AXI4 read 550 ps, join streams 400 ps, descriptors 450 ps,
       AXI4-Lite 900 ps, scan 2 ns
   * - SLVT cells
     - at most 35%
   * - Hold buffers
     - under 8% of cell area
   * - Lane utilization
     - 54%
   * - Top channels
     - at most 12 um
   * - Static IR drop
     - 3% per rail at 1.25 times peak, 2.0% top and 0.4% lane at peak
   * - Throughput
     - at least 3,960 coordinates per 1,000 cycles for the unit

The macros' typical-only views ask 50 ps of hold at every corner on some
1,200 top and 290 lane macro inputs. Rather than buffer each one, the macros'
clock pins join the register tree after it is built and are aimed about 40 ps
ahead of the registers that drive them, which their short input paths afford.
The hold buffers that remain count against the 8% target.
