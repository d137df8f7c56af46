# The top's fourth ECO round: flow/eco.tcl once more, on the third round's database, with
# the third round's margins, so that it repairs on the extracted wires of the edits that
# the third round makes after its own repairs (mid-wire repeaters, buffers for registers
# on branch nets, dead clock buffers removed).
#
# A first version of this round moved the third round's 15 ps of hold margin from the
# input registers' clock pins onto the inputs, as a -min input delay of -15 ps set again
# over the constraints' own, so that a lane pin fed from an input (run r12: -3.1 ps at FF
# from join1_ready into lane 1's join_ready pin) would get it too. In the trial on run
# r12's placement that moved the worst setup slack from -2.0 to -16.0 ps on the same
# database and stopped repair_timing with GRT-0703, so the margin stays at the registers.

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
follow_previous_round round3
source $::env(FLOW_DIR)/eco.tcl
