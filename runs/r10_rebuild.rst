r10: both levels from synthesis to GDS on a new machine
=======================================================

Both levels were built with ``make -j2 final-lane final-top`` from an empty
build folder, in a second checkout of commit d49c951 (whose flow and RTL
equal those of the later commits of this record). The machine of run r9 was
replaced before that run's ECO stage ended, and none of its databases
remained. Against run r9 the flow changed in two ways:

- The detailed routing of both levels, in the route and ECO stages, runs on
  ten threads; the other stages keep their counts (four in the lane, eight
  in the top's tree and global route). Each count is part of its stages'
  stamps.
- The top's route stage adds the Metal2 obstructions along the memories'
  long edges that the ECO stage of commit 63ba5a6 added, so that the
  route stage can end clean (``flow/memory_edges.tcl``, commit ac53329).

The lane's stages up to global routing gave the figures of run r7 (tree
+68.7 / +8.1 ps, global route +10.1 / +10.0 ps at SS); its detailed routing
differs from run r7's with the thread count.

Lane
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     -
     -
     - 444 s; utilization 49.3%, SLVT 16.5% of cells
   * - tree
     - +68.7
     - +8.1
     - 2,153 hold buffers; as run r7
   * - global route
     - +10.1
     - +10.0
     - 0 overflow; 63 slew buffers, 905 hold buffers; as run r7
   * - detailed route, extracted
     - -20.3
     - -4.2
     - 0 markers after 2,696 s on ten threads (run r7: 4,484 s on four); setup TNS -493.9 ps; 4 slew misses
   * - ECO, extracted
     - +14.8
     - +4.1
     - 26 slew buffers in 24 nets, 4 cells swapped to a faster Vt, 9 hold buffers; whole block rerouted clean in 2,051 s (run r7: 5,592 s)

The lane's two whole sign-off runs (``signoff run signoff/sju_lane.toml
--record`` and ``signoff/sju_lane_shift.toml``, at commit 7065128 in this
checkout with the build folder of the second checkout) both end in SIGNOFF
PASS:

.. code-block:: text

   SIGNOFF PASS sju_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sju_lane-shift: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup func  SS +14.8  TT +136.7  FF +181.4 ps     hold (every mode) SS +23.8  TT +15.6  FF +4.8 ps
   setup shift SS +233.1 TT +322.3  FF +367.6 ps     setup bist as func
   clock slew 43.6 ps at TT, port skew 42.9 ps, router markers 0, DRC 0 (18,713 stock markers), LVS clean
   IR union 0.38% (2.67 mV) at 22.56 mW; shift 0.23% (1.58 mV) at 12.41 mW
   32,694 placed cells, 4,988.0 um2 of cells, utilization 53.8%, die 74.304 x 146.340 um

Top
---

The top's synthesis, floorplan, scan replacement, placement and chains ran
again from the same files as run r8's. Its tree stage read the new lane
views (mean register latency 312.4 ps at SS, against 311.4 ps in run r9's),
and the lanes' balance took one round more than in run r9, so clk's
registers end at 786 ps at SS against run r9's 849.

.. code-block:: text

   lanes:            round 0: top 666.8 ps, lanes +42.5, -5.2, -106.9, -39.4
                     round 6: top 786.2 ps, lanes -10.3, -6.2, -1.9, -14.3
   lite clock, again: round 0: clk port registers 796.2 ps, lite_clk port registers 685.9 ps
                     round 2: clk port registers 796.2 ps, lite_clk port registers 790.6 ps   (4 buffers)
   input registers:  clk 317 lifted from 20 leaves, 8 leaves kept (they would lie 40 to 44 ps early)
                     lite_clk 37 lifted from 8 leaves
   port registers against all registers' mean (786.8 ps at SS): clk -42.3 to +24.3 ps, lite_clk -21.1 to +20.1 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - +5.4
     - +3.6
     - 286 slew buffers, 1,903 hold buffers for 783 endpoints (run r9: 26, the repair then stopped short)
   * - global route
     - +5.7
     - +10.0
     - 0 overflow; 72 slew buffers, 107 hold buffers
   * - detailed route
     -
     -
     - 1,995 s on ten threads, 3 markers left (below)
   * - detailed route, extracted
     - +18.5
     - -4.3
     - hold TNS -7.7 ps; 47 slew misses
   * - ECO, first round, extracted
     - +11.2
     - +0.5
     - 34 slew buffers in 142 nets, 51 resized, 22 hold buffers; every signal net rerouted, 0 markers, in 1,227 s

The route stage's 50 nm Metal2 obstructions along the memories' long edges
(commit ac53329) did not leave the router clean:

.. code-block:: text

   Short  M6  inst:u_lane1 net:net5884               (79.920, 32.960) - (80.811, 32.992)
   Short  M2  obstruction net:drain_data[494]        (206.878, 67.302) - (206.879, 67.320)
   Short  M2  obstruction net:drain_data[142]        (194.863, 14.526) - (194.868, 14.544)

Both Metal2 shorts are vias from Metal2 to Metal3 on the last Metal3 track
before an obstruction (x = 206.865 um, 63 nm from the memory ``g_ring[2]``
at 206.928), whose Metal2 end reaches 14 nm past the via's centre and so 1 nm
into the obstruction. In run r9, without the obstruction, the router had
used the next track out (206.901), and the same Metal2 end lay 13 nm from the
memory. The router places the via by its cut and misjudges its Metal2 end
beside an obstruction's edge, whichever obstruction it is. The ECO stage,
which reroutes every signal net, therefore takes the Metal2 obstructions out
and puts 100 nm Metal3 obstructions along the same edges (commit 7065128):
Metal3 runs upright, along the edges, so the last two Metal3 tracks, and the
vias on them, stay clear of each memory. The first ECO of this run, started
with the Metal2 obstructions, was stopped at its reroute for that change;
the route stage was not run again, and keeps its Metal2 obstructions and
its stamp.

Sign-off of the top after its first ECO round
---------------------------------------------

The final database that make built had a whole sign-off run in each IR case
(``signoff run -j 6 signoff/sju.toml --record`` and
``signoff/sju_shift.toml``, in this checkout with the build folder of the
second checkout, started at commit a4394f2 with run r8's pending rows):

.. code-block:: text

   SIGNOFF OPEN sju (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
   SIGNOFF OPEN sju-shift (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
   setup func  SS +16.8  TT +127.0  FF +183.0 ps     hold func  SS -1.4  TT +3.2  FF -0.8 ps
   setup shift SS +10.0  TT +120.1  FF +176.0 ps     hold shift SS +13.0 TT +13.5 FF +1.0 ps
   setup and hold in bist as in func
   hold/func/SS  desc_data[61] to u_desc_queue.mem_write_data_q[61]; 1 of 8964 endpoints, -1.4 ps in all
   hold/func/FF  m_axi_rdata[15] to u_axi_read.beat_data[15]; 2 of 8964 endpoints, -1.4 ps in all
   port skew 49.7 ps at SS (limit 50)
   clock slew 96.0 ps at TT at u_desc_queue.mem_write_data_q[19]/CLK, 49 of 3,365 clock pins over 60 ps
   slew 11 pins over at SS, worst wire8796/A 0.518 ns (limit 0.32); 10 at TT and FF
   router markers 0; DRC 0 on 155 of 774 windows (154,169 stock markers); LVS clean; equiv and rtl proved
   gatesim 24 of 24; crossings, constrained, exceptions, sdc, levels clean; mutants 29 of 30 and 19 of 20
   IR union 1.36% (9.51 mV, VSS) at 120.4 mW; shift 0.72% (5.07 mV, VDD) at 55.4 mW
   20,205 placed cells, 2,757.7 um2 of cells, utilization 76.0%; 115,606 cells at both levels

Against run r8, the tree stage of commit 9699425 mended every setup miss
(-45.0 ps at SS in r8) and every shift miss (hold -144.3 ps, setup -106.7
ps), and the port skew (62.2 ps); the route stage's and the ECO's markers
are gone. The hold buffers fell from 8.18% to 7.44% of the top's cell area.
What is left:

- The clock slew at 49 lifted input registers: the buffer of each lifted
  group stood beside the leaf's parent buffer, and a BUFx8 drove up to 20
  registers over 77 um of wire (``lift_25``, 34.7 x 34.0 um). Commit 701adf6
  puts it at the centre of its registers.
- 11 slew pins, all at the far ends of wires of about 160 um that carry lane
  0's outputs from its north edge down the channel beside it to the
  registers under the lanes (``u_refill_west.spine_data``), each driven by a
  BUFx2 that the first ECO round placed on global-route estimates.
- Hold -1.4 ps at SS and -0.8 ps at FF on three input paths, which the
  flow's own timing read at +0.5 ps. The flow counts the ports' budgets from
  a mean register that it picks with both corners loaded.

Commit a4394f2 adds a second ECO round on the first round's database, which
repairs on the extracted wires and times hold with 3 ps more uncertainty.
A build of it in a third checkout was stopped after its first round, when the
tree stage's change came: both are built together in run r11.

The top's two mutant survivors are those that the README lists: the lane
BIST march's ``running`` stuck at 1 in its write strobe, which writes zeros
while idle (equivalent), and the descriptor BIST's fail flag stuck at 0 (a
mismatch needs a faulty memory; the netlist BIST simulation's planted fault
covers the flag on the netlist).

The project's own checks on this top and the lane of this run:

.. code-block:: text

   PASS netsim-scan (192 s): 128 chains, lengths 232 to 233 as in chains.json, frame timing as specified
   PASS netsim-bist (168 s): 13 macros, every row written and read, mbist_fail low
   PASS netsim-reset (72 s): 20 control bits known after every reset, handshake outputs low in reset (gate, rtl)
   targets: 15 passed, 0 failed
     slvt_share_sju_lane 15.5% (5056 of 32694)    hold_buffers_sju_lane 4.48% (223.58 of 4987.98 um2, 3067 cells)
     slvt_share_sju 11.2% (2264 of 20205)         hold_buffers_sju 7.44% (205.29 of 2757.75 um2, 2816 cells)
     ir_drop_sum_union 1.739% (top 1.358% on VSS, lane 0.381% on VDD)
     ir_drop_sum_shift 0.950% (top 0.725% on VDD, lane 0.226% on VSS)
   FAIL flat-timing, setup and hold WNS (TNS) in ps:
     func  SS  -20.5 (-24.8) / -2.9 (-4.3)   desc_bist_select into lane 0's u_control.st_busy; desc_data[61]
     func  TT +122.0        / +3.1           PASS
     func  FF +177.4        / -4.5 (-21.3)   lane 1's rq_data[9] into the top's rq_data_q[29]
     shift SS  -20.5 (-24.8) / +13.0; TT +120.1 / +13.5 PASS; FF +176.0 / +4.9 PASS
     bist  SS and FF as func
   chain description: 128 chains, lengths 232 to 233, equal to doc/scan_chains.rst

The chain description was written by ``scripts/chain_doc.py`` run directly,
since ``make chain-doc`` in a checkout of a later commit would first rebuild
the top from its tree stage; the same goes for ``make handoff``, which was
not run. ``make ir-maps`` drew the IR maps under ``runs/img/`` from these
sign-off runs.

Flat timing's setup miss runs into lane 0's ``mbist_en`` pin, which the
lane's constraints hold constant, so that sign-off does not time it (run r11's
record traces it): in the flat netlist the top's buffer drives the pin over a
long wire, and the lane's first inverter behind it (``u_lane0/_26751_``,
INVx1) then takes 349 ps.
