r12: the top on lane views with pin slew limits, an ECO that estimates its own nets
====================================================================================

The top was built with ``make final-top`` in a checkout of commit dd869fe
(its ECO stage at 26e36bc), with a copy of run r10's lane: the lane's
physical stages are run r10's and only its views were written again. Against
run r11:

- The lane's views keep the arcs of ``mbist_en``, give every pin the kit's
  slew limit of its corner (320 ps), and are written before anything times
  the lane (19cbc1b, 211b663). The last point moved every clock-to-output arc
  6 to 19 ps earlier (a view error that hid hold at the top).
- In shift the top's functional inputs count from ``shift_top`` (211b663).
- The top's flow counts the lanes' arcs early at 0.875 (dd869fe).
- The tree stage moves port registers more than the tolerance after the
  port registers' mean one level up (19cbc1b) and stops the lanes' balance
  once a buffer's swing leaves no closer whole number of buffers (3694c5e).
- The ECO estimates the nets that it makes at 1.5 times the platform's wire
  resistance and capacitance, and its first round moves port registers that
  the routed clock puts late one level up (e886e13, 26e36bc).

Two tries stopped early. The first stopped in the tree stage after 20 rounds
of the lanes' balance, whose middle swung between -13 and +13 ps because a
root buffer moved the lanes 23 to 26 ps against the step of 20 (3694c5e
mends it). The second put 34 ps of hold uncertainty on the 156 registers that
the lanes' outputs reach, which also covered their scan inputs: 2,789 hold
buffers at the tree stage against run r11's 1,998. It was stopped at global
routing, and the margin became the early derate on the lanes' arcs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - +71.4
     - +9.7
     - 1,375 buffers in 576 nets (run r11: 1,168 in 538), from the lanes' pin limits
   * - tree
     - -12.4
     - +8.8
     - lanes balanced at round 7, +4.9 to +18.7 ps (run r11: -10.3 to -1.9); 3 late port registers moved; 2,425 hold buffers (run r11: 1,998)
   * - global route
     - -25.5
     - +4.8
     - 0 overflow; setup repair on 71 endpoints removed 38 buffers, 772 hold buffers followed (run r11: 64); 11.03% of cell area in hold buffers
   * - detailed route
     -
     -
     - 1,199 s on ten threads, 0 markers
   * - detailed route, extracted
     - -4.3
     - +1.2
     - 18 slew misses (run r11: 45)
   * - ECO, first round, extracted
     - -4.1
     - +0.9
     - 124 buffers in 66 nets, 10 resized; 3 port registers at +57 ps moved up; 0 markers
   * - ECO, second round, extracted
     - -5.3
     - +0.8 (13 ps uncertainty)
     - 6 slew misses at the start; 29 buffers in 19 nets, 7 hold buffers; 0 markers; both rounds 2,561 s

At global routing the input paths into the lifted input registers were short
of setup and hold at once: ``m_axi_rdata[177]`` reached
``u_axi_read.beat_data[177]`` through six hold buffers, and the register's
clock at SS came 176 ps before the input budgets' reference (691.7 against
867.4 ps). The setup repair took hold buffers out and the hold repair put
them back. The tree stage had the lifted groups 40 ps before the mean on
placement estimates.

.. image:: img/sju_routed_r12.png
   :alt: Routed top of run r12

Sign-off
--------

Whole runs of ``signoff/sju.toml`` and ``signoff/sju_shift.toml`` on ``-j 7``
in a checkout of commit 142270e with this build folder, after whole runs of
both lane configurations there (SIGNOFF PASS, 29 passed each, figures as run
r10):

.. code-block:: text

   SIGNOFF OPEN sju (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
   SIGNOFF OPEN sju-shift (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
   setup func  SS +15.0  TT +122.7  FF +182.0 ps   hold func  SS -8.0 (4 endpoints)  TT -3.7 (2)  FF -7.0 (33, -80.0 in all)
   setup shift SS +75.4  TT +235.5  FF +327.0 ps   hold shift SS +26.9  TT +16.9  FF +3.8 ps
   setup and hold in bist as in func
   hold/func/SS desc_data[65] to u_desc_queue.mem_write_data_q[65]; hold/func/FF m_axi_arready to u_axi_read.m_axi_arvalid
   port skew 70.3 ps at SS: u_counters.count_busy_cycles[27] at 782.5 ps, mean 712.2 ps; 4 of 498 over 50 (62.2 at TT, 57.8 at FF)
   clock slew 106 ps at TT at u_desc_queue.mem_write_data_q[26] (1 of 3,365 pins over 60)
   slew 5 pins over at SS, worst wire10427/A 0.394 ns (limit 0.32)
   router markers 0; DRC clean; LVS clean; equiv and rtl proved; gatesim, crossings, constrained, exceptions, sdc, levels, goals clean
   mutants 29 of 30 and 19 of 20; coverage 99.6% and 99.4%
   IR union 1.57% (11.0 mV, VSS) at 120.4 mW; shift 0.67% (4.7 mV, VDD) at 55.4 mW
   2,959.7 um2 of cells; 4,439 hold buffers, 10.93% of cell area (target under 8%)

Flat timing (``make flat-timing`` in that checkout), WNS in ps:

.. code-block:: text

   func  SS  setup +5.5   hold -3.8 (TNS -5.2)   desc_data[65] into u_desc_queue.mem_write_data_q[65]
   func  FF  setup +171.8 hold -0.6              m_axi_arready into u_axi_read.m_axi_arvalid
   func  TT  setup +112.0 hold +1.6              PASS
   shift SS +23.0 / +30.3, TT +153.7 / +16.1, FF +198.6 / +3.8   PASS
   bist  as func
   crossings of a lane's boundary: hold +37.3 (SS), +15.0 (TT), +2.1 (FF); setup +23.0 (SS)

Against run r11:

- Flat timing's setup miss through lane 0's ``mbist_en`` is gone (-35.3 to
  +5.5 ps at SS), and so is its hold miss from the lanes' request outputs
  (-4.7 to +2.1 ps on the crossings at FF).
- Shift setup passes (-1.8 to +75.4 ps), and func setup at SS rose from +6.4
  to +15.0 ps.
- Signal slew: 8 pins over at up to 0.516 ns became 5 at up to 0.394 ns.
  They are the same kind: lane 0's scan outputs carried 155 um down the
  channel beside it by one BUFx16f at its north end. The ECO's
  ``repair_design`` sized the driver on its estimates but placed no repeater
  along the wire.
- New misses: hold at the inputs (-8.0 ps at SS, -7.0 ps at FF, 33
  endpoints), one lifted register's clock slew (106 ps at TT), port skew at a
  register that the flow does not count as a ``clk`` port register
  (``u_counters.count_busy_cycles[27]`` reaches the AXI4-Lite read data:
  sign-off counts 498 ``clk`` port registers, the tree stage 388), and hold
  buffers at 10.93% of cell area.

The tree stage and global routing decided most of this: the tree came out
with the port registers' leaves from -12.9 to +51.6 ps of their mean before
the lift (run r11: -11.5 to +8.9), and global routing's repair exchanged
hold buffers with setup on the lifted input registers.

Third ECO round
---------------

The second round's own timing, with 13 ps of hold uncertainty, read +0.8 ps
on the input paths that sign-off read at -8.0 ps (SS) and -7.0 ps (FF): the
flow takes the input budgets' reference register with both corners loaded,
sign-off at each corner alone. A third round (``flow/eco_top_round3.tcl``,
commit 4f85500) repairs with 15 ps more hold uncertainty at the 384
registers that capture the top's inputs. It ran by hand on this run's routed
database with the command that make gives the stage (the make stage runs all
three rounds since 4f85500), followed by the final stage's extraction and
stream:

.. code-block:: text

   hold uncertainty 13 ps on every clock, 28 ps at 384 input registers
   extracted: 5 slew misses, setup -5.3 ps, hold -11.8 ps (at 28 ps)
   15 buffers in 11 nets; 431 hold endpoints, 43 hold buffers (the 1% limit of the round)
   after routing: 0 violations, 0 nets without wires; setup -3.3 ps, hold -7.8 ps (at 28 ps)

Its whole sign-off runs, in a fifth checkout with a copy of this build folder
(the record below is of the second pair, with ``--record``; the first pair,
without it, failed only ``record`` on the new cell area):

.. code-block:: text

   SIGNOFF OPEN sju: 27 passed; open: slack, clocks, electrical
   SIGNOFF OPEN sju-shift: 27 passed; open: slack, clocks, electrical
   setup func  SS +17.3  TT +124.3  FF +184.8 ps   hold func  SS +3.8  TT +2.2  FF -3.1 (2 endpoints, -5.0 in all)
   setup shift SS +77.8  TT +236.7  FF +328.3 ps   hold shift SS +30.3  TT +16.6  FF +3.6 ps
   hold/func/FF  join1_ready into u_lane1/join_ready
   port skew 69.8 ps at SS (u_counters.count_busy_cycles[27] at 778.5 ps, mean 708.7 ps; 61.8 at TT, 57.5 at FF)
   clock slew 105.4 ps at TT at u_desc_queue.mem_write_data_q[26]
   slew 5 pins over at SS, worst wire10427/A 0.386 ns (limit 0.32)
   router markers 0; DRC clean; LVS clean; equiv, rtl, gatesim, crossings, constrained, exceptions, sdc, levels, goals clean
   mutants 29 of 30 and 19 of 20
   IR union 1.57% (11.0 mV, VSS) at 120.5 mW; shift 0.67% (4.7 mV, VDD) at 55.4 mW
   2,994.9 um2 of cells; 4,871 hold buffers, 11.86% of cell area (target under 8%)

The project's own checks on this database and run r10's lane, in that
checkout (``make flat-timing netsim-scan netsim-bist netsim-reset
chain-doc targets``; the IR maps under ``runs/img/`` are this database's):

.. code-block:: text

   PASS flat-timing, setup and hold WNS in ps, every mode and corner:
     func, bist  SS +8.2 / +12.4   TT +112.2 / +8.5   FF +172.6 / +2.1
     shift       SS +20.3 / +30.3  TT +149.6 / +16.1  FF +194.7 / +3.6
     crossings of a lane's boundary: setup +20.3 (SS), hold +39.8 (SS), +14.8 (TT), +2.1 (FF)
   PASS netsim-scan: 128 chains; 29,715 of 29,715 captured bits as in the synthesized netlists (7,655 changed)
   PASS netsim-bist: 13 macros, every row written and read, mbist_fail low
   PASS netsim-reset: 20 control bits known after every reset (gate, rtl)
   PASS chain-doc: 128 chains, lengths 232 to 233, equal to doc/scan_chains.rst
   FAIL targets: 14 passed, 1 failed
     hold_buffers_sju 11.86% (355.10 of 2994.89 um2, 4871 cells)   slvt_share_sju 10.1% (2304 of 22826)
     ir_drop_sum_union 1.951% (top 1.570% on VSS, lane 0.381% on VDD)
     ir_drop_sum_shift 0.896% (top 0.671% on VDD, lane 0.226% on VSS)

``make -j4 handoff`` in that checkout built every hand-off view from this
database and run r10's lane: LEF, Liberty at SS, TT and FF, GDS, netlist and
SPEF of both levels, 18 stand-alone SDC files, the chain description and the
IR maps, 41 files in its MANIFEST. All 27 of its checks pass (each view held
to its database and to the sign-off reports; each SDC gives the worst slack
of the constraints in a fresh session, for example func FF hold -3.07 ps
at the top). It took about six minutes on four jobs.

Flat timing passes for the first time: the path through lane 0's
``mbist_en`` meets setup at SS, and the crossings of the lanes' boundaries
meet hold at FF. Sign-off's last hold miss, ``join1_ready`` into lane 1's
pin at FF, is one that flat timing of both netlists reads as met: the lane's
view holds the pin to a scalar hold constraint taken at an ideal edge.

Left open, each in ``signoff/pending``:

- Port skew. Sign-off counts 498 ``clk`` port registers and the tree stage
  388: ``u_counters.count_busy_cycles[27]`` is clocked by ``clk`` and reaches
  the AXI4-Lite read data, whose ports ``flow/top_clocks.tcl`` lists under
  ``lite_clk``, so neither the tree stage nor the ECO sets it. The tree stage
  should group port registers by their own clock over all ports.
- One clock pin at 105.4 ps of slew at TT: the tree builder hung
  ``u_desc_queue.mem_write_data_q[26]`` directly on a branch net about 50 um
  from its BUFx12 driver, which the far-sink step does not look at.
- Five slew pins on lane 0's scan outputs down the channel: the ECO's
  ``repair_design`` sizes the north-end driver on its estimates (which read
  the wire correctly at 1.5 times the platform's RC) but places no repeater
  along it. A maximum wire length for the ECO's repair, or a placement of
  the receiving scan cells near lane 0's north edge, is the next step.
- Hold buffers at 11.86% of cell area against the target of under 8%: the
  tree came out with 2,425 hold buffers (run r11: 1,998), and global routing
  exchanged 772 more with setup repair on the lifted input registers.
