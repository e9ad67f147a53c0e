source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/report.tcl

read_db $build/3_1_gpl.odb
set_dont_use_cells
read_sdc $::env(SDC_FILE)
set_parasitics_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_verilog $build/3_place.v
