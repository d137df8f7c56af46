# Flat timing of the top with its four lanes, one mode and one corner a session (OpenSTA)

set mode $::env(MODE)
set corner $::env(CORNER)
set faults {}
set notes {}
set fields {}

# The summary line is written on every exit, so that a session that stops early still
# leaves its reason.
proc finish {} {
  global mode corner faults notes fields
  set status [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set line [concat $mode $corner $status $fields]
  if {[llength $faults]} {
    append line " faults: [join $faults {; }]"
  }
  if {[llength $notes]} {
    append line " notes: [join $notes {; }]"
  }
  set handle [open $::env(RESULT) w]
  puts $handle $line
  close $handle
  puts $line
  exit [expr {[llength $faults] ? 1 : 0}]
}

# Runs body with its messages in a variable, and passes errors on.
proc capture {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  return -options $options $result
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc touches_macro {path_end} {
  foreach point [get_property $path_end points] {
    set cell [[[get_property $point pin] instance] liberty_cell]
    if {$cell ne "NULL" && [$cell name] in $::typical_macros} {
      return 1
    }
  }
  return 0
}

# Whether a driver, a pin or an input port, has a load anywhere in the hierarchy
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name"
  }
  set net [sta::Pin_net $pin]
  return [expr {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0}]
}

proc path_ends {path_end} {
  return "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
}

set typical_macros {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}
set lane_module sju_lane
set lane_count 4

# Inputs
set libraries [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS)]
set spef $::env(SPEF_FILE)
set port_sdc [expr {[info exists ::env(PORT_SDC)] ? $::env(PORT_SDC) : ""}]
set inputs [concat $libraries $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(SDC_FILE) $port_sdc]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend faults "missing $path"
  }
}
if {[llength $faults]} {
  finish
}
set report [open $::env(REPORT) w]
set paths_file $::env(REPORT).paths
file delete $paths_file
puts $report "flat timing, mode $mode, corner $corner"
puts $report "top netlist $::env(TOP_NETLIST)\nlane netlist $::env(LANE_NETLIST)\nconstraints $::env(SDC_FILE)"

if {[catch {
  # Libraries and netlists
  foreach library $libraries {
    capture messages {read_liberty $library}
  }
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(LANE_NETLIST)
  link_design -no_black_boxes sju

  set lanes [get_cells -quiet -filter "ref_name == $lane_module" *]
  set lane_names [lsort [lmap lane $lanes {get_full_name $lane}]]
  if {[llength $lanes] != $lane_count} {
    lappend faults "[llength $lanes] instances of $lane_module, $lane_count expected"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      lappend faults "[get_full_name $lane] is not linked to the lane netlist"
    }
  }
  puts $report "lanes: $lane_names"

  # Parasitics
  # The SPEF is both levels' extraction joined at the lane pins (join_spef.py).
  set spef_warnings 0
  if {$spef eq ""} {
    lappend notes "no parasitics read, development only"
  } else {
    capture messages {read_spef $spef}
    puts $report "read_spef $spef\n$messages"
    incr spef_warnings [regexp -all -line {^Warning} $messages]
  }

  # Constraints
  # at_mean_arrival in the SDC measures the built tree only when clock_tree_built is set.
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
  capture messages {read_sdc $::env(SDC_FILE)}
  puts $report "read_sdc\n$messages"
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    lappend notes "ideal clocks, development only"
  }

  # Port budgets as the top is signed off
  # The SDC counts them from the mean clock arrival at the registers that the session
  # sees. Flat, that mean takes in the lanes' registers as well and lay 9.6 ps later at
  # SS than at the top (run r14), so every port path read that much tighter than in
  # sign-off. Each port's delays are therefore taken from the top sign-off's own
  # constraints of this mode and corner, with their reference pins.
  if {$port_sdc ne ""} {
    set handle [open $port_sdc]
    set port_delays [lsearch -all -inline -regexp [split [read $handle] \n] {^set_(input|output)_delay }]
    close $handle
    if {![llength $port_delays]} {
      error "no port delays in $port_sdc"
    }
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    foreach line $port_delays {
      eval $line
    }
    lappend fields "port_delays=[llength $port_delays]"
    puts $report "port delays: [llength $port_delays] lines of $port_sdc"
  }

  # The same 5% OCV as sign-off, and 10% on the macros with a typical view only
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set macro_cells [get_lib_cells [lmap name $typical_macros {string cat */ $name}]]
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells

  # The SDC's set_load comes after the first read of the SPEF, and a load set later is
  # timed wrongly until the SPEF is read again.
  if {$spef ne ""} {
    capture messages {read_spef $spef}
    incr spef_warnings [regexp -all -line {^Warning} $messages]

    # Drivers of nets with no load, such as unused bits of an input bus, have no
    # parasitics and are not counted.
    capture annotation {report_parasitic_annotation -report_unannotated}
    puts $report "report_parasitic_annotation\n$annotation"
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
      error "report_parasitic_annotation gave no count"
    }
    set unannotated 0
    set partial 0
    set section unannotated
    foreach line [split $annotation \n] {
      if {[string match "Found * partially unannotated drivers*" $line]} {
        set section partial
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq "partial"} {
          incr partial
        } elseif {[loaded $name]} {
          incr unannotated
        }
      }
    }
    lappend fields "unannotated=$unannotated" "partial=$partial" "spef_warnings=$spef_warnings"
    if {$unannotated || $partial || $spef_warnings} {
      lappend faults "parasitics incomplete"
    }
  }

  # Setup and hold
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend faults "no $check path timed"
      continue
    }
    # Path ends are read before the next timing query, which frees them.
    set worst [lindex $ends 0]
    set wns [picoseconds [$worst slack]]
    set worst_path [path_ends $worst]
    set on_macro [touches_macro $worst]
    set tns [picoseconds [sta::total_negative_slack_cmd $side]]
    lappend fields "${check}_wns=$wns" "${check}_tns=$tns"
    if {$wns < 0} {
      lappend faults "$check slack $wns ps at $worst_path"
    }
    if {$on_macro} {
      lappend notes "worst $check path has a typical-only macro view, estimate"
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths_file
  }

  # Paths across a lane boundary
  set boundary [get_pins -of_objects $lanes]
  puts $report "\nworst paths across a lane boundary: check, slack (ps), startpoint -> endpoint"
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend faults "no $check path across a lane boundary"
      continue
    }
    lappend fields "crossing_${check}=[picoseconds [[lindex $ends 0] slack]]"
    foreach path_end [lrange $ends 0 9] {
      set mark [expr {[touches_macro $path_end] ? "  (typical-only macro view)" : ""}]
      puts $report [format "%-5s %8s  %s%s" $check [picoseconds [$path_end slack]] [path_ends $path_end] $mark]
    }
  }

  # Unconstrained endpoints
  capture unconstrained {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
    lappend fields "unconstrained=$count"
  } elseif {[string trim $unconstrained] eq ""} {
    lappend fields "unconstrained=0"
  } else {
    error "check_setup output not understood: [string range $unconstrained 0 200]"
  }
  puts $report "\ncheck_setup -unconstrained_endpoints\n$unconstrained"
} message]} {
  lappend faults "error: [lindex [split $message \n] 0]"
}

close $report
finish
