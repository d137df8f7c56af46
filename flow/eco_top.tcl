# The top's ECO stage: the routed-database ECO of flow/eco.tcl, on a database whose memory
# edges keep Metal2 wires at a distance.
#
# The detailed router reached 2 markers and no fewer in run r9, in the route stage and
# again in 64 iterations of the ECO's reroute: Metal2 spacing, 13 nm between a wire's end
# and the Metal2 obstruction of a return-buffer memory, beside the memory's pins on its
# west edge. Each memory of the top gets a routing obstruction on Metal2, 50 nm wide,
# along both of its long edges, so that no Metal2 wire or via enclosure ends in the gap.
# The memories' pins are on Metal4 and the placement keeps cells about a micron from
# their edges, so no pin loses its access.

proc obstruct_memory_edges {layer_name width_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {round($width_um * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]
    incr count
  }
  if {$count == 0} {
    error "no memory found for the edge obstructions"
  }
  puts "$layer_name obstructions, $width_um um wide, along the edges of $count memories"
}

# flow/eco.tcl reads its database through load_corners.tcl; the obstructions are added
# as soon as it is read.
rename read_db flow_read_db
proc read_db {args} {
  flow_read_db {*}$args
  obstruct_memory_edges M2 0.05
}
source $::env(FLOW_DIR)/eco.tcl
