# The top's route stage: the detailed routing of flow/detail_route.tcl, with Metal2 kept
# away from the memories' edges (flow/memory_edges.tcl).
source $::env(FLOW_DIR)/memory_edges.tcl
source $::env(FLOW_DIR)/detail_route.tcl
