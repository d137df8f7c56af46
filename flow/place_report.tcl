# Placement reports at the slow corner, in a session of their own
set ::env(INPUT_DB) 5_place.odb
source $::env(FLOW_DIR)/load.tcl
set reports $::env(LEVEL_DIR)/reports
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

set handle [open $reports/place_timing.txt w]
puts $handle "corner: slow (SS, 0.63 V, 100 C), placement parasitics, ideal clocks"
puts $handle [format "setup WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $handle [format "setup TNS %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $handle [format "hold WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]

# The clock gates' enable checks are setup and hold checks at the gate's clock pin, so
# they are in the figures above; their own worst slack shows that they are timed.
set gate_enables [get_pins -quiet */ENA]
foreach {check delay} {setup max hold min} {
  set slack {}
  if {[llength $gate_enables]} {
    set gate_paths [find_timing_paths -to $gate_enables -path_delay $delay -group_path_count 1]
    if {[llength $gate_paths]} {
      set slack [format "%.1f ps" [expr {1e12 * [[lindex $gate_paths 0] slack]}]]
    }
  }
  if {$slack eq ""} {
    set slack "no timed path"
  }
  puts $handle "clock gate enables ([llength $gate_enables]), $check WNS $slack"
}
puts $handle "\nworst endpoints: slack (ps), start, end, cells on the path with its registers, data arrival (ps)"
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  # The path's pins run from the endpoint back; the first clock pin is the launch.
  set pins [[$path_end path] pins]
  set start [get_full_name [lindex $pins end]]
  set cells {}
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    if {[regexp {/(CLK|clk|rclk|wclk)$} [get_full_name $pin]]} {
      set start [get_full_name [$pin instance]]
      break
    }
    dict set cells [get_full_name [$pin instance]] 1
  }
  lappend rows [list [expr {1e12 * [$path_end slack]}] $start [get_full_name [$path_end pin]] \
    [dict size $cells] [expr {1e12 * [$path_end data_arrival_time]}]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  puts $handle [format "%8.1f  %s -> %s  %d cells  %.1f" {*}$row]
}
close $handle

# Utilization as sign-off counts it (cells, taps and macros over the core) and Vt share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr flavour($vt)
    incr cells
  }
}
set free_area [expr {$core_area - $macro_area}]
set lines [list \
  [format "core area          %10.1f um2" $core_area] \
  [format "standard cells     %10.1f um2 (%d cells, taps included)" $cell_area $cells] \
  [format "macros and blocks  %10.1f um2" $macro_area] \
  [format "utilization        %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "cells over the core left by blocks %.1f %%" [expr {100.0 * $cell_area / $free_area}]]]
foreach {name vt} {LVT L RVT R SLVT SL} {
  lappend lines [format "%-5s %7d cells %6.1f %%" $name $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
set handle [open $reports/place_area.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
