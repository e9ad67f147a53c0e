set corner $::env(CORNER)
set kit $::env(KIT_DIR)
set mode $::env(SIGNOFF_MODE)

# DESIGN
foreach file [lsort [glob $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]] {
    read_liberty $file
}
read_liberty $kit/macros/fakeregfile_128x64.lib
read_liberty $kit/macros/fakeregfile_64x64.lib
read_verilog $::env(SLICE_NETLIST)
if {$::env(LEVEL) eq "xbar"} {
    read_verilog $::env(TOP_NETLIST)
}
link_design $::env(LEVEL)
if {$::env(LEVEL) eq "xbar"} {
    read_spef $::env(TOP_SPEF)
    foreach instance [get_cells u_slice*] {
        read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
    }
} else {
    read_spef $::env(SLICE_SPEF)
}

# SLACK
# The committed constraints are read in the mode as sign-off reads them,
# a hand-off file alone.
if {$::env(READ) eq "committed"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(READ)
}
foreach {name value} [list setup [worst_slack -max] hold [worst_slack -min] \
        setup_tns [total_negative_slack -max] hold_tns [total_negative_slack -min]] {
    puts [format "handoff_compare: %s %.2f" $name $value]
}
