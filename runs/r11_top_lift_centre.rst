r11: the top from its tree stage, lifted groups at their registers' centre, two ECO rounds
=========================================================================================

The top was built with ``make final-lane final-top`` from its tree stage to
GDS, in a fourth checkout of commit 701adf6 (the ECO stage at e801f20), with
a copy of run r10's build folder: the lane and the top up to its chains are
run r10's. Against run r10:

- The tree stage puts each lifted input-register group's buffer at the
  centre of its registers, in place of beside the leaf's parent buffer
  (701adf6).
- The ECO stage runs a second round on the first round's database, which
  repairs on the first round's extracted wires and times hold with 3 ps more
  uncertainty (a4394f2, e801f20).

The first build of the ECO stage stopped at the start of its second round,
whose check of the constraints' hold uncertainty refused them through a
pattern in which ``[all_clocks]`` read as a character class; make deleted the
first round's database with it. The stage ran again from its start at
commit e801f20.

Tree stage and routing
----------------------

The lanes', the lite clock's and the port registers' balance gave run r10's
figures. The lift:

.. code-block:: text

   clk: 330 input registers lifted from 26 leaves, 2 leaves kept (they would lie 40.0 and 42.6 ps early)
   lite_clk: 37 input registers lifted from 8 leaves, 0 leaves kept
   port registers against all registers' mean (790.3 ps at SS): clk -40.9 to +37.3 ps, lite_clk -24.4 to +18.6 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - tree
     - +12.1
     - +6.7
     - 286 slew buffers, 1,998 hold buffers
   * - global route
     - +6.1
     - +10.0
     - 0 overflow; 67 slew buffers, 64 hold buffers
   * - detailed route
     -
     -
     - 1,886 s on ten threads, 2 markers left: lane 1's Metal6 short and one Metal2 short against the route stage's own obstruction, as in run r10
   * - detailed route, extracted
     - +15.4
     - -14.5
     - 45 slew misses
   * - ECO, first round, extracted
     - +6.2
     - +1.0
     - 33 slew buffers in 144 nets, 48 resized, 44 hold buffers; every signal net rerouted, 0 markers
   * - ECO, second round, extracted
     - +5.8
     - +1.1 (with 13 ps of hold uncertainty)
     - 13 slew misses at the start; 18 slew buffers in 115 nets, 7 resized, 64 hold buffers; every signal net rerouted, 0 markers; both rounds 2,765 s

.. image:: img/sju_routed_r11.png
   :alt: Routed top of run r11

Sign-off
--------

The final database had a whole sign-off run in each IR case (``signoff run
-j 7 signoff/sju.toml --record`` and ``signoff/sju_shift.toml``, in this
checkout at commit e801f20 with the fourth checkout's build folder and run
r10's pending rows); the lane's reports are run r10's:

.. code-block:: text

   SIGNOFF OPEN sju (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
   SIGNOFF OPEN sju-shift (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record
   setup func  SS +6.4  TT +116.3  FF +177.9 ps      hold func  SS +6.2  TT +12.3  FF +5.6 ps
   setup shift SS -1.8  TT +108.3  FF +168.6 ps      hold shift SS +21.9 TT +16.0  FF +5.8 ps
   setup and hold in bist as in func
   setup/shift/SS  m_axi_arready to _14834_/ENA; 1 of 9626 endpoints, -1.8 ps in all
   port skew 57.6 ps at SS in func and bist: u_axi_read.read_pointer[1] at 766.8 ps, mean 709.2 ps; 4 of 499 over 50
   clock slew 40.9 ps at TT
   slew 8 pins over at SS, worst wire9076/A 0.516 ns (limit 0.32); 7 at TT and FF
   router markers 0; DRC 0 on 155 of 774 windows (154,405 stock markers); LVS clean; equiv and rtl proved
   gatesim 24 of 24; crossings, constrained, exceptions, sdc, levels clean; mutants 29 of 30 and 19 of 20
   IR union 1.39% (9.71 mV, VSS) at 120.4 mW; shift 0.72% (5.07 mV, VDD) at 55.4 mW
   20,358 placed cells, 2,769.6 um2 of cells, utilization 76.0%

Against run r10 the lifted groups' clock slew is mended (96.0 to 40.9 ps at
TT), and with the second ECO round every hold check passes (-1.4 to +6.2 ps
at SS, -0.8 to +5.6 ps at FF). Left open:

- Port skew: with the lifted groups' buffers at their registers, the lift
  took 330 registers from 26 leaves (run r10: 317 from 20), the registers'
  mean moved, and ``u_axi_read.read_pointer[1]``, which the tree stage put
  37.3 ps after the mean on placement estimates, ends 57.6 ps after it.
- Setup in shift at SS, -1.8 ps on the path from ``m_axi_arready`` to the
  clock gate ``_14834_``, which in shift counts from ``scan_frame``'s clock.
- 8 slew pins on lane 0's long output wires. Both ECO rounds placed BUFx2
  drivers at the north end of these wires (``wire9077`` behind
  ``wire9012``, both BUFx2, ahead of about 160 um of wire): the ECO's
  ``repair_design`` runs without estimated parasitics (EST-0027, four times
  in the stage's log), so a net that it creates is judged without its wire.

The project's own checks on this top and run r10's lane:

.. code-block:: text

   PASS netsim-scan (136 s): 128 chains, lengths 232 to 233 as in chains.json, frame timing as specified
   PASS netsim-bist (164 s): 13 macros, every row written and read, mbist_fail low
   PASS netsim-reset (59 s): 20 control bits known after every reset, handshake outputs low in reset (gate, rtl)
   targets: 15 passed, 0 failed
     slvt_share_sju 11.1% (2259 of 20358)      hold_buffers_sju 7.75% (214.76 of 2769.62 um2, 2946 cells)
     ir_drop_sum_union 1.768% (top 1.388% on VSS, lane 0.381% on VDD)
     ir_drop_sum_shift 0.949% (top 0.724% on VDD, lane 0.226% on VSS)
   FAIL flat-timing, setup and hold WNS (TNS) in ps:
     func  SS  -35.3 (-78.4) / +0.6          desc_bist_select into lane 0's u_control.st_busy
     func  TT +111.0         / +4.7          PASS
     func  FF +171.3         / -4.7 (-27.5)  lane 1's rq_data[18] into the top's rq_data_q[38]
     shift SS  -35.3 (-70.9) / +21.9; TT +108.3 / +16.1 PASS; FF +168.6 / +6.3 PASS
     bist  as func at every corner
   chain-doc: 128 chains, lengths 232 to 233, equal to doc/scan_chains.rst
   handoff: lane LEF, Liberty (SS, TT, FF), GDS, netlist and SPEF; top GDS, netlist and SPEF; SDC; MANIFEST

These ran with make in this checkout (``make flat-timing netsim-scan
netsim-bist netsim-reset targets chain-doc ir-maps handoff``), with every
stage up to date. The IR maps under ``runs/img/`` are this run's top and
run r10's lane.

Flat timing's setup miss runs from the top's BIST mode register (named
``u_top_bist.desc_bist_select`` after synthesis merged it with
``lane_mbist_en``) into lane 0's ``mbist_en`` pin, whose first inverter, an
INVx1, takes 342.6 ps at the slew of the top's wire. The lane's constraints
hold ``mbist_en`` constant by case analysis, so the lane's timing view has
no arc from that pin and sign-off at the top does not time the path. The
register changes only on the first edge after reset, while the lanes are
still in reset.
