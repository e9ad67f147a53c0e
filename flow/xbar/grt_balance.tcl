# CLOCK BALANCE ON GLOBAL ROUTES
# The tree stage balances the spine's leaves on placement parasitics, where
# every clock wire is estimated on M5. On run t12 it left the spine's
# registers within 62.2 ps at SS, and the routed, extracted tree spread them
# over 144.3 ps (503.9 to 648.2 ps), so that flat skew and insertion missed
# (155.8 and 648.2 ps against 100 and 595 ps) and most hold misses at FF
# sat between leaves far apart in time. Global route knows each clock
# wire's layers, vias and detours, so the leaves are balanced again here on
# its parasitics, before the signal repair:
# - a leaf whose latest register is later than the late limit loses one of
#   the delay buffers that the tree stage put in front of it, or, without
#   one, its driver takes the next larger master of its kind;
# - a leaf whose mean register arrival is a delay step or more before the
#   target gets delay buffers at its input, as in the tree stage, never
#   taking any register below it past the late limit.
# Each round is routed incrementally before the next one is timed.
# On run t15's trial the router's estimates put the spine's registers at
# 536.8 to 667.8 ps at SS and the slices' pins 60 to 80 ps later than
# routed, so the target came out at 601.1 ps, above the late limit. Three
# rounds took out 187 of the tree stage's delay buffers, left the latest
# leaves as they were (BUFx24 drivers behind the port and credit clock
# gates, which have no larger master), and made hold at FF worse (-54.6
# to -64.2 ps). The balance is therefore off (GRT_BALANCE rounds, 0 by
# default), and each stage writes the leaf table alone, as the measure for
# a balance that moves the late leaves.

set grt_balance_rounds [expr {[info exists ::env(GRT_BALANCE)] ? $::env(GRT_BALANCE) : 0}]
set grt_balance_corner [lindex $corners 0]
set grt_delay_master BUFx2_ASAP7_75t_L
set grt_delay_step 25.0     ;# ps of one delay buffer at SS, as in the tree stage
set grt_late_margin 30.0    ;# ps kept under the 595 ps insertion target for the routed wires
set grt_insertion_target 595.0
set grt_leaf_lead 15.0      ;# ps, the target's lead on the slices' mean register arrival
set grt_delay_count 0

# The next larger master of the same kind, which a late leaf driver takes
set grt_upsize [dict create \
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L \
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]

proc grt_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register arrivals by leaf driver at the balance corner, in ps
proc grt_leaves {} {
    global grt_balance_corner
    set leaves [dict create]
    dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict lappend leaves [$driver getInst] [expr {[dict get $by_corner $grt_balance_corner] * 1e12}]
    }
    return $leaves
}

proc grt_slice_register_mean {} {
    global grt_balance_corner
    set insertion [slice_insertion $grt_balance_corner]
    set tree [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
    set arrivals {}
    foreach pin [get_pins u_slice*/core_clk] {
        set vertex [lindex [$pin vertices] 0]
        lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $grt_balance_corner]
    }
    return [expr {[grt_mean $arrivals] * 1e12 + $tree}]
}

proc grt_clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The delay buffer that drives this leaf alone, if the tree stage or an
# earlier round put one there
proc grt_delay_in_front {inst} {
    set net [[grt_clock_input $inst] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set name [[$driver getInst] getName]
    if {[string match clock_leaf_delay_* $name] || [string match clock_grt_delay_* $name]} {
        return [$driver getInst]
    }
    return NULL
}

proc grt_report_leaves {file leaves} {
    set rows {}
    dict for {inst times} $leaves {
        set front 0
        set probe $inst
        while {[set delay [grt_delay_in_front $probe]] ne "NULL"} {
            incr front
            set probe $delay
        }
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [grt_mean $times] $front]
    }
    set channel [open $file w]
    puts $channel [format "%-60s %-22s %6s %8s %8s %8s %6s" leaf_driver master regs min_ps max_ps mean_ps delays]
    foreach row [lsort -real -decreasing -index 4 $rows] {
        puts $channel [format "%-60s %-22s %6d %8.1f %8.1f %8.1f %6d" {*}$row]
    }
    close $channel
}

proc grt_subtree_latest {inst leaves} {
    set latest [expr {[dict exists $leaves $inst] ? [tcl::mathfunc::max {*}[dict get $leaves $inst]] : -1e9}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            if {$load_inst ne $inst && [regexp {^(BUF|ICG)} [[$load_inst getMaster] getName]]
                && [[$load getNet] getSigType] eq "CLOCK"} {
                set latest [expr {max($latest, [grt_subtree_latest $load_inst $leaves])}]
            }
        }
    }
    return $latest
}

proc grt_add_delay {inst} {
    global grt_delay_master grt_delay_count
    set input [grt_clock_input $inst]
    lassign [$inst getLocation] x y
    set master [[ord::get_db] findMaster $grt_delay_master]
    set buffer [odb::dbInst_create [ord::get_db_block] $master clock_grt_delay_$grt_delay_count]
    set net [odb::dbNet_create [ord::get_db_block] clknet_clock_grt_delay_$grt_delay_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr grt_delay_count
}

proc grt_balance_round {round} {
    global grt_late_margin grt_insertion_target grt_leaf_lead grt_delay_step grt_upsize reports stage
    set leaves [grt_leaves]
    set all [concat {*}[dict values $leaves]]
    set late_limit [expr {$grt_insertion_target - $grt_late_margin}]
    set target [expr {[grt_slice_register_mean] - $grt_leaf_lead}]
    grt_report_leaves $reports/${stage}_leaves_$round.rpt $leaves

    set removed {}
    set upsized 0
    set delayed 0
    set held 0
    dict for {inst times} $leaves {
        set latest [tcl::mathfunc::max {*}$times]
        set mean [grt_mean $times]
        if {$latest > $late_limit} {
            set delay [grt_delay_in_front $inst]
            if {$delay ne "NULL"} {
                lappend removed [$delay getName]
                continue
            }
            set master [[$inst getMaster] getName]
            if {[dict exists $grt_upsize $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $grt_upsize $master]]
                incr upsized
            }
            continue
        }
        set wanted [expr {int(floor(($target - $mean) / $grt_delay_step))}]
        if {$wanted <= 0} {
            continue
        }
        set room [expr {int(floor(($late_limit - [grt_subtree_latest $inst $leaves]) / $grt_delay_step))}]
        set count [expr {min($wanted, $room)}]
        if {$count < $wanted} {
            incr held
        }
        for {set index 0} {$index < $count} {incr index} {
            grt_add_delay $inst
        }
        if {$count > 0} {
            incr delayed
        }
    }
    utl::report [format "Clock balance on global routes, round %d: spine registers %.1f to %.1f ps, mean %.1f ps at %s, target %.1f ps, late limit %.1f ps; %d delay buffers taken out, %d leaf drivers upsized, %d leaf drivers delayed, %d held below the limit" \
        $round [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [grt_mean $all] $::grt_balance_corner \
        $target $late_limit [llength $removed] $upsized $delayed $held]
    if {[llength $removed]} {
        # remove_buffers takes the names as separate words (clock.tcl)
        remove_buffers {*}$removed
    }
    return [expr {[llength $removed] + $upsized + $delayed}]
}

for {set round 0} {$round < $grt_balance_rounds} {incr round} {
    global_route -start_incremental
    set changes [grt_balance_round $round]
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    if {!$changes} {
        break
    }
}
grt_report_leaves $reports/${stage}_leaves_final.rpt [grt_leaves]
