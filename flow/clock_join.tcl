# Macro clock pins: taken off the clock nets before the tree is built, then joined to
# the tree net whose arrival is nearest the registers' mean arrival less a lead.

proc pin_arrival {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      return [expr {1e12 * [$path arrival]}]
    }
  }
  error "no arrival at [get_full_name $pin]"
}

proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  puts "detached [llength $detached] macro clock pins"
  return $detached
}

# Nets of the tree below a net, through the tree's buffers and inverters
proc tree_nets {net} {
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Arrival at a net's driver; the clock port is the source, at zero.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {[llength [$net getBTerms]]} {
    return 0.0
  }
  error "net [$net getName] has no driver"
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc register_clock_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$name eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
  return $pins
}

# Each macro gets a buffer of its own beside its clock pins, fed from the tree net whose
# arrival plus the buffer and the wire to it comes nearest the target. A second pass
# corrects the estimate by what the first one measured.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc attach_macro_clocks {detached lead_ps buffer_cell} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set macros [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    dict lappend macros $inst_name [list $pin_name $net_name]
  }

  set index 0
  set buffers [dict create]
  dict for {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    set source [$block findNet [lindex $pins 0 1]]
    set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block macro_clock_net_$index]
    $output setSigType CLOCK
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $output
    }
    [$buffer findITerm Y] connect $output
    set nets [tree_nets $source]
    set target [expr {[mean_arrival [register_clock_pins $nets]] - $lead_ps}]
    dict set buffers $inst_name [list $buffer $nets $target $x $y]
    incr index
  }

  set correction [dict create]
  foreach pass {1 2} {
    dict for {inst_name entry} $buffers {
      lassign $entry buffer nets target x y
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      set offset [expr {[dict exists $correction $inst_name] ? [dict get $correction $inst_name] : 25.0}]
      set best ""
      set best_error 1e30
      foreach net $nets {
        lassign [net_driver_location $net] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        set estimate [expr {[net_arrival $net] + $offset + 0.25 * $distance}]
        if {abs($estimate - $target) < $best_error} {
          set best_error [expr {abs($estimate - $target)}]
          set best $net
          set best_estimate $estimate
        }
      }
      $input connect $best
      dict set buffers $inst_name [list $buffer $nets $target $x $y $best $best_estimate]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {inst_name entry} $buffers {
      lassign $entry buffer nets target x y best estimate
      set pin [lindex [dict get $macros $inst_name] 0 0]
      set arrival [pin_arrival [get_pins $inst_name/$pin]]
      set offset [expr {[dict exists $correction $inst_name] ? [dict get $correction $inst_name] : 25.0}]
      dict set correction $inst_name [expr {$offset + $arrival - $estimate}]
      puts [format "pass %d: %s on %s, target %.1f ps, arrival %.1f ps" $pass $inst_name [$best getName] $target $arrival]
    }
  }
}

proc report_macro_clocks {detached file} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set handle [open $file w]
  puts $handle "macro clock pin, arrival (ps), mean arrival of the registers on the same source (ps), lead (ps)"
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set mean [mean_arrival [register_clock_pins [tree_nets [$block findNet $net_name]]]]
    set arrival [pin_arrival [get_pins $inst_name/$pin_name]]
    puts $handle [format "%s/%s %.1f %.1f %.1f" $inst_name $pin_name $arrival $mean [expr {$mean - $arrival}]]
  }
  close $handle
}

# Lane clock pins and their group gates stay off the tree too. The builder pads every
# branch to the deepest one, and a lane's gate, seen as a sink, would get the top's whole
# latency in delay buffers, or a lane view's clock tree path read as a sink latency
# would pad the top. Each gate comes back on its original net, and each lane pin behind
# two buffers, one at the gate and one at the pin, which drive the wire across the
# channel between them.
proc detach_lane_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sju_lane"} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/clk is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend detached [list [$inst getName] [$net getName] [$gate getName] [[$gate_clock getNet] getName]]
    $iterm disconnect
    $gate_clock disconnect
  }
  puts "detached [llength $detached] lane clock pins and their gates"
  return $detached
}

# A buffer at the driver that takes over every load of the net
proc insert_root_buffer {net master name} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  lassign [net_driver_location $net] x y
  place_buffer $master $name $x $y $net $output
}

proc place_buffer {master name x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc attach_lane_clocks {detached buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  foreach entry $detached {
    lassign $entry inst_name net_name gate_name gate_net_name
    [[$block findInst $gate_name] findITerm CLK] connect [$block findNet $gate_net_name]
    set inst [$block findInst $inst_name]
    set source [$block findNet $net_name]
    lassign [net_driver_location $source] driver_x driver_y
    set box [[$inst findITerm clk] getBBox]
    set middle [odb::dbNet_create $block ${inst_name}_clock_wire]
    set pin_net [odb::dbNet_create $block ${inst_name}_clock_pin]
    $middle setSigType CLOCK
    $pin_net setSigType CLOCK
    place_buffer $master ${inst_name}_clock_driver $driver_x $driver_y $source $middle
    place_buffer $master ${inst_name}_clock_receiver [$box xMin] [expr {[$box yMax] + 1000}] $middle $pin_net
    [$inst findITerm clk] connect $pin_net
  }
  detailed_placement
  estimate_parasitics -placement
}

# Lanes: each lane's registers sit at its clock pin's arrival plus the latency that the
# lane's views give. Whichever side is early gets delay buffers at the root of its group
# clock, as many as the difference holds at STEP each, until the two means are within
# half a step.
proc mean_register_arrival {} {
  return [mean_arrival [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"]]
}

proc lane_clock_offsets {lanes lane_latency_ps} {
  sta::worst_slack_cmd max
  set top [mean_register_arrival]
  set offsets {}
  foreach lane $lanes {
    dict set offsets $lane [expr {[pin_arrival [get_pins $lane/clk]] + $lane_latency_ps - $top}]
  }
  return [list $top $offsets]
}

proc balance_lane_clocks {lanes lane_latency_ps buffer_cell step_ps file} {
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  set handle [open $file w]
  puts $handle "lane clock pin arrival plus the lane's latency ($lane_latency_ps ps) against the top registers' mean"
  for {set round 0} {$round < 20} {incr round} {
    lassign [lane_clock_offsets $lanes $lane_latency_ps] top offsets
    set mean 0.0
    dict for {lane offset} $offsets {
      set mean [expr {$mean + $offset / [llength $lanes]}]
    }
    puts $handle [format "round %d: top registers %.1f ps, lanes %s" $round $top \
      [join [lmap {lane offset} $offsets {format "%s %+.1f" $lane $offset}] ", "]]
    if {abs($mean) < $step_ps / 2.0} {
      break
    }
    # Late lanes delay the top's group clock; early ones delay their own.
    if {$mean > 0} {
      set nets [list [get_nets -of_objects [get_pins -of_objects [get_cells $::env(TOP_GROUP_GATE)] -filter "lib_pin_name == GCLK"]]]
    } else {
      set nets [lmap lane $lanes {get_nets -of_objects [get_pins $lane/clk]}]
    }
    set buffers [expr {max(1, int(abs($mean) / $step_ps))}]
    foreach net $nets {
      set net [sta::sta_to_db_net $net]
      for {set k 0} {$k < $buffers} {incr k} {
        insert_root_buffer $net $master lane_balance_[incr count]
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  close $handle
  if {$round == 20} {
    error "lane clocks not balanced after 20 rounds"
  }
}
