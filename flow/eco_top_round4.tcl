# The top's fourth ECO round: flow/eco.tcl once more, on the third round's database, with
# three edits ahead of its repairs, each at a cause that the rounds before left standing.
#
# After three rounds of run r12, sign-off was open on these (SS unless given):
# - Slew: 5 pins at the far ends of 155 um wires that carry lane 0's scan outputs down the
#   channel beside it, worst 0.386 ns against 0.32. Each wire ran from a BUFx16f at the
#   north end to a BUFx16f at the south end that an earlier round's repair_design had
#   put there: the repair buffered the wire at its two ends and never in the middle, since
#   it judged the wire on its estimate. The far end's slew of a wire grows with the square
#   of its length, so each such wire gets a repeater at its middle.
# - Clock slew at TT: 105.4 ps at u_desc_queue.mem_write_data_q[26], which hung directly
#   on a branch net of the tree, about 50 um from that net's BUFx12 driver, beside the
#   inputs of six leaf buffers. A register on a branch net gets a buffer of its own,
#   beside it, driven from the net one level up: its clock then comes through one buffer
#   from that net, as before, with the wire's slew left on the buffer's input.
# - Port skew: 69.8 ps at u_counters.count_busy_cycles[27], 4 of 498 clk port registers
#   over 50 ps. That register ends the chain of scan_out[63], which the flow's port groups
#   left out until flow/top_clocks.tcl took scan_out in; the first round's lift now sees
#   it. This round removes the clock buffers that the lifts leave without a load, since
#   each still loads its branch net (flow/top_clocks.tcl, remove_dead_clock_buffers).
# - Hold at FF: -3.1 ps from join1_ready into lane 1's join_ready pin. The third round's
#   15 ps of hold margin on input paths stood at the registers' clock pins only, so a
#   lane pin fed from an input went without. Here the margin stands on the inputs
#   themselves, as a -min input delay of -15 ps, which reaches registers and lanes alike.

source $::env(FLOW_DIR)/clock_join.tcl
source $::env(FLOW_DIR)/top_clocks.tcl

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

# Long wires: a repeater at the middle of every wire whose far end reads more than 85% of
# its slew limit (repair_design's margin is 15%) and lies more than 60 um from its driver.
# The repeater is the driver's own cell when that is a buffer, else a BUFx12f.
proc repeat_long_wires {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit_ps [sta::max_slew_check_limit]
  if {$limit_ps <= 0} {
    error "no slew limit to judge the long wires by"
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach_um * $dbu} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > 0.85 * $limit_ps} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    }
    set x 0
    set y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x1 y1
      set x [expr {$x + $x1}]
      set y [expr {$y + $y1}]
    }
    set x [expr {round(($x0 + double($x) / [llength $far]) / 2.0)}]
    set y [expr {round(($y0 + double($y) / [llength $far]) / 2.0)}]
    set name eco_wire_repeater_[incr count]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    place_buffer $master $name $x $y $net $output
    puts [format "%s: %s at (%.1f, %.1f), %d far pins of %s" $name [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $far] [$net getName]]
  }
  puts "long wires: $count repeated at their middle"
}

# Registers on branch nets: a register whose clock net also drives buffers of the tree,
# with a clock slew over SLEW_PS at the slow corner, gets a buffer of the branch driver's
# cell beside it, driven from the branch driver's own input net.
proc buffer_branch_registers {slew_ps} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set branch 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
        set branch 1
      }
    }
    if {!$branch || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_ps} {
      continue
    }
    set name eco_branch_buffer_[incr count]
    lassign [[$iterm getInst] getLocation] x y
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    place_buffer [$driver getMaster] $name $x $y [[$driver findITerm A] getNet] $output
    puts [format "%s: %s for %s on %s, %.1f ps of clock slew at the slow corner" $name \
      [[$driver getMaster] getName] [get_full_name $pin] [$net getName] $slew]
  }
  puts "registers on branch nets: $count given a buffer of their own"
}

# The edits come once the extracted database is loaded, ahead of flow/eco.tcl's repairs,
# which then see them: their nets are estimated, and the worst slacks that decide which
# repairs run are taken again.
rename global_route flow_global_route
proc global_route {args} {
  flow_global_route {*}$args
  if {[lsearch -exact $args -start_incremental] < 0 || [info exists ::eco4_edits_done]} {
    return
  }
  set ::eco4_edits_done 1
  remove_dead_clock_buffers
  buffer_branch_registers 55.0
  repeat_long_wires 60
  estimate_changed_nets
  set ::slew_misses [sta::max_slew_violation_count]
  set ::cap_misses [sta::max_capacitance_violation_count]
  set ::setup_slack [sta::worst_slack_cmd max]
  set ::hold_slack [sta::worst_slack_cmd min]
  puts "after the edits: $::slew_misses slew misses, worst setup [expr {1e12 * $::setup_slack}] ps, hold [expr {1e12 * $::hold_slack}] ps"
}

source $::env(FLOW_DIR)/eco_top_repair.tcl
if {![info exists ::eco4_procs_only]} {
  follow_previous_round round3
  source $::env(FLOW_DIR)/eco.tcl
}
