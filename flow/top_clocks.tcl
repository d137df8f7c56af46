# Top level: the lanes' clock pins and the lite clock multiplexer, joined after the tree

proc detach_clock_pin {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set entry [list $inst_name $pin_name [[$iterm getNet] getName]]
  $iterm disconnect
  return $entry
}

# The lite clock multiplexer carries the top's group clock in test mode. The tree builder
# padded that input with 24 delay buffers (run r4), so that in shift the lite registers
# were clocked 0.6 ns after the others. The input is joined after the tree instead, ahead
# of the top's registers by the latency from the multiplexer's other input to the
# registers that it clocks.
proc clock_mux_latency {inst_name functional_pin} {
  sta::worst_slack_cmd max
  set output [[[ord::get_db_block] findInst $inst_name] findITerm Y]
  set registers [register_clock_pins [tree_nets [$output getNet] 1]]
  return [expr {[mean_arrival $registers] - [pin_arrival [get_pins $inst_name/$functional_pin]]}]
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
    set pin_x [$box xMin]
    set pin_y [expr {[$box yMax] + 1000}]
    set middle [odb::dbNet_create $block ${inst_name}_clock_wire]
    $middle setSigType CLOCK
    place_buffer $master ${inst_name}_clock_driver $driver_x $driver_y $source $middle

    # Repeaters along the wire, first across and then up or down. Unrepeated, the wire's
    # delay scaled less than the cells' from SS to FF, and its global-route delay came
    # far above the placement estimate, so the lanes' inputs missed hold at FF by up to
    # 67 ps after global routing (run r7).
    set length_x [expr {$pin_x - $driver_x}]
    set length_y [expr {$pin_y - $driver_y}]
    set length [expr {abs($length_x) + abs($length_y)}]
    set count [expr {int(ceil(double($length) / ($::env(LANE_CLOCK_REPEAT_UM) * [$block getDbUnitsPerMicron]))) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$length * $k / ($count + 1)}]
      if {$along <= abs($length_x)} {
        set x [expr {$driver_x + ($length_x < 0 ? -$along : $along)}]
        set y $driver_y
      } else {
        set x $pin_x
        set rest [expr {$along - abs($length_x)}]
        set y [expr {$driver_y + ($length_y < 0 ? -$rest : $rest)}]
      }
      set next [odb::dbNet_create $block ${inst_name}_clock_wire_$k]
      $next setSigType CLOCK
      place_buffer $master ${inst_name}_clock_repeater_$k $x $y $middle $next
      set middle $next
    }

    set pin_net [odb::dbNet_create $block ${inst_name}_clock_pin]
    $pin_net setSigType CLOCK
    place_buffer $master ${inst_name}_clock_receiver $pin_x $pin_y $middle $pin_net
    [$inst findITerm clk] connect $pin_net
  }
  detailed_placement
  estimate_parasitics -placement
}

# Lanes: each lane's registers sit at its clock pin's arrival plus the latency that the
# lane's views give. The lanes are first brought to the latest of them, each by delay
# buffers at the root of its own clock, then whichever side is early, the lanes or the top's
# registers, gets buffers at the root of its group clock. Each round adds as many buffers as
# the difference holds at STEP each, until the lanes lie within a step of each other and
# their middle within half a step of the top's mean.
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

proc lane_clock_net {lane} {
  return [sta::sta_to_db_net [get_nets -of_objects [get_pins $lane/clk]]]
}

proc balance_lane_clocks {lanes lane_latency_ps buffer_cell step_ps file} {
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  set handle [open $file w]
  puts $handle "lane clock pin arrival plus the lane's latency ($lane_latency_ps ps) against the top registers' mean"
  for {set round 0} {$round < 20} {incr round} {
    lassign [lane_clock_offsets $lanes $lane_latency_ps] top offsets
    set offset_values [dict values $offsets]
    set latest [tcl::mathfunc::max {*}$offset_values]
    set earliest [tcl::mathfunc::min {*}$offset_values]
    puts $handle [format "round %d: top registers %.1f ps, lanes %s" $round $top \
      [join [lmap {lane offset} $offsets {format "%s %+.1f" $lane $offset}] ", "]]
    set middle [expr {($latest + $earliest) / 2.0}]
    if {$latest - $earliest < $step_ps && abs($middle) < $step_ps / 2.0} {
      break
    }

    # Buffers for each clock root this round
    set inserts {}
    if {$latest - $earliest >= $step_ps} {
      dict for {lane offset} $offsets {
        set buffers [expr {int(($latest - $offset) / $step_ps)}]
        if {$buffers > 0} {
          lappend inserts [lane_clock_net $lane] $buffers
        }
      }
    } elseif {$middle > 0} {
      set gate_output [get_pins -of_objects [get_cells $::env(TOP_GROUP_GATE)] -filter "lib_pin_name == GCLK"]
      lappend inserts [sta::sta_to_db_net [get_nets -of_objects $gate_output]] \
        [expr {max(1, round($middle / $step_ps))}]
    } else {
      foreach lane $lanes {
        lappend inserts [lane_clock_net $lane] [expr {max(1, round(-$middle / $step_ps))}]
      }
    }
    foreach {net buffers} $inserts {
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
