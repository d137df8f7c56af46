# Top-level constraints for every mode, in ps and fF; the mode file sets top_mode

# core clock
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]

# lite_clk comes from the same source as clk and rises on every other rising edge of
# clk, so the two are timed together. It stays defined in shift, where it still clocks
# the lite reset synchronizer.
create_clock -name lite_clk -period 2000 -waveform {0 1000} [get_ports lite_clk]

# shift clocks
# In shift the phase counter opens each group gate for one clk cycle in five, top
# first, so each group gets a 200 MHz clock whose pulse is one clk pulse of the frame.
if {$top_mode eq "shift"} {
  set shift_source [get_ports clk]

  # top group, rising at 0 ns
  create_generated_clock -name shift_top -source $shift_source -edges {1 2 11} [get_pins u_test_ctrl.u_gate_top/GCLK]
  # lane 0 group, rising at 1 ns
  create_generated_clock -name shift_lane0 -source $shift_source -edges {3 4 13} [get_pins {u_test_ctrl.g_lane_gate\[0\].u_gate/GCLK}]
  # lane 1 group, rising at 2 ns
  create_generated_clock -name shift_lane1 -source $shift_source -edges {5 6 15} [get_pins {u_test_ctrl.g_lane_gate\[1\].u_gate/GCLK}]
  # lane 2 group, rising at 3 ns
  create_generated_clock -name shift_lane2 -source $shift_source -edges {7 8 17} [get_pins {u_test_ctrl.g_lane_gate\[2\].u_gate/GCLK}]
  # lane 3 group, rising at 4 ns
  create_generated_clock -name shift_lane3 -source $shift_source -edges {9 10 19} [get_pins {u_test_ctrl.g_lane_gate\[3\].u_gate/GCLK}]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The return-buffer and descriptor macros come with a typical view only, so their arcs
# carry 10%.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# mode
set shift_value [expr {$top_mode eq "shift"}]
set bist_value [expr {$top_mode eq "bist"}]

# test_mode is a static pin, set before any clock runs and high only for scan. It also
# selects the shift clock onto the lite clock multiplexer and the reset pins past their
# synchronizers.
set_case_analysis $shift_value [get_ports test_mode]

# mbist_en is a static pin, held from before rst_n rises, high only in BIST.
set_case_analysis $bist_value [get_ports mbist_en]

# The internal scan enable is the test controller's register that feeds every scan
# enable pin. It changes only between frames after eight idle cycles, so it is a constant
# of each mode. Its register is found from the lanes' scan_en pins, through the buffers
# and inverters that the flow puts on the net.
proc scan_enable_root {pin} {
  set inverted 0
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "no single driver of the scan enable net at [get_full_name $pin]"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list $driver $inverted]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
lassign [scan_enable_root [get_pins u_lane0/scan_en]] scan_enable_pin scan_enable_inverted

# The flow sets flow_scan_free to time shift paths along with the functional ones, so
# that placement and the tree repair their hold too.
if {![info exists flow_scan_free]} {
  # internal scan enable, a constant of each mode, high only in shift
  set_case_analysis [expr {$shift_value ^ $scan_enable_inverted}] $scan_enable_pin
} else {
  # The enable itself changes only between frames, after eight idle cycles, so the
  # flow leaves its own paths untimed.
  set_false_path -through $scan_enable_pin
}

# Lane outputs
# The lanes' timing views read the paths from their outputs into top registers 16 to 23 ps
# later at FF than flat timing of both netlists does (run r11, after the views' own error
# was mended): the view's clock pin is one lumped load, the lane's clock input net is
# timed from an ideal edge, and each arc keeps only the late arrival. So the flow counts
# the lanes' arcs early at 0.875 in place of 0.95, which is 23 ps on the 308 ps from a
# lane's clock pin to its request outputs at FF, and repairs their hold against that.
# Sign-off reads the constraints without it. A hold uncertainty on the receiving
# registers instead gave 791 more hold buffers at the tree stage (run r12's first try),
# most of them on the registers' scan inputs.
if {[info exists flow_scan_free]} {
  set_timing_derate -early 0.875 -cell_delay [get_cells u_lane*]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
if {$top_mode eq "shift"} {
  set lite_clock [at_mean_arrival shift_top]
} else {
  set lite_clock [at_mean_arrival lite_clk]
}

# In shift the tester holds the functional inputs and changes them only at a frame's
# start, with the scan pins, so in shift they count from shift_top, with the budgets of
# the other modes. Counted from clk, m_axi_arready reached a clock gate's enable on the
# shift_top tree 1.8 ps late at SS (run r11), from a clk edge in the middle of a frame at
# which the tester never changes it. The outputs keep clk in every mode.
if {$top_mode eq "shift"} {
  set input_clock [at_mean_arrival shift_top]
} else {
  set input_clock $core_clock
}

# AXI4 read master
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp*}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_rready}]
set_input_delay {*}$input_clock -max 550 $axi_inputs
set_input_delay {*}$input_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 550 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# descriptors
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$input_clock -max 450 $desc_inputs
set_input_delay {*}$input_clock -min 0 $desc_inputs
set_output_delay {*}$core_clock -max 450 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# join streams
set join_inputs [get_ports join*_ready]
set join_outputs [get_ports {join*_valid join*_data*}]
set_input_delay {*}$input_clock -max 400 $join_inputs
set_input_delay {*}$input_clock -min 0 $join_inputs
set_output_delay {*}$core_clock -max 400 $join_outputs
set_output_delay {*}$core_clock -min 0 $join_outputs

# AXI4-Lite slave and interrupt
# In test mode the lite clock multiplexer carries shift_top, so the register port counts
# from that clock in shift. irq comes from a register of the same domain and gets the
# same budget as the port the host reads it with.
set lite_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}]
set_input_delay {*}$lite_clock -max 900 $lite_inputs
set_input_delay {*}$lite_clock -min 0 $lite_inputs
set_output_delay {*}$lite_clock -max 900 $lite_outputs
set_output_delay {*}$lite_clock -min 0 $lite_outputs

# test status
# scan_frame and the BIST results are register outputs that the tester strobes at the
# core clock, half a cycle after the edge.
set status_outputs [get_ports {scan_frame mbist_done mbist_fail}]
set_output_delay {*}$core_clock -max 500 $status_outputs
set_output_delay {*}$core_clock -min 0 $status_outputs

# scan data
# Each chain enters lane 3 and leaves from the top's own segment. The tester changes the
# scan pins once a frame, at its start, which scan_frame marks: scan_out then shows the
# top segment's new bit, and lane 3 takes scan_in 4 ns later, at the frame's last pulse.
# So in shift both count from shift_top. Against shift_lane3, whose registers the top
# cannot see inside the lane, scan_in would count from that clock's ideal edge, and the
# lane's latency behind its clock pin would read as a hold miss of half a nanosecond that
# the tester never makes (run r7). Outside shift the scan pins still reach registers, so
# they get a budget that leaves the lane its own 500 ps.
if {$top_mode eq "shift"} {
  set scan_in_clock [at_mean_arrival shift_top]
  set scan_out_clock [at_mean_arrival shift_top]
  set scan_budget 2000
} else {
  set scan_in_clock $core_clock
  set scan_out_clock $core_clock
  set scan_budget 300
}
set_input_delay {*}$scan_in_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$scan_in_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_out_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_out_clock -min 0 [get_ports scan_out*]

# Outside shift the lanes' scan pins reach only scan inputs of flip-flops whose scan
# enable is held low, so no data passes along the chains. The lane's timing view has no
# modes and keeps those arcs, the kit's scan flip-flop keeps an SI check that no enable
# condition removes, and each lane segment's lockup latch launches on the falling edge,
# so the paths through the lanes' scan pins are cut here. Sign-off's equivalence checks
# prove each level equal to its RTL with the scan enables low, where the scan pins drive
# nothing.
if {$top_mode ne "shift"} {
  set_false_path -through [get_pins u_lane*/scan_in*]
  set_false_path -through [get_pins u_lane*/scan_out*] -to [get_clocks clk]
}

# A chain's top segment that starts on a register of the lite domain takes lane 0's
# scan_out across from clk to lite_clk. The path carries no data outside shift, as above,
# but as a crossing it keeps a bound of one lite_clk cycle, with no hold check.
if {$top_mode ne "shift"} {
  set_max_delay 2000 -ignore_clock_latency -through [get_pins u_lane*/scan_out*] -to [get_clocks lite_clk]
  set_false_path -hold -through [get_pins u_lane*/scan_out*] -to [get_clocks lite_clk]
}

# resets and scan enable
set core_handshakes [get_ports {desc_ready m_axi_arvalid m_axi_rready join*_valid}]
set lite_handshakes [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]

# rst_n is asynchronous. It feeds the core reset synchronizer, and in test mode it passes
# the synchronizer to every core register, so one clk cycle bounds it everywhere.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The bound replaces the hold check, which has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]

# lite_rst_n is asynchronous and feeds the lite reset synchronizer, or in test mode every
# register of the lite domain, so one lite_clk cycle bounds it.
set_max_delay 2000 -ignore_clock_latency -from [get_ports lite_rst_n]
# The bound replaces the hold check, which has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports lite_rst_n]

# The raw rst_n forces the core handshake outputs low in the cycle it falls, because AXI4
# wants valid low throughout reset. The gate must act before the next clk edge at the
# receiver, so the path gets one clk cycle, output delay included.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_handshakes

# The raw lite_rst_n forces the AXI4-Lite ready and valid outputs low the same way,
# within one lite_clk cycle, output delay included.
set_max_delay 2000 -ignore_clock_latency -from [get_ports lite_rst_n] -to $lite_handshakes

# scan_en is an asynchronous test pin that only the test controller's synchronizer reads,
# so one clk cycle bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
# The bound replaces the hold check, which has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports scan_en]
