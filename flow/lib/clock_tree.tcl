source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/repair.tcl

read_db $build/3_place.odb
set_dont_use_cells
read_sdc $::env(SDC_FILE)
set_parasitics_model

source $::env(DESIGN_DIR)/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PORT BUDGETS ON THE BUILT TREE
# The SDC measures the mean clock arrival at the registers once the tree
# exists, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 4_1_tree

# REPAIR
repair_both_corners
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts
write_db $build/4_cts.odb
write_verilog $build/4_cts.v
