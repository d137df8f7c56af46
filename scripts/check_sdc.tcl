# Worst slack of a netlist under one SDC, in a plain OpenSTA session (sta)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

puts "reading $::env(SDC)"
read_sdc $::env(SDC)
puts "read $::env(SDC)"

puts [format "worst setup %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
