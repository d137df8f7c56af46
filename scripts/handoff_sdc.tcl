# Hand-off constraints of one level, mode and corner, standing alone
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc constraints/${level}_$mode.sdc
set output $::env(OUTPUT)

# final database at one corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
}
read_db $::env(LEVEL_DIR)/9_final.odb
read_spef $::env(LEVEL_DIR)/9_final.spef

# The constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
read_sdc $source_sdc
puts [format "worst setup %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set written $output.written
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

# The port budgets count from the register clock pin nearest the mean clock arrival, which
# the constraints find with a procedure that the sign-off tool ships. write_sdc names that
# pin (-reference_pin), so the file stands alone, and the pin's arrivals at this corner go
# into the header for a reader without the netlist. Plain delays in place of the pin lose
# the clock reconvergence credit that the pin gets, which moved the top's worst hold slack
# in shift at SS from 21.9 to -3.8 ps on run r11.
proc clock_arrival {pin clock side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    error "no propagated $clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

set pattern {\-clock \[get_clocks \{\S+\}\] [^\n]*-reference_pin \[get_pins \{[^\}]+\}\]}
set references [lsort -unique [regexp -all -inline $pattern $text]]
set header {}
foreach reference $references {
  regexp {get_clocks \{(\S+)\}.*get_pins \{([^\}]+)\}} $reference -> clock pin_name
  set key "$clock $pin_name"
  if {[dict exists $header $key]} {
    continue
  }
  set pin [get_pins $pin_name]
  set edge [sta::time_sta_ui [[get_clocks $clock] time rise]]
  set early [expr {[clock_arrival $pin $clock min] - $edge}]
  set late [expr {[clock_arrival $pin $clock max] - $edge}]
  dict set header $key [format "#   %s at %s: early %.1f ps, late %.1f ps after the clock's rising edge" \
    $clock $pin_name $early $late]
}
if {[regexp {at_mean_arrival|mean_clock_arrival|\nsource } $text]} {
  error "the written constraints still call the sign-off clock arrival procedures"
}

set handle [open $output w]
puts $handle "# $level, $mode mode, $corner corner: written by scripts/handoff_sdc.tcl from $source_sdc\
  on the final database"
puts $handle "# Port delays count from a register clock pin near the mean clock arrival (-reference_pin):"
puts $handle [join [dict values $header] "\n"]
puts -nonewline $handle $text
close $handle
puts "[dict size $header] reference pins, wrote $output"
