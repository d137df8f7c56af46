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
contention are specified in the Linden-SJU interface document, and what the
accelerator's integration needs is in the Linden-SJU integration notes. This
document covers the structure, the floorplan, the clocking and the budgets.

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
cells of its own, about 120,000 placed cells in all. As built, a lane has
25,637 logic cells after synthesis and 32,694 placed cells (run r10), and
the top 13,058 and 20,358 of its own (run r11), 115,606 placed cells at both
levels.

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
clock gate for every enable shared by eight or more flip-flops (run r2: 70
gates over 4,255 of the lane's 6,601 flip-flops, 47 gates over 2,188 of the
top's 3,341), which brings the lane to 9% over its plan at the smallest
allowed depth, so ``LEAF_DEPTH`` stays at 4. Registers whose synchronous reset
overrides their enable are not gated by the synthesis tool and keep their
multiplexers.

Rates and latency
-----------------

Each lane consumes one coordinate a cycle unless a leaf runs dry or its stream
is held, so the unit consumes four a cycle and reads one block every two
cycles. The fetch engine issues up to six reads in seven cycles into the AXI
read master's six-entry AR queue. After ``m_axi_arready`` has been low, the
queue sends one read a cycle. With uniformly interleaved fibers a leaf uses a
block every 128 cycles, so four blocks per leaf cover about 380 cycles of
memory latency after the request for the next block.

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

During shift and capture the tester holds every functional input at a fixed
value and does not strobe the functional outputs. In shift it may change the
functional inputs only at a frame's start, together with the scan pins, so the
shift constraints count them from ``shift_top``. The netlist scan simulation
holds them idle: ``desc_valid``, ``m_axi_arready``, ``m_axi_rvalid`` and the
AXI4-Lite valid inputs low, every data, address, ID and response input at
zero, ``joinK_ready``, ``s_axil_bready`` and ``s_axil_rready`` high, both
resets high and ``mbist_en`` low, with ``clk`` and ``lite_clk`` running. The
capture pulse loads the input registers from these values, so a pattern
generator must be given them as constraints. The last flip-flop of each chain
shows its captured bit on ``scan_out`` from the capture pulse until the first
``shift_top`` pulse of the next shift, so the tester strobes ``scan_out`` once
in that window and then once a frame.

Capture needs no timing mode of its own. The capture pulse is one ``clk`` edge
that reaches all five groups through the same gates and trees as in functional
operation, with the internal scan enable low at every scan cell and clock gate,
as the func mode holds it. Hold at capture is therefore the functional hold of
``clk``, which the func mode checks at the fast corner, and setup has more room
than in functional operation, because every capture path was last launched by
a shift pulse at least nine cycles earlier. The netlist scan simulation checks
the protocol behind this: after each change of the internal scan enable eight
``clk`` cycles pass before any group pulses, and every bit that a capture
loads is unloaded and compared with the capture of the synthesized netlists
from the same load. It runs eight load, capture and unload patterns, each
unload overlapped with the next load (237,720 bits, eight times the 29,715
scan cells). Several patterns are needed because one top register drives all
four lane resets: a pattern that loads it asserted holds every lane in reset,
and on run r14 the single pattern of earlier runs did so, which hid a flipped
gate behind the lanes' synchronous resets. One part is not covered.
In test mode the lite clock multiplexer clocks the register file's 90 scan
cells from the top's group clock instead of ``lite_clk``, so their paths at
capture are timed in neither mode.

Stitching
~~~~~~~~~

The chains are stitched on the placed database of each level. A lane has 6,594
scan flip-flops (run r10), so its 128 segments hold 51 or 52. The top's 3,339
(run r11) are cut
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

Each level's tree is built on the stitched database by ``flow/cts.tcl`` in
LVT buffers (BUFx4, BUFx8 and BUFx12, a BUFx12 at the root), on M4 to M6 in a
lane and M4 to M7 at the top, with sinks clustered in groups of up to 20
within 30 um. From the tree on, the flow loads the slow and the fast corner
together, so hold is repaired where sign-off judges it. Left to itself, the
tree builder would give the memories and the lanes the wrong latency, so the
stage takes their clock pins off before it builds the register tree and
joins them afterwards. The figures below are from the tree stage at SS on
placement parasitics unless they name sign-off.

Lane
~~~~

The lane's tree is one register tree with two additions.

Macro clock pins are taken off their nets before the tree is built, because
the builder would give them a tree of their own. Afterwards each memory gets
a buffer beside its clock pins, fed from a tree net that brings the pins
about 40 ps ahead of the registers on the same source. Only nets with a pin
within 80 um of the memory are used, and a net that is too early gets a short
chain of delay buffers. The memories' typical-only views ask 50 ps of hold on
every input, and the lead covers most of it without hold buffers (see
Budgets). In run r4 a memory's buffer hung on a net whose driver was 200 um
away, and after routing that wire alone took 0.5 ns, which is why the reach
is now bounded.

A register that the builder clusters more than 50 um from its leaf buffer
gets a buffer of its own beside the leaf's driver. In run r5 one such
register saw 74 ps of clock slew at TT, where 60 ps is the limit.

In run r10 the four memory clock pins stand 51.7 to 54.1 ps ahead of their
registers, and the lane's final timing views give a mean register latency of
312.4 ps at SS, 236.0 ps at TT and 191.6 ps at FF. Sign-off reads 43.6 ps of
clock slew at TT and keeps every port register within 42.9 ps of its clock's
mean at SS, against limits of 60 and 50 ps.

Top
~~~

The top has two clock ports. ``clk`` feeds the five group clock gates and
the test controller's ungated registers, and ``lite_clk`` reaches the
register domain through the lite clock multiplexer, which carries
``shift_top`` instead in test mode. The lanes are clocked from their group gates
through their own trees, so the top must bring their registers, its own and
its lite registers to one time. ``flow/top_clocks.tcl`` did this in run r11
(tree stage of commit 701adf6) in the following steps.

#. The memories' clock pins, the multiplexer's test input and the four
   lanes' clock pins with their group gates are taken off their nets, and
   the register tree is built without them. The builder pads every branch to
   the deepest one, and it would give an empty lane gate the top's whole
   latency in delay buffers. In run r4 it padded the multiplexer's test input
   with 24 delay buffers, which put the lite registers 0.6 ns behind the
   others in shift.
#. The memories rejoin about 40 ps ahead of their registers, as in the lane
   (32.7 to 44.8 ps in run r11). The multiplexer's test input rejoins ahead
   of the top's registers by the latency from the multiplexer to the
   registers that it clocks (251.4 ps).
#. Each lane gate returns to its clock net, and each lane pin is driven
   through a buffer beside its gate, repeaters every 50 um, and a buffer
   beside the pin. With single buffers on these wires, 472 lane inputs
   missed hold by up to 67 ps after global routing in run r7.
#. Each far register gets a chain of its own: repeaters every 50 um and a
   buffer beside it, fed from its leaf net or, where that chain ends more than
   20 ps after the mean of the registers behind the same gate, from a net
   higher up. In run r7 ``u_regs.irq`` saw 220 ps of clock slew at TT behind
   a buffer that still drove 115 um of wire.
#. ``lite_clk``'s port net gets delay buffers until the lite port registers'
   mean arrival lies within 10 ps of ``clk``'s. The two are timed together,
   and in run r7 the lite registers were clocked about 370 ps before the
   top's others, so every path from them into the core needed that much
   hold. In run r11 this took 12 buffers, from 428.0 to 685.9 ps against
   673.7 ps.
#. The lanes are balanced. A lane's registers arrive at its pin's arrival
   plus the lane's mean register latency (312.4 ps at SS). The four lanes
   are first delayed to the latest of them, and then delay buffers go into
   whichever side is earlier, the lanes or the top's group clock, in steps
   of 20 ps, until the lanes lie within 20 ps of each other and their middle
   within 10 ps of the top's registers.
#. ``lite_clk`` is balanced to ``clk`` a second time, because the lanes'
   balance moves the top's group clock and with it ``clk``'s registers.
#. Port registers are set leaf by leaf. Sign-off holds each clock's port
   registers within 5% of its period of their mean (50 ps for ``clk``, 100 ps
   for ``lite_clk``). A leaf whose port registers lie more than half of that
   before the mean gets delay buffers ahead of its registers only, since a
   buffer at the root of a net higher in the tree would move other leaves as
   well. The registers that the ``clk`` port clocks through buffers alone
   (the test controller's synchronizers, phase counter and ``scan_frame``)
   move together at their common root. In run r8 only ``scan_frame``'s leaf
   was delayed, and the phase counter's two halves then missed hold in shift
   by up to 144 ps.
#. Registers that only capture inputs, and have at least 60 ps of setup
   slack, move to a buffer one level up the tree, placed at the centre of
   their registers. They are then clocked about one buffer's delay before
   the mean, which gives the input paths their hold without buffers. A group
   that would land more than 40 ps before the mean stays where it was. In
   run r8, 2,519 of the top's 3,113 hold buffers traced back to an input
   port. With the lifted group's buffer beside the leaf's parent instead of
   at its registers, 49 of them read up to 96 ps of clock slew at TT in run
   r10.
#. Setup and hold are repaired at both corners.

.. list-table:: The top's tree in run r11
   :header-rows: 1

   * - Step
     - Figures
   * - lite clock, first balance
     - ``clk`` port registers 673.7 ps, ``lite_clk`` port registers from 428.0
       to 685.9 ps (12 buffers)
   * - lanes, round 0
     - top registers 666.8 ps, lanes +42.5, -5.2, -106.9, -39.4 ps
   * - lanes, round 6
     - top registers 786.2 ps, lanes -10.3, -6.2, -1.9, -14.3 ps
   * - lite clock, second balance
     - ``clk`` port registers 796.2 ps, ``lite_clk`` port registers from
       685.9 to 790.6 ps (4 buffers)
   * - port registers by leaf
     - ``clk`` leaves from -117.9..+12.1 to -11.5..+8.9 ps of the mean in
       three rounds (5 buffers)
   * - input registers
     - ``clk`` 330 lifted from 26 leaves (2 kept), ``lite_clk`` 37 from 8
   * - after the lift
     - ``clk`` port registers -40.9 to +37.3 ps of all registers' mean
       (790.3 ps), ``lite_clk`` -24.4 to +18.6 ps
   * - sign-off, extracted
     - ``clk`` port registers' mean 709.2 ps at SS, worst 57.6 ps after it
       (limit 50, a miss); ``lite_clk`` 714.8 ps, worst 22.8 ps; clock slew
       40.9 ps at TT

The lanes' balance overshoots, because a delay buffer at a lane's clock root
gives about 28 ps against the 20 ps that the step assumes. So the lanes climb
to the latest, the top's group clock then follows in single steps, and the
top's registers end about 120 ps later than the tree first built them. The
balance works on placement estimates, and the lift moves the mean that the
port registers are held to, so ``u_axi_read.read_pointer[1]``, which the tree
stage put 37.3 ps after the mean, ends 57.6 ps after it at sign-off.

Shift clocks and capture
~~~~~~~~~~~~~~~~~~~~~~~~

The five group clock gates are the roots of the group trees, so the shift
clocks use the same trees as ``clk`` in functional operation, and the
balance above also sets their edges 1 ns apart. Each shift pulse is one high
phase of ``clk`` (0.5 ns) every 5 ns. A chain crossing from a later group to
an earlier one is a hold check against the 1 ns offset, to which the lockup
latch adds half a shift pulse. In flat timing of run r11 the worst hold on a
path across a lane's boundary in shift at FF is +21.7 ps. The capture
pulse passes all five gates in the same ``clk`` cycle, so capture paths are
the functional paths and are timed in the functional mode.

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

The die is a 2.5:1 rectangle of 425.25 by 170.10 um, fixed since run r7. The
four lanes stand in a row along the south edge, lanes 0 and 1 west of a
central memory column and lanes 2 and 3 east of it, all unmirrored (R0).
Every wide interface leaves through the south edge, and the clocks, resets,
test pins and scan chains through the north edge. ``flow/floorplan_top.py``
and ``flow/floorplan_lane.py`` place everything by query, and
``scripts/check_floorplan.py`` holds the placed lane to the rules below in
CI. The integration notes give each pin group's position, and
``runs/img/sju_routed_r11.png`` shows the routed top of run r11.

Outline
~~~~~~~

The outline follows from the lane. Run r10's floorplan takes the lane's
cells after scan replacement and adds a tenth for the clock tree, timing
repair and hold buffers (57.2% after the tree on a core sized without it,
run r3), because the 54% target is the finished lane's. That gives
4,978.4 um2 of cells, 62.2 um2 of taps and 561.8 um2 for the two prefetch
memories, so the core needs (4,978.4 + 62.2 + 561.8) / 0.54 = 10,375 um2. The
lane is twice as tall as it is wide, so that four lanes and the column fill
a 2.5:1 die, and it is snapped to a grid of 0.432 um (eight sites and nine M5
tracks, so that a lane lands on the top's tracks) by 0.54 um (two rows),
with a core inset of 1.08 um. The lane is therefore 74.304 by 146.340 um with
a core of 72.144 by 144.180 um (10,401.7 um2), 53.9% full at the floorplan
and 53.8% once routed (run r10).

The die's height is the lane's plus a channel on each side. A channel may be
12 um wide at most, and the lanes stand on the top's 0.54 um grid above the
1.08 um inset, so each channel is 11.88 um and the die is 11.88 + 146.34 +
11.88 = 170.10 um tall and 2.5 x 170.10 = 425.25 um wide. The row needs
417.7 um of that width: four lanes (297.2 um), 4.32 um between the lanes of
each pair, about 1.3 um at each side edge, the column's memories (101.2 um) and
4 um from them to each lane. So the height sets the outline, and the rest
goes to the column's logic.

The die was first sized at 390 by 156 um for lanes of 65 by 130 um. With
clock gates a lane had about 4,500 um2 of cells after scan replacement, and
with the allowance for the tree and repair each lane was 73.9 by 145.8 um
and the die 423.9 by 169.6 um in run r4. Mapping the register arrays at
synthesis (run r7, see RTL freeze) added about 1% of cell area, and the lane
grew by one grid step each way to the outline above.

.. list-table:: Blocks and gaps along the die, west to east (run r11)
   :header-rows: 1

   * - Item
     - x (um)
     - Width (um)
   * - west edge to lane 0
     - 0 to 1.296
     - 1.296
   * - lane 0, lane 1
     - 1.296, 79.920
     - 74.304 each, 4.320 apart
   * - lane 1 to the west return buffers
     - 154.224 to 161.568
     - 7.344
   * - memory column between lanes 1 and 2
     - 154.224 to 270.864
     - 116.640
   * - descriptor memory to lane 2
     - 262.960 to 270.864
     - 7.904
   * - lane 2, lane 3
     - 270.864, 349.488
     - 74.304 each, 4.320 apart
   * - lane 3 to the east edge
     - 423.792 to 425.250
     - 1.458

Every lane stands at y = 11.88 um. The strips between the lanes of a pair and
between the outer lanes and the die's edges are placement blockages, so
only wires pass there. Rows within 2 um of a lane or a memory are cut away,
so the halo holds no cells, and taps stand every 25 um.

Memory column
~~~~~~~~~~~~~

The column holds, from south to north, the AXI R and AR registers at their
pins in the band below the memories, the four return-buffer memories, and
the descriptor memory with the logic around it. The return buffers (33.25 by
46.8 um each) stand in two columns of two around a 12 um spine, from y =
11.88 to 106.56 um, with 1.08 um between the two memories of a column.
Abutting memories left M4 spacing markers between one's top pins and the
other's blockage (run r4). The west column (lanes 0 and 1) is mirrored (MY)
at x = 161.568 um and the east column (lanes 2 and 3) is R0 at x =
206.928 um, so both face their pins, which the kit puts on one edge, toward
the spine.

A FinFET memory cannot be turned by 90 degrees, and the descriptor memory
upright (16.72 by 84.0 um) does not fit above the return buffers, which
would need about 195 um of height. It stands instead east of the
return-buffer stack at the column's north end, R0 at (246.24, 83.70) um,
with its pins facing a 6 um logic channel toward the east return buffers.
The column's memories then use 167.7 of the die's 170.1 um of height. Every
memory is placed with ``place_macro``, which puts its pins on the routing
tracks. The fetch engine, descriptor queue, registers and test controller
fill the rest of the column, most of it the 62.5 um band above the return
buffers.

Channels and buses
~~~~~~~~~~~~~~~~~~

The west refill bus leaves the spine for lanes 0 and 1 and the east one for
lanes 2 and 3. Each carries 256 data bits, an error bit and a valid for each
lane, 259 wires, and is registered at the spine and again in the south
channel. The 11.88 um south channel holds 247 M4 tracks at 48 nm and 185 M6
tracks at 64 nm, enough for one bus with the power straps taken out. Each
join stream drops straight from its lane to its pins, which stand right
under the lane's own ``join_`` pins, and crosses the refill bus on its way.
The north channel carries job setup, requests, status, BIST and scan between
the lanes and the column.

Between lanes 0 and 1, between lanes 2 and 3, and between the outer lanes and
the die's side edges the gaps are only 1.3 to 4.3 um wide and hold no rows,
so a wire that runs down one of them from a lane's north edge to the south
channel can get no repeater for the lane's full 146 um. On M3 such a wire has
about 4.7 kohm and 36 fF, and in run r14 four of lane 0's scan wires read up
to 0.414 ns of slew at their far ends (limit 0.32). From run r16 on, global
routing gives these gaps no capacity on M3 and M5, so that their upright
wires take M7, at about a third of M3's resistance a micron.

Global routing derates the top's tracks by 20% on M2, 10% on M3 and 5% on
M4 to M7, which leaves most of the channels' tracks to the buses. With a
lane's derating the top overflowed in the south channel and over the lanes'
south edges, and with these figures it routed without overflow (run r4). The
lane keeps more of M2 and M3 free for pin access (45% and 35%, 20% above),
and keeps no global-route capacity on M5 and M6 over its memories, so that
their pins' nets leave sideways on M4 rather than over the memories'
stacked pins, where the detailed router found no path (DRT-0255, run r3).

Pins
~~~~

Every pin is on M5, whose pitch is 48 nm. The top has 1,774 pins on its
south edge and 267 on its north edge, the lane 565 on its south edge and 337
on its north edge. No pin stands on an east or west edge.

.. list-table:: South-edge pins of the top, west to east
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

This is the combine unit's frozen order. A join pin stands under the lane's
own pin, two tracks (96 nm) from its neighbour. The column's 550 pins would
fit in 26.4 um at one track each, and are spread at four tracks over the
114.6 um between lanes 1 and 2, each bus with bit 0 to the west. On the north
edge, ``scan_in`` stands over lane 3's own scan inputs, where the chains
start, and ``scan_out`` and the eleven clock, reset, test and ``irq`` pins
stand over the column, where the test controller is placed.

Lane floorplan
~~~~~~~~~~~~~~

A lane has its wide ports on its south edge: the refill beat (``rf_``, 259
pins) on the west half and the join stream (``join_``, 306 pins) on the east
half, each bus with bit 0 to the west. The narrow ports (job setup,
requests, status, BIST, scan and the clock and reset) are spread over the
north edge. The two prefetch memories (8.36 by 33.6 um) sit in the south
corners next to the refill pins, the west one mirrored (MY) at (1.08,
1.10) um and the east one R0 at (64.80, 1.10) um, both with their pin edge
facing the lane's middle. The placer then puts each unit where its wires
lead, as the picture of run r10's routed lane shows, with the registers
coloured by unit. It is drawn by ``scripts/lane_units_image.py`` from the
lane's final database (``openroad -python -no_splash -exit
scripts/lane_units_image.py build/sju_lane/9_final.odb
doc/img/sju_lane_units_r10.png 240``).

.. image:: img/sju_lane_units_r10.png
   :alt: Routed lane of run r10, registers coloured by unit

.. list-table:: Colours in the lane picture
   :header-rows: 1

   * - Colour
     - Unit
     - Where it stands
   * - teal
     - refill input
     - above the refill pins, between the memories
   * - light blue
     - prefetch (registers), memories in dark blue
     - west side, above the west memory
   * - purple
     - refill requests
     - west side, north half
   * - green
     - leaf heads
     - the middle
   * - red
     - tree
     - east of the leaf heads, from the north edge down to the group stage
   * - yellow
     - group stage
     - south-east, above the east memory
   * - black
     - output buffer
     - above the join pins
   * - pink
     - control and BIST
     - control mostly in the north-west, BIST between the memories
   * - grey
     - logic, clock, repair and hold buffers, lockup latches
     - everywhere
   * - orange
     - pins
     - south and north edges

The refill input and the group stage with the output buffer each sit at
their own pins, and the leaf heads fill the middle between the memories'
read ports and the tree.

Layers
~~~~~~

Lanes route signals on M2 to M6 and the top on M2 to M7, with clock nets on
M4 and above. M8 and M9 carry only power (see Power). A lane's abstract
obstructs M1 to M6 over its whole outline, so the top crosses the lanes on
M7 only.

RTL freeze
----------

The RTL is frozen from run r4 on, with a lane utilization of 54% at the
floorplan (52.9% by sign-off's count of the routed lane, run r4). Later RTL
changes need a reason from a report, a review or a failing test. The outline
is fixed from run r7 on, and the locked limits hold it as a die-area goal at
both levels (at most 72,336 um2 at the top and 10,874 um2 in a lane).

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
its area and should drop about 0.2%. In the union workload sign-off
measured 22.56 mW a lane (run r10) and 120.4 mW for the whole block (run
r11), well above the estimate, and the drops still meet their shares: 0.381%
in a lane, nearly twice the drop expected, and 1.388% at the top. The integration notes give both cases and
the bumps' positions.

The bumps form an array at 50 um pitch in x and y, VDD and VSS alternating in
a checkerboard, so each rail's nearest bumps are 71 um apart. The array is
centred on the die and holds only sites whose 25 um pad lies wholly on it. On
the 425.25 by 170.10 um die that is 9 by 3 sites, 27 bumps, 14 VDD and 13
VSS (the first 390 by 156 um outline held 8 by 3, 12 per rail).
``flow/bumps.py`` writes them into ``signoff/sju_bumps.toml``, where each
bump is modelled as the points of the M9 straps of its rail under its pad.
The M8 and M9 straps are 1.6 um wide at a 10.8 um pitch, so every pad covers
two straps of its rail. The top's grid runs M7 to M9 over everything, with M5
and M6 straps over its own cells and denser M5 straps over its memories,
whose supply pins are M4 bars. A lane's grid has M1 and M2 rails and M5 and
M6 straps at 5.4 um pitch, and ends on its M6 straps, which are its supply
pins.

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
     - at least 3,960 coordinates per 1,000 cycles for the unit, in the steady
       state of union jobs of uniformly interleaved fibers with every stream
       ready, leaving out each lane's change from one job to the next

The macros' typical-only views ask 50 ps of hold at every corner on some
1,200 top and 290 lane macro inputs. Rather than buffer each one, the macros'
clock pins join the register tree after it is built and are aimed about 40 ps
ahead of the registers that drive them, which their short input paths afford.
The hold buffers that remain count against the 8% target. The flow's
dont-use list keeps the kit's fractional-drive cells out of every repair, and
with them its hold buffers HB1xp67 to HB4xp67, so up to run r17 every hold
repair used BUFx2 (run r17: 4,952 of them, 12.06% of the top's cell area). At
FF and 1.44 fF a BUFx2 gives 12.8 ps on 0.0729 um2 and an HB4xp67 40.7 ps on
0.1021 um2. Run r18's trial let the top's hold repairs use the kit's RVT
hold buffers (``HOLD_CELLS``), for the repair's length only: on its
placement the tree stage gave 1,337 HB4xp67 cells on 136.5 um2 where it had
given 3,030 BUFx2 cells on 220.9 um2, with the same hold slack (+5.4 ps in
the flow's own timing). Run r19 built that from an empty folder and reached
6.3% of the top's cell area in hold cells after detailed routing, but its
first ECO round started at -20.5 ps of setup on the AXI read data's input
registers and its second at -97.0 ps (181 endpoints): an HB4xp67 gives about
40 ps at FF, so a path that needs a little hold gets much more, and at SS
each cell costs well over twice its FF delay. The mechanism was withdrawn
after run r19 (``runs/r19_hold_cells.rst``), and every hold repair uses BUFx2
again as in run r17.

Lane views and the top's margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is timed with the lanes' Liberty views, which ``flow/abstract.tcl``
writes from the routed lane, one corner a session and from constraints
without a driving cell. Three points of the views were found by flat timing
and by the top's checks of run r11, and are handled as follows from run r12 on.

- ``mbist_en`` is a constant of each mode, and the lane's constraints hold it.
  The view still keeps its arcs, so that the top times the path from its BIST
  mode register into the pin. Without them flat timing read -35.3 ps at SS on
  that path, which neither level's sign-off saw.
- The view gives every pin the kit's default slew limit of its corner (320 ps).
  Without it the top drove lane 0's ``mbist_en``, a 20.5 fF pin, with 902 ps
  of slew, and 146 lane pins read over 320 ps at FF, none of them flagged.
- The view is written before anything times the lane. Timed first, with the
  constraints' 5 fF output loads, every clock-to-output arc came out 6 to 19
  ps slow, which hid hold at the top.

What remains is a difference of method. At FF the views read the paths from
a lane's outputs into the top's registers 16 to 23 ps later than flat timing
of both netlists: the view's clock pin is one lumped load, the lane's clock
input net is timed from an ideal edge, and each arc keeps only the late
arrival. The top's flow therefore counts the lanes' arcs early at 0.875 in
place of 0.95, which is 23 ps on the 308 ps from a lane's clock pin to its
request outputs at FF, and repairs hold against that. Sign-off reads the
constraints without it, and flat timing is the check of these paths. On the
lanes' inputs the scalar constraints that ``write_timing_model`` gives were
optimistic at SS by 24 to 98 ps, because the model leaves out the lane's
derates and measures from a pin with no slew. Runs r18 to r20
measured every input's setup constraint again in the session that wrote the
model, with the constraints' derates and from an arrival at the clock port's
ideal edge, at 10 ps of input slew and at the pins' slew limit, as a table
over the pin's slew never below the model's own value. On the routed lane of
run r18 this added 24.2 ps to the median setup constraint at SS and 10 ps of
slew (84.7 ps at 320 ps). Measured the same way, the hold constraints came
out 9.1 ps higher at the median at FF, and on a trial global route of the
top the repair could not add the hold that they asked on ``join0_ready``
into lane 0, so they stayed as the model gave them. With the derated setup
constraints alone the top's flow still read ``join0_ready`` short of hold,
and its ECO rounds did not converge (run r20, ``runs/r20_top_views.rst``).
The derated constraints were therefore withdrawn for release 1.0: the views
are those of run r17, as ``write_timing_model`` gives them, optimistic on the
lanes' inputs at SS, and flat
timing stays the check of every path into a lane.

The paths from ``joinK_ready`` are where that optimism binds: the views read
them 35.8 to 44.8 ps better at SS than flat timing in run r21. Run r25
(89465fd) counted these inputs 45 ps later in the top's flow; flat setup into
the lanes then passed (+25.9 ps at SS), but flat hold at FF missed by 6.1 ps on
``join0_ready``, and the top, built together with the reference-register
change below, failed sign-off. Both changes were withdrawn after run r25
(``runs/r25_clean_build.rst``), and the flow is release 1.0's again.

Flat timing takes each port's delays from the top sign-off's constraints of
the same mode and corner, with their reference pins. The SDC counts port budgets from the mean clock
arrival at the registers that a session sees, and flat that mean takes in the
lanes' registers as well. It lay 9.6 ps later at SS than at the top in
run r14, so flat timing with its own mean read every port path that much
tighter than the budgets that the block is signed off with
(-8.9 ps at SS on ``join2_ready``, against +0.6 ps with sign-off's delays).
On that path the view reads +47.8 ps at the lane's pin where flat timing
reads +0.6 ps, an example of the optimism above.

The top's ECO repairs on extracted parasitics, which only the routed nets
have. The nets that an edit makes are estimated from placement at 1.5 times
the platform's wire resistance and capacitance: over 400 routed nets of the
top longer than 60 um the extracted wire was 1.22 times the estimate at the
median and 1.53 times at the 90th percentile, and the estimate's slew on a
155 um channel wire read 305 ps against 397 ps extracted. After its edits the
first ECO round also moves every port register that the routed clock puts
more than 25 ps after its clock's mean one level up the tree (run r11 left
``u_axi_read.read_pointer[1]`` 57.6 ps after it at SS, limit 50). The later
rounds repair hold with 3 ps more uncertainty at the registers that capture
the top's inputs, because the flow takes the input budgets' reference register
with both corners loaded, and its hold read about 2 ps better than sign-off's
on the ports (run r10).

That reference register is the one nearest the clock's mean arrival, picked
by the constraints while they are read. Sign-off reads its parasitics first.
Up to run r25 the flow's stages read the constraints first, so the top picked
its register on the tree's cells without wires: on run r24's routed top that
register counted every input 64 ps late at SS and 42 ps late at FF against the
register picked with parasitics (``runs/r23_r24_reference_register.rst``). The
third and fourth ECO rounds made up for it with 28 ps of hold uncertainty at
the input registers, set against sign-off's misses after run r12. From 9c8f7af
on, the top's stages read the constraints on their own parasitics (placement
estimates, the global route, and the ECO's extracted wires), and the 28 ps are
gone. Picking on parasitics under the old margins stacked up to eight BUFx2 on
AXI read data inputs in run r25 (sign-off setup -65.5 ps at SS).

Hold padding at the top
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_budget.tcl`` and ``scripts/hold_budget.py`` class every hold
buffer of a routed top by the worst hold path through its chain and give the
terms of that path. On run r21's top (``runs/r27_r29_hold_budget.rst``) FF
binds everywhere, and three classes hold most of the buffers:

- AXI read inputs (1,964 BUFx2): the input budget counts from a reference
  register whose clock path shares no credit with the capture register's, so
  5% OCV on both clock paths costs 41 ps, and the capture registers sit 26 ps
  after the reference. The buffers gave 28 ps more than sign-off asks, most of
  it from the ECO's 28 ps margin (417 buffers in the ECO).
- The east refill bus's spine to channel copy (1,405): the tree clocked the
  channel registers 64 ps after the spine registers on the worst bits.
- Scan inputs (553): 268 came from the ECO's 3 ps extra uncertainty, which
  then stood on every clock.

From 9c8f7af on the tree stage clocks each refill bus's spine registers 25 ps
after its channel registers, by delay buffers at the spine's clock gate. The
spine-to-channel path is a plain copy with a cycle of setup to spare, and the
lead covers the clock wires' estimates, which read the east bus 27 ps apart
between placement and the global route (trial r27). The ECO's extra 3 ps stand
only at the input registers. A clock gate enabled from an input port drives
its registers through one buffer, and the delay that the second level took
moves ahead of the gate: ``m_axi_arready`` reaches the gate of the 45 AXI read
address registers 550 ps after the reference register, and the gate checks
its enable at its own clock pin, which the tree put 90 ps ahead of its
registers (+11.9 ps at SS in run r21, -27.7 ps in run r25).

Three causes of run r12's last misses are handled from run r13 on. In the
func and bist modes ``scan_out`` counts from ``clk``, so each chain's last
register is a ``clk`` port register: sign-off counted 498 of them where the
flow's port groups, without ``scan_out``, held 388, and the late one,
``u_counters.count_busy_cycles[27]`` at +69.8 ps, ends the chain of
``scan_out[63]``. The port groups of ``flow/top_clocks.tcl`` now take
``scan_out`` in, so the tree stage and the first ECO round balance and lift
those registers too. The tree stage's input-register lift emptied 14 leaves,
whose buffers stayed on their branch nets as load alone (one branch net drove
ten of them and one live leaf); such buffers are now removed, at the tree
stage and again in the ECO. The lifts' setup-slack gate compared
picoseconds with seconds and so lifted every register with positive slack;
it now keeps registers with under 60 ps, and run r12's global routing had
spent 772 hold buffers against setup on registers lifted with less. A lift
hangs its buffer only on a net that a buffer drives, never on a clock gate's
output: lifted there, four registers behind the AXI read clock gates came out
83 to 98 ps after the port registers' mean once routed. After its
repairs the third ECO round puts a repeater at the middle of every wire
longer than 60 um whose far end reads over 85% of its slew limit, gives a
register that hangs on a branch net of the tree a buffer of its own beside
it, and removes the clock buffers that the first round's lift left without a
load. A fourth round, with the third round's margins, repairs on the extracted
wires of those edits. Run r12's hold miss of 3.1 ps at FF from
``join1_ready`` into lane 1 is not covered by the third round's margin, which
stands at the input registers' clock pins; set again on the inputs as a -min
input delay, the margin moved the worst setup slack by 14 ps on the same
database and stopped the timing repair (GRT-0703), so it was left out.
