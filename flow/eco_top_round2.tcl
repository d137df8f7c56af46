# The top's second ECO round: flow/eco.tcl once more, on the database of the first round
# (flow/eco_top.tcl), with 3 ps more hold uncertainty.
#
# After the first round's reroute of run r10, sign-off read 11 pins over the slew limit,
# at the far ends of the long wires that carry lane 0's outputs down the channel beside it
# to the registers under the lanes, each driven by a BUFx2 that the first round's repair
# had placed on global-route estimates; and hold at -1.4 ps at SS and -0.8 ps at FF on
# three input paths, where the flow's own timing read +0.5 ps. The second round repairs
# on the parasitics extracted from the first round's wires. The flow counts the ports'
# budgets from a mean register chosen with both corners loaded, and its hold read about
# 2 ps better than sign-off's on the ports, so this round adds 3 ps to the hold
# uncertainty: flow/eco.tcl then repairs every hold path within 6 ps (its own margin of
# 3 ps on top), at most 1% of the cells in buffers.

# flow/eco.tcl sets the cells it may not use right after reading the constraints; the
# hold uncertainty grows there, ahead of extraction and every check.
set eco_extra_hold_ps 3
set handle [open $::env(FLOW_DIR)/../constraints/sju_common.sdc]
set sdc_text [read $handle]
close $handle
if {[string first "\nset_clock_uncertainty -hold 10 \[all_clocks\]\n" $sdc_text] < 0} {
  error "the constraints no longer set 10 ps of hold uncertainty on every clock"
}
rename set_dont_use flow_set_dont_use
proc set_dont_use {args} {
  flow_set_dont_use {*}$args
  set uncertainty [expr {10 + $::eco_extra_hold_ps}]
  set_clock_uncertainty -hold $uncertainty [all_clocks]
  puts "hold uncertainty of every clock: $uncertainty ps"
}
source $::env(FLOW_DIR)/eco_top_repair.tcl
follow_previous_round round1
source $::env(FLOW_DIR)/eco.tcl
