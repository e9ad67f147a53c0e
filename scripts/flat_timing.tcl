set mode $::env(SIGNOFF_MODE)
source [file dirname [info script]]/flat_load.tcl

# CONSTRAINTS
# The top's SDC measures its port budgets from the mean register arrival
# once the tree is marked as built, with the slices' registers counted too.
if {![file exists $::env(FLAT_SDC)]} {
    puts "flat_timing: missing $::env(FLAT_SDC)"
    puts "FAIL"
    exit 1
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
if {$setup eq "" || $hold eq "" || abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "flat_timing: no constrained path in mode $mode at $corner"
    puts "FAIL"
    exit 1
}

set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pin} -digits 1 > $report_dir/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pin} -digits 1 > $report_dir/hold_${mode}_${corner}.rpt

# VERDICT
puts [format "FIGURE flat_setup_wns_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_wns_%s_%s_ps %.1f" $mode $corner $hold]
puts [format "flat_timing: %s at %s, setup TNS %.1f ps, hold TNS %.1f ps" $mode $corner $setup_tns $hold_tns]
set failed [expr {$setup < 0.0 || $hold < 0.0}]
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
