source $::env(FLOW_DIR)/lib/load.tcl

# ECO ROUTE, FIRST SESSION ONLY
# The layout of the ECO route's first session (eco_route.tcl, pass 1),
# filled as it stands, with the markers that its 13th iteration left. This
# is the fallback while the second session has not completed: the layout
# keeps every wire of the first session, so its timing, power and clock
# figures stand, and its DRC and routing checks count those markers.
read_db $build/5_4_eco_route_pass1.odb
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fill_cells
check_placement -verbose
write_db $build/5_4_eco_pass1_fill.odb
