set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set kit $::env(KIT_DIR)
set corners {SS TT FF}

# TIMING VIEWS
# The kit's cells come first, because the first Liberty file sets the
# session's units.
define_corners {*}$corners
foreach corner $corners {
    set libraries [lsort [glob -nocomplain $kit/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]]
    if {[llength $libraries] < 15} {
        error "handoff_sdc: [llength $libraries] cell libraries for $corner in $kit/lib"
    }
    lappend libraries $kit/macros/fakeregfile_128x64.lib $kit/macros/fakeregfile_64x64.lib
    foreach file $libraries {
        read_liberty -corner $corner $file
    }
}

# NETLISTS AND PARASITICS
# The top is read flat with its slices, as sign-off reads it, so that its
# mean clock arrival takes in the slices' registers.
read_verilog $::env(SLICE_NETLIST)
if {$level eq "xbar"} {
    read_verilog $::env(TOP_NETLIST)
}
link_design $level
if {$level eq "xbar"} {
    read_spef $::env(TOP_SPEF)
    foreach instance [get_cells u_slice*] {
        read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
    }
} else {
    read_spef $::env(SLICE_SPEF)
}

# CONSTRAINTS
# Read with the built tree, so that every port delay counts from the
# register nearest the mean clock arrival at all three corners, then
# written out with that register as the reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "handoff_sdc: $level $mode reference pin for [lindex [split $key ,] 0]: [get_full_name $pin]"
}

set out $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $out.tmp
file rename -force $out.tmp $out
puts "handoff_sdc: wrote $out"
