# The top's third ECO round: flow/eco.tcl once more, on the second round's database, with
# 15 ps more hold uncertainty at the registers that capture the top's inputs.
#
# After two rounds of run r12, sign-off read hold at -8.0 ps at SS (desc_data[65] into
# u_desc_queue.mem_write_data_q[65]) and -7.0 ps at FF (m_axi_arready into
# u_axi_read.m_axi_arvalid, 33 endpoints), where the second round's own timing, with 13 ps
# of hold uncertainty, read +0.8 ps. The input budgets count from the registers' mean clock
# arrival, which the flow takes with both corners loaded and sign-off at each corner alone.

source $::env(FLOW_DIR)/clock_join.tcl
source $::env(FLOW_DIR)/top_clocks.tcl

rename set_dont_use flow_set_dont_use
proc set_dont_use {args} {
  flow_set_dont_use {*}$args
  set_clock_uncertainty -hold 13 [all_clocks]
  set inputs [all_inputs -no_clocks]
  set pins [port_register_pins $inputs input]
  set_clock_uncertainty -hold 28 $pins
  puts "hold uncertainty 13 ps on every clock, 28 ps at [llength $pins] input registers"
}

source $::env(FLOW_DIR)/eco_top_repair.tcl
follow_previous_round round2
source $::env(FLOW_DIR)/eco.tcl
