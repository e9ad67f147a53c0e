source $::env(FLOW_DIR)/lib/load.tcl

read_db $build/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
set_parasitics_model
estimate_parasitics -placement

set views $build/abstract
file mkdir $views
set corner_name [string tolower $corner]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $views/${design}_$corner_name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
