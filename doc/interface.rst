Linden-SJU interface
====================

This document specifies what is seen at the ports and registers of ``sju``
and of its lane partition ``sju_lane``. The testbench and the reference model
are written from it. Every number that a test needs is given here once.

Clocks and resets
-----------------

``clk`` is the core clock (1.0 GHz). ``lite_clk`` is the register clock
(500 MHz), taken from the same source, with its rising edges on every other
rising edge of ``clk`` at the ports. The two are timed as synchronous clocks.

``rst_n`` resets the core domain and ``lite_rst_n`` the register domain. Both
are active low and may be asserted and released at any time, independently.
Each reset must hold its pin low for at least four rising edges of ``clk``
(``rst_n``) or three rising edges of ``lite_clk`` (``lite_rst_n``). Each
passes a two-stage synchronizer in its own domain, so the top's logic leaves
reset on the third rising edge of its clock after the pin rises and the lanes,
whose resets come from a top register, on the fourth.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Event
     - Core domain (lanes, job queue, fetch engine, return buffer, counters)
     - Register domain (AXI4-Lite slave, control and error registers, ``irq``)
   * - ``rst_n`` low
     - Cleared. Queued and running jobs are lost, partial descriptor jobs
       too. Counters read zero.
     - Keeps its state. Error bits and ``irq`` keep their values.
   * - ``lite_rst_n`` low
     - Keeps running. Jobs complete and their streams are sent.
       Error events that occur during the lite reset are lost.
     - Cleared. Reads and writes in flight are dropped.

While a domain is in reset, its ports accept nothing. The handshake outputs of
a domain are forced low by that domain's raw reset pin in the same cycle, with
no clock edge needed:

* core: ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``join0_valid``
  to ``join3_valid``;
* register: ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
  ``s_axil_arready``, ``s_axil_rvalid``.

They stay low until the domain's logic has left reset. Each ready rises at the
third edge of its domain's clock after the pin rises, so a transfer that
waited through the reset is taken at the fourth. The AXI4 read port shares
``rst_n`` with the fabric, so no R beat from before a core reset arrives after
it. A transfer that is offered while its domain is in reset is neither
accepted nor lost by the unit: it simply waits.

Top-level ports
---------------

.. list-table:: Ports of ``sju``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``lite_clk``
     - in
     - 1
     -
     - Core and register clocks
   * - ``rst_n``, ``lite_rst_n``
     - in
     - 1
     -
     - Active-low resets, asynchronous to be asserted, synchronized inside
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - clk
     - Descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - clk
     - Descriptor beat
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - clk
     - AXI4 read address handshake
   * - ``m_axi_araddr``
     - out
     - 48
     - clk
     - Byte address of a 32-byte block, bits 4:0 zero
   * - ``m_axi_arid``
     - out
     - 2
     - clk
     - Lane number
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - clk
     - AXI4 read data handshake
   * - ``m_axi_rdata``
     - in
     - 256
     - clk
     - Read data, coordinate k of the block in bits 32k+31:32k
   * - ``m_axi_rid``
     - in
     - 2
     - clk
     - Lane number of the beat
   * - ``m_axi_rresp``
     - in
     - 2
     - clk
     - OKAY (0) or EXOKAY (1) are good, SLVERR (2) and DECERR (3) are errors
   * - ``joinK_valid``, ``joinK_ready``
     - out, in
     - 1
     - clk
     - Join stream K handshake (K = 0 to 3)
   * - ``joinK_data``
     - out
     - 304
     - clk
     - Join beat of lane K
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - lite_clk
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - lite_clk
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - lite_clk
     - AXI4-Lite write response, always OKAY
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 12
     - lite_clk
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - lite_clk
     - AXI4-Lite read data, always OKAY
   * - ``irq``
     - out
     - 1
     - lite_clk
     - Interrupt, active high, a level from a register
   * - ``test_mode``
     - in
     - 1
     - static
     - High for scan shift and capture, low for functional and BIST operation
   * - ``scan_en``
     - in
     - 1
     - async
     - Scan enable, synchronized inside and applied between frames
   * - ``scan_in``, ``scan_out``
     - in, out
     - 128 each
     - shift clocks
     - Scan chain data; chain ``i`` starts in lane 3 and ends at the top
   * - ``scan_frame``
     - out
     - 1
     - clk
     - High in the ``clk`` cycle of each ``shift_top`` pulse
   * - ``mbist_en``
     - in
     - 1
     - static
     - Memory BIST mode, held from before ``rst_n`` rises
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - clk
     - BIST of all 13 macros finished, and any of them failed

The unit drives no ARLEN, ARSIZE, ARBURST, ARCACHE, ARPROT or RLAST. Every read
is a single 32-byte beat, so the interconnect ties ARLEN to 0, ARSIZE to 5 and
ARBURST to INCR, which are the AXI4 defaults for absent signals. AWPROT and
ARPROT of the AXI4-Lite port are not used.

Jobs and descriptors
--------------------

A job is exactly 64 beats on the descriptor port, fiber 0 first. Fiber ``f``
is leaf ``f % 16`` of lane ``f / 16``.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - ``base``, byte address of coordinate 0, a multiple of 4 (bits 1:0 are ignored)
   * - 63:48
     - ``length`` in coordinates, 0 to 65,535
   * - 64
     - ``active``, the fiber takes part in the job
   * - 65
     - ``op``, 0 for union and 1 for intersection, read from beat 0 only
   * - 127:66
     - reserved, written as zero and ignored

The unit holds up to four jobs, counting the ones that are running. A job is
started once its 64th beat has been accepted. Jobs take the four descriptor
slots in turn (0, 1, 2, 3, 0, ...), because slots are freed in job order. ``desc_ready`` is low while four
jobs are held, in every cycle in which a higher-priority access has claimed
the descriptor memory's port for the next cycle (every cycle of a lane's 16
setup reads among them), in reset and while ``mbist_en`` is high. A job
counts as held from the cycle after its 64th beat is accepted. Jobs run in the order of their
descriptors in every lane. A lane starts its part of the next job as soon as
it has finished its part of the previous one, so lanes may be up to three jobs
apart. A job slot is freed once every lane has finished its part.

Memory reads
------------

An active fiber with ``length`` n > 0 at ``base`` spans
``ceil((base[4:2] + n) / 8)`` blocks of 32 bytes, the first at
``{base[47:5], 5'b0}``. A fiber of length 0 or an inactive fiber spans no
block and is never read. A fiber whose last byte, ``base + 4n - 1``, lies
above ``2^48 - 1`` is flagged as a range error, is treated as empty and is
never read. Every block of every other active fiber is read exactly once, in
address order within the fiber. Blocks of different fibers may interleave in
any order. Each read is one AR beat with ``m_axi_arid`` equal to the lane
number. ``m_axi_rready`` is high whenever the core domain is out of reset and
not in BIST, because a read is issued only when the return buffer has room
for its beat.

A beat with RRESP SLVERR or DECERR ends its fiber before that block. The
coordinates of earlier blocks are used, the block's data and every later beat
of the same fiber are discarded, and no further block of that fiber is
requested. Blocks already requested are still accepted and discarded. The
lane's read-error flag and the sticky ``ERROR.READ`` bit of the lane are set.
A beat that is discarded because its fiber has already ended sets nothing,
whatever its RRESP. An error beat of a block after an order error sets the
read-error flag and ``ERROR.READ`` if it arrives before the lane has found
the order error, so the flag then depends on timing.

Coordinates within a fiber must increase strictly. A coordinate that is not
greater than the previous one of its fiber ends that fiber before it, and sets
the lane's order-error flag and the sticky ``ERROR.ORDER`` bit. Any block
already requested for the fiber is still read and discarded.

Since a lane requests up to four blocks of a fiber ahead, the reads after an
error depend on timing. After an error in block b of a fiber, blocks b+1 to
b+4 of that fiber may be read, each at most once and in order, and no later
block is read. Without an error the set of reads is exact.

Join streams
------------

Lane K sends stream K. For every job, it sends one header beat, then its
groups in increasing coordinate order, then one terminator beat. A group beat
has a non-zero leaf mask. Header and terminator are control beats, whose mask
is zero.

.. list-table:: Group beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``coord``, the coordinate
   * - 47:32
     - ``mask``, bit i set when leaf i's fiber holds ``coord``
   * - 48+16i+15 : 48+16i
     - ``pos[i]``, index of ``coord`` in leaf i's fiber (coordinate 0 is
       index 0), zero where ``mask[i]`` is clear

.. list-table:: Control beat (``mask`` is zero)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - zero
   * - 47:32
     - zero
   * - 48
     - ``kind``, 0 for the header and 1 for the terminator
   * - 49
     - ``op`` of the job
   * - 65:50
     - ``active``, the lane's active-leaf mask from the descriptors
   * - 66
     - ``read_error``, a read of one of the lane's fibers returned an error
       (terminator only, zero in the header)
   * - 67
     - ``order_error``, one of the lane's fibers did not increase (terminator only)
   * - 68
     - ``range_error``, one of the lane's active fibers runs past the address space
       (terminator and header)
   * - 70:69
     - ``slot``, the job slot (0 to 3) that held the job's descriptors
   * - 303:71
     - zero

In union mode, every distinct coordinate of the lane's active fibers gives one
group. In intersection mode, a group is sent only when its mask equals the
lane's active mask, so every active fiber holds the coordinate. A lane with no
active fiber sends only the header and the terminator in either mode, and the
combine unit tells it from an empty intersection by the ``active`` field.
The semantics are those of the union and intersection stream operations of
the SparseCore paper (section "How SparseCore turns sparse computation into
stream set operations").

``joinK_valid`` and ``joinK_data`` follow the usual valid/ready rules: once
valid is high, the beat is held until it is taken. ``joinK_ready`` may toggle
in every cycle, and each beat is sent exactly once. A lane that is not held
up by its memory or its stream sends one beat per cycle.

Latency
-------

A coordinate read from a lane's prefetch memory reaches the lane's output
register at most 11 cycles later when nothing contends (the pipeline takes 8).
Seen at the ports, the join beat of a group appears at most 24 cycles after
the R handshake of the last block that the group needs, when every stream is
ready, no other beat is in flight and the return buffer is empty. This covers
a group of all 16 leaves.

Registers
---------

The AXI4-Lite slave decodes ``s_axil_awaddr[11:2]`` and
``s_axil_araddr[11:2]``. Addresses that no register uses, and bits outside the
fields of the map, read as zero and ignore writes. Write strobes are honoured
per byte. Every response is OKAY. The slave accepts one write and one read at
a time. A write and a read that reach one register in the same cycle are both
carried out, and the read returns the value before the write. A write's
address and data may come in either order or together.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - register
     - 0x534A_0100
   * - 0x004
     - ``STATUS``
     - RO
     - core
     - [2:0] jobs held (0 to 4), [7:4] lane K busy, [8] BIST done, [9] BIST failed
   * - 0x008
     - ``ERROR``
     - W1C
     - register
     - [3:0] read error of lane K, [7:4] order error, [11:8] range error; sticky
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - register
     - [0] error interrupt, [1] job interrupt; reset 0
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - register
     - [0] any ``ERROR`` bit set (read only), [1] a job was retired (sticky)
   * - 0x014
     - ``JOBS``
     - RO
     - core
     - Jobs retired since the core reset, wrapping at 2^32
   * - 0x018
     - ``ELEMENTS``
     - RO
     - core
     - Coordinates merged by the four lanes (group masks' popcounts, dropped
       groups included), wrapping at 2^32
   * - 0x01C
     - ``BEATS``
     - RO
     - core
     - Group beats taken on the four streams, control beats excluded
   * - 0x020
     - ``BUSY_CYCLES``
     - RO
     - core
     - Core cycles in which at least one lane held a job

``irq`` is ``(IRQ_STATUS[0] & IRQ_ENABLE[0]) | (IRQ_STATUS[1] &
IRQ_ENABLE[1])``, registered. An error event and a write of 1 to the same
``ERROR`` bit in the same cycle leave the bit set, and so do a job's
retirement and a write of 1 to ``IRQ_STATUS[1]``. Core-domain fields are read
as they stand at the ``lite_clk`` edge that samples them. A core reset clears
the core-domain registers, and a register reset leaves them.

Shared resources
----------------

.. list-table:: Requests that can meet
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Descriptor memory (one port)
     - address read for a request, job-setup read, descriptor write
     - In that order of priority. ``desc_ready`` is low in a cycle whose
       port is taken, so a descriptor beat is never lost.
   * - Return-buffer memory of a lane (one port)
     - write of an R beat, drain read toward the lane
     - The write wins. The drain reads in a later free cycle.
   * - West refill bus (lanes 0 and 1), east refill bus (lanes 2 and 3)
     - beats for either lane of the pair
     - One beat a cycle, the lanes alternate when both have beats and credit.
       The order between the two lanes is free; within a lane it is the
       order of its R beats.
   * - AR channel
     - requests of the four lanes
     - Round robin. The order between lanes is free; within a lane it is
       the lane's request order, which is the block order within each fiber.
   * - Job setup reads (descriptor queue)
     - lanes waiting for their next job's setup
     - One lane's 16 setup beats at a time. The order among waiting lanes is
       free; no lane waits more than three setups.
   * - Lane prefetch memories (one read port each)
     - reads for the 16 leaf heads
     - Round robin over the leaves that have room. Order is free.
   * - A transfer during or just after a reset
     - any port
     - Waits with ready low during reset, accepted in the first cycle with
       ready high after it.
   * - Descriptor port and job retirement
     - a new job's beats while another job retires
     - A slot freed in a cycle can take beats from the next cycle on.

Test and BIST
-------------

In functional and BIST operation ``test_mode`` is low and every group clock
passes ``clk``. With ``test_mode`` high, the test controller runs the scan
sequence. ``scan_en`` is synchronized by two ``clk`` flip-flops. A rise of the
synchronized enable starts a shift: after eight idle cycles, frames of five
``clk`` cycles follow, each giving one pulse of ``shift_top``, ``shift_lane0``,
``shift_lane1``, ``shift_lane2`` and ``shift_lane3`` in that order, one a cycle.
``scan_frame`` is high in the cycle of each ``shift_top`` pulse. The tester
changes ``scan_in`` once a frame, within 2 ns of that pulse's clock edge, so
that lane 3 takes it at the frame's last pulse, and reads ``scan_out``, which
the ``shift_top`` pulse changes, by the end of the frame. A fall of the
synchronized enable ends the shift after the current frame. Eight idle cycles
later, exactly one capture pulse goes to all five groups in the same ``clk``
cycle, and the controller then idles until ``scan_en`` rises again. Reset pins
bypass their synchronizers while ``test_mode`` is high, so the tester holds
the unit out of reset through the pins. While the core reset is asserted in
test mode all five group clocks pass ``clk``, so synchronous resets act.

.. list-table:: Scan sequence, with ``scan_en`` changing between edges e0 and e1
   :header-rows: 1

   * - Event
     - ``clk`` edge
   * - internal scan enable rises after a rise of ``scan_en`` (R)
     - e4
   * - first ``shift_top`` pulse, ``scan_frame`` high in the cycle that it starts
     - R + 8 = e12, then one frame every five edges
   * - last ``shift_lane3`` pulse after a fall of ``scan_en`` (L)
     - the first ``shift_lane3`` pulse at or after e3
   * - internal scan enable falls
     - L + 1
   * - capture pulse to all five groups
     - L + 9

A change of ``scan_en`` close to e1 may be seen one edge later, and every edge
in the table then moves by one. A fall of the enable during the eight settling
cycles still shifts one whole frame. A rise before the capture pulse does not
cancel it. If the synchronized ``scan_en`` is still high in the cycle after
the capture pulse (C), the internal enable rises at C + 2 and the first
``shift_top`` pulse comes at C + 10. Otherwise no shift follows until
``scan_en`` rises again.

With ``mbist_en`` high while ``rst_n`` rises, the unit runs March C- on all 13
macros at the core clock, the lanes' pairs of 128x64 memories and the top's
five macros at once. ``mbist_done`` rises when all have finished and
``mbist_fail`` is high with it when any read mismatched. Both hold until the
next core reset. While ``mbist_en`` is high ``desc_ready``, ``m_axi_arvalid``
and every ``joinK_valid`` stay low. BIST is left only through a core reset
with ``mbist_en`` low.

Lane partition ports
--------------------

Every lane output comes from a register, and every lane input reaches a
register through a few gates at most, except ``join_ready``, which drives the
enables of the lane's two-entry output buffer directly.

.. list-table:: Ports of ``sju_lane``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Lane group clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a top register
   * - ``js_valid``, ``js_data``
     - in
     - 1, 42
     - Job setup, one beat a leaf, leaf 0 first, only while the lane is idle
   * - ``job_done``
     - out
     - 1
     - One-cycle pulse when the lane has finished its job
   * - ``rq_valid``, ``rq_data``
     - out
     - 1, 20
     - Block request: [13:0] block index within the fiber, [17:14] leaf, [19:18] job slot
   * - ``rq_credit``
     - in
     - 1
     - Returns one request credit; the lane starts with 4
   * - ``rf_valid``, ``rf_data``, ``rf_error``
     - in
     - 1, 256, 1
     - Refill beat, in request order, with its error flag. The two lanes of a
       side share ``rf_data`` and ``rf_error`` and have a ``rf_valid`` each
   * - ``rf_credit``
     - out
     - 1
     - Returns one refill credit; the top starts with 2
   * - ``join_valid``, ``join_ready``, ``join_data``
     - out, in, out
     - 1, 1, 304
     - Join stream, wired to the top's ``joinK_`` ports
   * - ``st_elements``
     - out
     - 5
     - Coordinates that left the tree in the cycle, 0 to 16 (the popcount of a
       group's mask, dropped groups included)
   * - ``st_read_error``, ``st_order_error``, ``st_range_error``
     - out
     - 1 each
     - One-cycle pulses when the lane sets its flag
   * - ``st_busy``
     - out
     - 1
     - A lane holds a job, and ``st_busy`` is high, from the cycle after its
       first setup beat until ``job_done`` rises.
       ``STATUS[7:4]`` shows it a cycle later, and ``BUSY_CYCLES`` counts it
       three cycles after that.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 128, 128
     - Internal scan enable and the lane's chain segments
   * - ``mbist_en``
     - in
     - 1
     - BIST mode, a level from a top register
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - The lane's BIST has finished, and failed

.. list-table:: Job setup beat ``js_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``length``, zero for an inactive or range-flagged fiber
   * - 29:16
     - ``blocks``, the fiber's block count, zero for an inactive, empty or range-flagged fiber
   * - 32:30
     - ``offset``, ``base[4:2]``, the first coordinate's word in its block
   * - 33
     - ``active``
   * - 34
     - ``op`` of the job
   * - 35
     - ``range_error`` of this fiber, only for an active fiber of non-zero length
   * - 37:36
     - ``slot``, job slot
   * - 41:38
     - ``leaf``

A lane is idle after reset. It takes the 16 setup beats of a job, sends the
header, requests and merges its fibers, sends the terminator once every block
it requested has returned, and pulses ``job_done`` once the terminator has
been taken, so no beat of an old job can reach the next one. The top sends
the next setup only after ``job_done``. Setup beats may have gaps, because
the descriptor memory's port is shared with the fetch engine. The top keeps
``blocks`` equal to ``ceil((offset + length) / 8)`` for a fiber it reads, and
the lane counts blocks from ``blocks``. The top addresses block ``b`` of leaf
``l`` in job slot ``s`` by reading descriptor row ``64s + 16K + l`` and
issuing ``{base[47:5] + b, 5'b0}``.
