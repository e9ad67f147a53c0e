source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_verilog $build/1_synth.v
link_design $design
set_dont_use_cells
read_sdc $::env(SDC_FILE)

# Buffers from technology mapping go, so that repair after placement
# buffers the nets from real wire lengths.
remove_buffers

replace_scan_flops scan_en
connect_clock_gate_test_enables scan_en

source $::env(DESIGN_DIR)/floorplan.tcl

write_db $build/2_floorplan.odb
