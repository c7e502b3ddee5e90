# shift hold again after the repairs of global routing
# Those repairs resize the port buffers of the scan inputs for slew, which took up to
# 30 ps from a chain's first hold path after the repair that followed the tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/shift_hold.tcl
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
