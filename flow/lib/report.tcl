# STAGE REPORT
# Timing at each loaded corner, then cell counts by kind and threshold
# voltage, and the utilization as sign-off counts it.
proc report_stage {stage} {
    global reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file $reports/$stage.rpt

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_paths.rpt
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set corner_lines {}
    foreach corner_name $::corners {
        foreach {check side} {setup max hold min} {
            set corner_wns [sta::worst_slack -corner $corner_name -$side]
            set corner_tns [sta::total_negative_slack -corner $corner_name -$side]
            lappend corner_lines [format "%-21s %.1f" ${check}_wns_${corner_name}_ps $corner_wns]
            lappend corner_lines [format "%-21s %.1f" ${check}_tns_${corner_name}_ps $corner_tns]
        }
    }

    set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0 physical 0]
    set areas [dict create cells 0.0 macros 0.0 physical 0.0 LVT 0.0 RVT 0.0 SLVT 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set areas macros [expr {[dict get $areas macros] + $area}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            dict incr counts physical
            dict set areas physical [expr {[dict get $areas physical] + $area}]
            continue
        }
        dict incr counts cells
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        if {[regexp {^(SDF|DFF)} $name]} {
            dict incr counts flops
        }
        if {[regexp {^ICG} $name]} {
            dict incr counts clock_gates
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
            set vt [dict get {L LVT R RVT SL SLVT} $tag]
            dict incr counts $vt
            dict set areas $vt [expr {[dict get $areas $vt] + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas physical]) / $core_area}]
    set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]

    set channel [open $file w]
    puts $channel [format "stage                 %s" $stage]
    puts $channel [format "corners               %s" $::corners]
    puts $channel [format "setup_wns_ps          %.1f" $wns]
    puts $channel [format "setup_tns_ps          %.1f" $tns]
    puts $channel [join $corner_lines "\n"]
    puts $channel [format "cells                 %d" [dict get $counts cells]]
    puts $channel [format "flops                 %d" [dict get $counts flops]]
    puts $channel [format "clock_gates           %d" [dict get $counts clock_gates]]
    puts $channel [format "macros                %d" [dict get $counts macros]]
    puts $channel [format "cell_area_um2         %.1f" [dict get $areas cells]]
    puts $channel [format "macro_area_um2        %.1f" [dict get $areas macros]]
    foreach vt {LVT RVT SLVT} {
        puts $channel [format "%-21s %d cells, %.1f um2" $vt [dict get $counts $vt] [dict get $areas $vt]]
    }
    puts $channel [format "slvt_share_pct        %.1f" $slvt_share]
    puts $channel [format "core_area_um2         %.1f" $core_area]
    puts $channel [format "utilization_pct       %.1f" $utilization]
    close $channel
    puts [exec cat $file]
}

# CLOCK TREE REPORT
# Latency of every register and register file clock pin at each corner,
# taken midway between early and late as the port budgets take it.
proc report_clock_tree {stage} {
    global reports
    set macros [::clock_arrival::macros]
    set lines [list [format "%-10s %-6s %-9s %6s %8s %8s %8s %8s" clock corner kind pins min_ps max_ps mean_ps spread_ps]]
    dict for {clock pins} [::clock_arrival::latencies] {
        set values [dict create]
        dict for {pin corners} $pins {
            set kind [expr {[[[$pin instance] cell] name] in $macros ? "macro" : "register"}]
            dict for {corner seconds} $corners {
                dict lappend values [list $corner $kind] [expr {$seconds * 1e12}]
            }
        }
        foreach key [lsort [dict keys $values]] {
            lassign $key corner kind
            set times [dict get $values $key]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend lines [format "%-10s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind \
                [llength $times] $low $high $mean [expr {$high - $low}]]
        }
    }
    set channel [open $reports/${stage}_clock.rpt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    report_clock_skew -digits 1 > $reports/${stage}_clock_skew.rpt
}
