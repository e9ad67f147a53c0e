source $::env(FLOW_DIR)/lib/load.tcl

read_db $build/5_1_grt.odb

# ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
write_db $build/5_2_route.odb

