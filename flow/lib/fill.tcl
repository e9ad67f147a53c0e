source $::env(FLOW_DIR)/lib/load.tcl

read_db $build/5_2_route.odb

# FILL
# The deck expects every gap in the rows filled. The placer picks fillers
# whose implant matches each gap's neighbours, so every threshold voltage
# has its own. Filler cells carry no drive, so the cell list keeps them.
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fill_cells
check_placement -verbose
write_db $build/5_3_fill.odb
