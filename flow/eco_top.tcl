# The top's ECO stage: the routed-database ECO of flow/eco.tcl, with Metal3 kept away from
# the memories' long edges.
#
# The detailed router puts Metal2-to-Metal3 vias on the last Metal3 track before an
# obstruction's edge, and the via's Metal2 end then reaches past what it allows for. In
# run r9 such a via's Metal2 ended 13 nm from a return-buffer memory's west edge (a
# spacing marker, kept through 64 iterations of the route stage and again of the ECO's
# reroute). In run r10 the route stage's 50 nm Metal2 obstructions along the edges
# (flow/memory_edges.tcl) moved the vias one track out, and their Metal2 ends overlapped
# the obstructions by 1 to 5 nm (2 shorts). Metal3 runs upright, along these edges, so a
# Metal3 obstruction 100 nm wide keeps the last two Metal3 tracks, and with them the vias,
# away from each edge, and a via's Metal2 end then lies more than 100 nm from the memory.
# Metal3 wires beside an obstruction are spaced by the same rules as beside the memory
# itself. The ECO reroutes every signal net, so the route stage's Metal2 obstructions are
# taken out first. The memories' pins are on Metal4, and the placement keeps cells about a
# micron from their edges, so no pin loses its access. The GDS stream draws no blockages.

proc memory_edge_boxes {block width} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    lappend boxes [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    error "no memory found for the edge obstructions"
  }
  return $boxes
}

proc swap_memory_edge_obstructions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  # The route stage's Metal2 obstructions, 50 nm wide, go.
  set old [memory_edge_boxes $block [expr {round(0.05 * $dbu)}]]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[[$obox getTechLayer] getName] ne "M2"} {
      continue
    }
    if {[lsearch -exact $old [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]] >= 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  set layer [$tech findLayer M3]
  set added 0
  foreach box [memory_edge_boxes $block [expr {round(0.1 * $dbu)}]] {
    odb::dbObstruction_create $block $layer {*}$box
    incr added
  }
  puts "memory edges: $removed Metal2 obstructions taken out, $added Metal3 obstructions of 0.1 um added"
}

# flow/eco.tcl reads its database through load_corners.tcl; the obstructions change as
# soon as it is read.
rename read_db flow_read_db
proc read_db {args} {
  flow_read_db {*}$args
  swap_memory_edge_obstructions
}

# Port registers on the routed clock
# The tree stage balances the port registers on placement estimates, and routing moved
# some of them: u_axi_read.read_pointer[1] read +37.3 ps against the port registers' mean
# at the tree stage and +57.6 ps at SS once routed (run r11, limit 50). After its edits
# the first round moves every port register more than its clock's tolerance (half the
# limit) after the mean one level up the tree, as the tree stage does, so that its clock
# comes a buffer earlier. Those of run r11 had 48 to 75 ps of setup slack, which the move
# takes about 40 ps of. The moved registers' nets are routed with the rest, and the second
# round repairs on their extracted wires.
source $::env(FLOW_DIR)/clock_join.tcl
source $::env(FLOW_DIR)/top_clocks.tcl

proc lift_late_routed_port_registers {} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst eco_lift_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  sta::worst_slack_cmd max
  foreach {clock tolerance_ps ports} [port_groups] {
    # By name: the timer's pin handles sort by their address, which changes from run to
    # run, and the lifts' order and names followed it (runs r31 and r32).
    set by_name {}
    foreach pin [group_register_pins $ports] {
      dict set by_name [get_full_name $pin] $pin
    }
    set pins [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
    set mean [mean_arrival $pins]
    set leaves {}
    foreach pin $pins {
      set offset [expr {[pin_arrival $pin] - $mean}]
      if {$offset > $tolerance_ps} {
        puts [format "%s port register %s at %+.1f ps" $clock [get_full_name $pin] $offset]
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {leaf late} $leaves {
      if {[lift_registers [$block findNet $leaf] $late eco_lift_[expr {$count + 1}]]} {
        incr count
        puts "$clock: [llength $late] port registers of $leaf lifted"
      } else {
        puts "$clock: [llength $late] port registers of $leaf stay, no level above"
      }
    }
    puts [format "%s: %d port registers, mean %.1f ps" $clock [llength $pins] $mean]
  }
}

# flow/eco.tcl legalises the new cells once, after its edits.
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  if {![info exists ::routed_port_registers_lifted]} {
    set ::routed_port_registers_lifted 1
    lift_late_routed_port_registers
  }
  flow_detailed_placement {*}$args
}

source $::env(FLOW_DIR)/eco_top_repair.tcl
source $::env(FLOW_DIR)/eco.tcl
