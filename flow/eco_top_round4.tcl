# The top's fourth ECO round: flow/eco.tcl once more, on the third round's database, with
# the third round's hold margin on input paths moved onto the inputs themselves.
#
# Run r12 missed hold by 3.1 ps at FF from join1_ready into lane 1's join_ready pin. The
# third round's 15 ps of hold margin on input paths stands at the registers' clock pins
# only, so a lane pin fed from an input went without. Here the margin stands on the inputs,
# as a -min input delay of -15 ps, which reaches registers and lanes alike. This round
# also repairs on the extracted wires of the third round's edits.

set eco_input_hold_margin_ps 15
rename set_dont_use flow_set_dont_use
proc set_dont_use {args} {
  flow_set_dont_use {*}$args
  set_clock_uncertainty -hold 13 [all_clocks]
  set margin [expr {-$::eco_input_hold_margin_ps}]
  foreach {clock ports} [list $::input_clock [concat $::axi_inputs $::desc_inputs $::join_inputs] \
                              $::lite_clock $::lite_inputs] {
    set_input_delay {*}$clock -min $margin $ports
  }
  puts "hold uncertainty 13 ps on every clock, -min input delay $margin ps on the functional inputs"
}

source $::env(FLOW_DIR)/eco_top_repair.tcl
follow_previous_round round3
source $::env(FLOW_DIR)/eco.tcl
