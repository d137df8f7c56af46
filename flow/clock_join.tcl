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

# Nets of the tree below a net, through the tree's buffers and inverters, and with
# THROUGH_GATES through its clock gates too
proc tree_nets {net {through_gates 0}} {
  set cells {^(BUF|INV|CKINV|HB)}
  if {$through_gates} {
    set cells {^(BUF|INV|CKINV|HB|ICG)}
  }
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp $cells [$master getName]]
            || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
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

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# A net's pin nearest a point, as an STA pin, with its distance in um
proc nearest_pin {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 1e30
  foreach iterm [$net getITerms] {
    if {[string match macro_clock_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  if {$best eq ""} {
    return [list "" 1e30]
  }
  return [list [get_pins [[$best getInst] getName]/[[$best getMTerm] getName]] $best_distance]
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
# arrival plus the buffer and the wire to it comes nearest the target. A net joins at its
# pin nearest the macro, and only nets with a pin within MACRO_CLOCK_REACH_UM count: a
# longer branch on the thin layers was 0.5 ns slower after routing than this estimate
# (run r4). A second pass corrects the estimate by what the first one measured.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# LEADS gives some instances a lead of their own in place of LEAD_PS.
proc attach_macro_clocks {detached lead_ps buffer_cell {leads {}}} {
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
    set lead [expr {[dict exists $leads $inst_name] ? [dict get $leads $inst_name] : $lead_ps}]
    set target [expr {[mean_arrival [register_clock_pins $nets]] - $lead}]
    dict set buffers $inst_name [list $buffer $nets $target $x $y]
    incr index
  }

  # A net earlier than the target by more than a delay buffer gets a chain of them. The
  # last pass keeps each net and mends the chain's length by what the second measured.
  set pad_ps 25.0
  set correction [dict create]
  set pads [dict create]
  foreach pass {1 2 3} {
    dict for {inst_name entry} $buffers {
      lassign $entry buffer nets target x y previous previous_estimate previous_count previous_arrival
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      if {[dict exists $pads $inst_name]} {
        foreach pad [dict get $pads $inst_name] {
          set net [[$pad findITerm Y] getNet]
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $net
        }
      }
      dict set pads $inst_name {}
      set offset [expr {[dict exists $correction $inst_name] ? [dict get $correction $inst_name] : 25.0}]
      set best ""
      set best_error 1e30
      if {$pass == 3} {
        set best $previous
        set best_count [expr {max(0, $previous_count + int(round(($target - $previous_arrival) / $pad_ps)))}]
        set best_estimate [expr {$previous_arrival + ($best_count - $previous_count) * $pad_ps}]
        set nets {}
      }
      foreach net $nets {
        lassign [nearest_pin $net $x $y] pin distance
        if {$distance > $::env(MACRO_CLOCK_REACH_UM)} {
          continue
        }
        set estimate [expr {[pin_arrival $pin] + $offset + 0.25 * $distance}]
        set count [expr {$estimate < $target ? int(round(($target - $estimate) / $pad_ps)) : 0}]
        set error [expr {abs($estimate + $count * $pad_ps - $target)}]
        if {$error < $best_error || ($error == $best_error && $count < $best_count)} {
          set best_error $error
          set best $net
          set best_count $count
          set best_estimate [expr {$estimate + $count * $pad_ps}]
        }
      }
      if {$best eq ""} {
        error "no clock net has a pin within $::env(MACRO_CLOCK_REACH_UM) um of $inst_name"
      }
      set index [lindex [split [$buffer getName] _] end]
      set source $best
      for {set k 0} {$k < $best_count} {incr k} {
        set net [odb::dbNet_create $block macro_clock_pad_net_${index}_$k]
        $net setSigType CLOCK
        dict lappend pads $inst_name [place_buffer $master macro_clock_pad_${index}_$k $x $y $source $net]
        set source $net
      }
      $input connect $source
      dict set buffers $inst_name [list $buffer [lindex $entry 1] $target $x $y $best $best_estimate $best_count]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {inst_name entry} $buffers {
      lassign $entry buffer nets target x y best estimate count
      set pin [lindex [dict get $macros $inst_name] 0 0]
      set arrival [pin_arrival [get_pins $inst_name/$pin]]
      set offset [expr {[dict exists $correction $inst_name] ? [dict get $correction $inst_name] : 25.0}]
      dict set correction $inst_name [expr {$offset + $arrival - $estimate}]
      dict set buffers $inst_name [list $buffer $nets $target $x $y $best $estimate $count $arrival]
      puts [format "pass %d: %s on %s and %d delay buffers, target %.1f ps, arrival %.1f ps" \
        $pass $inst_name [$best getName] $count $target $arrival]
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

# A leaf net whose cluster took a register far from the rest drove it through a long thin
# wire, 74 ps of clock slew at TT (run r5). Such registers get a buffer of their own beside
# the leaf's driver.
proc buffer_far_clock_sinks {reach_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach net [$block getNets] {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $reach_um} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set output [odb::dbNet_create $block far_clock_net_$count]
    $output setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    place_buffer $master far_clock_buffer_$count $driver_x $driver_y $net $output
    incr count
  }
  puts "buffered $count leaf nets with registers beyond $reach_um um"
  return $count
}
