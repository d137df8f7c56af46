# The top's ECO stage: the routed-database ECO of flow/eco.tcl, with Metal2 kept away
# from the memories' edges (flow/memory_edges.tcl).
source $::env(FLOW_DIR)/memory_edges.tcl
source $::env(FLOW_DIR)/eco.tcl
