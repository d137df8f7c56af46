# Lane partition constraints for every mode, in ps and fF; the mode file sets lane_mode

# clock
# In shift the lane's clock is one high phase of clk in every five cycles.
if {$lane_mode eq "shift"} {
  set lane_period 5000
} else {
  set lane_period 1000
}
create_clock -name clk -period $lane_period -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The prefetch macros come with a typical view only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# mode
set scan_value [expr {$lane_mode eq "shift"}]
set bist_value [expr {$lane_mode eq "bist"}]

# The flow sets flow_scan_free to time shift paths along with the functional ones, so
# that placement and the tree repair their hold too.
if {![info exists flow_scan_free]} {
  # The internal scan enable comes from a top register that changes only between shift
  # frames, after idle cycles in which the lane's clock is stopped, so it is a constant
  # of each mode: high in shift, low otherwise.
  set_case_analysis $scan_value [get_ports scan_en]
}

# mbist_en comes from the top's BIST mode register. The top loads it while the core is
# in reset, and it changes one cycle before the lane's first clock edge out of reset, so
# after reset it is a constant of each mode: high in BIST, low otherwise. That one change
# is a timed path all the same: the lane's timing views keep mbist_en's arcs
# (flow/abstract.tcl), and the top's sign-off and flat timing time it.
set_case_analysis $bist_value [get_ports mbist_en]

# drivers and loads
# The flow sets lane_views when it writes the lane's timing views. They leave the pins
# undriven, because write_timing_model would count a driver into every arc and the top
# drives the lane's pins with its own cells.
if {![info exists lane_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Port budgets
# They count from the mean clock arrival at the lane's registers and follow from the
# top's floorplan. Most lane ports run to or from a top register across the north or
# south channel, at most 12 um away, and such a path splits the cycle evenly: 500 ps
# for the top's side and 500 ps for the lane's (470 ps after uncertainty). Shift keeps
# the same budgets, because the top's group clocks pulse only 1 ns apart.
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

set join_inputs [get_ports join_ready]
set join_outputs [get_ports {join_valid join_data*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set other_inputs [get_ports {js_* rq_credit rf_valid rf_data* rf_error}]
set other_outputs [get_ports {job_done rq_valid rq_data* rf_credit st_* mbist_done mbist_fail}]

# join stream
# The stream is wired from the lane's south pins straight down to the top's pins. At
# the top joinK_ready arrives 400 ps into the cycle, and joinK_valid and joinK_data must
# be out by 600 ps. The drop through the south channel with its port buffer takes about
# 80 ps each way, so join_ready reaches the lane at 480 ps and the join outputs must
# reach the lane pins by 520 ps, an output delay of 480 ps. The lane then has 490 ps
# from its clock to the output buffer's enables, and 490 ps from the output register
# to its pin, within the 570 ps that the top allows from that register to the port.
set_input_delay {*}$lane_clock -max 480 $join_inputs
set_input_delay {*}$lane_clock -min 0 $join_inputs
set_output_delay {*}$lane_clock -max 480 $join_outputs
set_output_delay {*}$lane_clock -min 0 $join_outputs

# reset
# rst_n is a synchronous reset from a top register beside the lane's north edge, about
# 100 ps away, and it fans out to every lane register. It gets 300 ps at the top and
# 670 ps for the lane's reset tree.
set_input_delay {*}$lane_clock -max 300 [get_ports rst_n]
set_input_delay {*}$lane_clock -min 0 [get_ports rst_n]

# job setup, requests, refill, status and BIST
set_input_delay {*}$lane_clock -max 500 $other_inputs
set_input_delay {*}$lane_clock -min 0 $other_inputs
set_output_delay {*}$lane_clock -max 500 $other_outputs
set_output_delay {*}$lane_clock -min 0 $other_outputs

# scan
# In shift the lane's segments pass to and from lockup latches and pins at the top, and
# the 5 ns shift cycle is split evenly. Outside shift the scan outputs, which the lockup
# latches drive from the falling edge, reach only scan inputs that a low scan enable
# shuts off, so they keep only 100 ps outside the lane.
if {$lane_mode eq "shift"} {
  set scan_input_budget 2500
  set scan_output_budget 2500
} else {
  set scan_input_budget 500
  set scan_output_budget 100
}
set_input_delay {*}$lane_clock -max $scan_input_budget $scan_inputs
set_input_delay {*}$lane_clock -min 0 $scan_inputs
set_output_delay {*}$lane_clock -max $scan_output_budget $scan_outputs
set_output_delay {*}$lane_clock -min 0 $scan_outputs
