# Metal2 obstructions along the memories' long edges, for the top's route stage.
#
# In run r9 the detailed router left 2 markers and no fewer, in the route stage and again
# in 64 iterations of the ECO's reroute: Metal2 spacing, 13 nm between a wire's end and the
# Metal2 obstruction of a return-buffer memory, beside the memory's pins on its west edge.
# Each memory of the top gets a routing obstruction on Metal2, 50 nm wide, along both of
# its long edges, so that no Metal2 wire or via enclosure ends in the gap. The memories'
# pins are on Metal4 and the placement keeps cells about a micron from their edges, so no
# pin loses its access. The ECO stage swaps them for Metal3 ones (flow/eco_top.tcl). The
# GDS stream draws no blockages.

proc obstruct_memory_edges {layer_name width_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {round($width_um * $dbu)}]
  set count 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach {x0 x1} [list [expr {[$box xMin] - $width}] [$box xMin] [$box xMax] [expr {[$box xMax] + $width}]] {
      # A database that already has the obstruction (the route stage's, read by the ECO)
      # keeps it as it is.
      set found 0
      foreach obstruction [$block getObstructions] {
        set obox [$obstruction getBBox]
        if {[$obox getTechLayer] eq $layer && [$obox xMin] == $x0 && [$obox xMax] == $x1 \
              && [$obox yMin] == [$box yMin] && [$obox yMax] == [$box yMax]} {
          set found 1
          break
        }
      }
      if {$found} {
        incr kept
      } else {
        odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
      }
    }
    incr count
  }
  if {$count == 0} {
    error "no memory found for the edge obstructions"
  }
  puts "$layer_name obstructions, $width_um um wide, along the edges of $count memories ($kept already there)"
}

# The stage script reads its database with read_db; the obstructions are added as soon as
# it is read.
rename read_db flow_read_db
proc read_db {args} {
  flow_read_db {*}$args
  obstruct_memory_edges M2 0.05
}
