source $::env(FLOW_DIR)/lib/load.tcl

# ECO ROUTE
# The layout repaired by eco.tcl, with its new global route and trunk
# guides, is routed and filled as the route and fill stages do, in two
# sessions. On run t13 the router's first stubborn-tiles iteration (the
# 14th) on 8 threads outgrew the machine's 47 GB and 16 GB of swap with 68
# markers left, and was killed. The first session therefore ends after
# the 13th iteration (ECO_ROUTE_PASS=1), and the second takes up the
# routed layout on fewer threads and repairs what is left (pass 2).
set pass $::env(ECO_ROUTE_PASS)
if {$pass == 1} {
    read_db $build/5_4_eco_grt.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    detailed_route \
        -output_drc $reports/5_4_eco_route_drc.rpt \
        -drc_report_iter_step 10 \
        -droute_end_iter 14 \
        -verbose 1
    write_db $build/5_4_eco_route_pass1.odb
    exit
}

read_db $build/5_4_eco_route_pass1.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
    -output_drc $reports/5_4_eco_route_pass2_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
write_db $build/5_4_eco_route.odb

set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fill_cells
check_placement -verbose
write_db $build/5_4_eco.odb
