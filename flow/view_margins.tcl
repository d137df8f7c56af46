# Setup constraints of the lane's timing view, measured with the constraints' derates and
# over the input slew.
#
# write_timing_model gives each input one scalar setup and hold constraint, measured with
# the on-chip-variation derates set aside and with no slew at the pin. At the top a lane
# input is driven through a channel wire, and the lane's paths carry 5% of derate, so the
# scalar constraint read the paths into a lane too short: run r14's flat timing read
# +0.6 ps on join2_ready into lane 2 where the view gave +47.8 ps, and run r17 missed by
# 0.3 ps there. This file measures each input's setup constraint in the session that wrote
# the model, with every derate of the constraints, from an arrival at the clock port's
# ideal edge as the model counts it, at two input slews: 10 ps and the pins' slew limit.
# Each scalar setup constraint becomes a table over the constrained pin's slew with these
# two points, never below the model's own value. Clock uncertainty is left out, as in the
# model, since the top adds its own.
#
# The hold constraints stay as the model gives them. Measured the same way they came out
# 9.1 ps higher at the median at FF (the lane's clock tree with its late derate), and on
# run r18's global route the top could not repair the hold that they asked on
# join0_ready into lane 0: the port's buffer drives the lane's pin, and neither the kit's
# hold buffers nor BUFx2 went in. Hold into the lanes is judged by flat timing, with every
# derate on both netlists.

# view_margin_measure INPUTS CLOCK SLEW: dict {port rise|fall setup} -> margin (ps)
proc view_margin_measure {inputs clock slew} {
  set period [get_property [get_clocks $clock] period]
  set_input_transition $slew $inputs
  set margins {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay} {setup max} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
        set worst ""
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          continue
        }
        # slack = period + clock latency - setup time - data
        set margin [expr {$period - $worst}]
        dict set margins [list $name $edge $check] $margin
      }
    }
  }
  return $margins
}

# view_margins PATH CLOCK SLEW_LOW SLEW_HIGH REPORT: rewrite the model at PATH
proc view_margins {path clock slew_low slew_high report} {
  # Arrivals at the clock's ideal edge, no uncertainty, and no output port as an endpoint
  set sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set_clock_uncertainty -setup 0 [get_clocks $clock]
  set_clock_uncertainty -hold 0 [get_clocks $clock]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay -max -100000 -clock $clock [all_outputs]
  set_output_delay -min 100000 -clock $clock [all_outputs]

  set low [view_margin_measure $inputs $clock $slew_low]
  set high [view_margin_measure $inputs $clock $slew_high]

  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set template "view_check_slew"
  set out {}
  set pin ""
  set check ""
  set patched 0
  set seen {}
  set report_lines [list [format "%-24s %-5s %-5s %9s %9s %9s" pin edge check model low high]]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*lu_table_template\(template_1\)} $line] && $patched == 0 && ![llength $seen]} {
      lappend out "  lu_table_template($template) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"[format %.5f $slew_low], [format %.5f $slew_high]\");" \
        "  \}"
      lappend seen template
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing_type : (setup)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type :} $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
      set value_line [lindex $lines [incr i]]
      if {![regexp {^\s*values\("([-0-9.eE+]+)"\);} $value_line -> model]} {
        error "view_margins: no scalar value after $pin $edge $check in $path"
      }
      set key [list $pin $edge $check]
      if {![dict exists $low $key] || ![dict exists $high $key]} {
        error "view_margins: the model has a $check constraint on $pin ($edge) that no measured path gives"
      }
      set a [expr {max($model, [dict get $low $key])}]
      set b [expr {max($model, [dict get $high $key])}]
      lappend out "$indent${edge}_constraint($template) \{" \
        "$indent  index_1(\"[format %.5f $slew_low], [format %.5f $slew_high]\");" \
        "$indent  values(\"[format %.5f $a], [format %.5f $b]\");"
      lappend report_lines [format "%-24s %-5s %-5s %9.1f %9.1f %9.1f" $pin $edge $check $model $a $b]
      incr patched
      continue
    }
    lappend out $line
  }
  if {$patched == 0 || ![llength $seen]} {
    error "view_margins: nothing patched in $path"
  }
  # Every measured constraint must be in the model.
  set in_model [expr {$patched}]
  if {$in_model != [dict size $low]} {
    error "view_margins: $in_model constraints in the model against [dict size $low] measured"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  set handle [open $report w]
  puts $handle [join $report_lines "\n"]
  close $handle
  puts "view_margins: $patched constraints of $path measured at $slew_low and $slew_high ps"
}

# default_slew_limit CORNER: the kit's default_max_transition in the corner's libraries
proc default_slew_limit {corner} {
  foreach lib $::env(LIB_FILES_$corner) {
    set handle [open "|zcat -f $lib"]
    set limit ""
    while {[gets $handle line] >= 0} {
      if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> limit]} {
        break
      }
    }
    catch {close $handle}
    if {$limit ne ""} {
      return $limit
    }
  }
  error "no default_max_transition in the libraries of corner $corner"
}
