source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(DESIGN_DIR)/views.tcl

# THRESHOLD VOLTAGE ECO ON THE ROUTED LAYOUT
# Hold misses that the last ECO round's route leaves are mended by giving
# cells on their data paths the slower threshold voltage of the same
# footprint: SLVT to LVT, LVT to RVT. The flavors share their outline and
# pins (the kit's LEFs differ only in the threshold layers), so every wire
# stands and only the GDS changes. Flops may be RVT, clock buffers too
# (requirements: LVT and RVT are free; no flop or clock buffer is SLVT),
# but the clock network is left alone here, since a clock cell moves the
# launch and capture of every register below it. The layout is timed on
# the parasitics that eco_extract.tcl wrote in a session of its own, since
# extraction drops the router's patches from the database in memory.
# Run t18's second round left one hold miss of -1.4 ps at FF, on a scan
# path from u_port5.entry0[29] through one RVT hold buffer.
set eco_name $::env(ECO_NAME)
read_db $build/$::env(ECO_INPUT).odb
set_dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner_name $corners {
    read_spef -corner $corner_name $build/${eco_name}_before.spef
}
source $::env(DESIGN_DIR)/flat_mean.tcl
flat_port_budgets

set block [ord::get_db_block]
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]
# ps: hold is mended up to the margin, and a cell is swapped only where
# every setup path through its output keeps the setup margin at the slow
# corner before the swap
set hold_margin 2.0
set setup_margin 40.0

proc slower_master {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
        return ${base}_ASAP7_75t_R
    }
    return ""
}

proc clock_cell {db_inst} {
    if {[regexp {^ICG} [[$db_inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The cells of a hold path's data part that can take a slower flavor, as
# {instance output-pin slower-master}. No slack is asked for here: a slack
# query updates the timing graph under the paths found.
proc swap_candidates {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        if {$inst eq "NULL" || ![$pin is_driver]} {
            continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {[clock_cell $db_inst]} {
            continue
        }
        set slower [slower_master [[$db_inst getMaster] getName]]
        if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
            continue
        }
        lappend found [list [$db_inst getName] $pin $slower]
    }
    return $found
}

# The worst setup slack (ps) through a pin
proc setup_through {pin} {
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
        # a pin on no constrained setup path
        return 1e30
    }
    return $setup
}

set hold_before [sta::worst_slack -corner $fast_corner -min]
set setup_before [sta::worst_slack -corner $slow_corner -max]
utl::report [format "ECO swap: before, hold WNS %.1f ps at %s, setup WNS %.1f ps at %s" \
    $hold_before $fast_corner $setup_before $slow_corner]

set swaps {}
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay min -corner $fast_corner -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $hold_margin]
    if {![llength $paths]} {
        break
    }
    # Every path is read before any slack query or swap, since both update
    # the timing graph under the paths found
    set hold_paths {}
    foreach path $paths {
        lappend hold_paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [swap_candidates $path]]
    }
    set chosen {}
    foreach entry $hold_paths {
        lassign $entry endpoint slack candidates
        # The cell with the most setup slack takes the slower flavor
        set best ""
        foreach candidate $candidates {
            lassign $candidate name pin slower
            if {[dict exists $swaps $name]} {
                continue
            }
            set setup [setup_through $pin]
            if {$setup < $setup_margin} {
                continue
            }
            if {$best eq "" || $setup > [lindex $best 2]} {
                set best [list $name $slower $setup]
            }
        }
        if {$best eq ""} {
            utl::report "ECO swap: no cell to swap on the hold path to $endpoint"
            continue
        }
        if {![dict exists $chosen [lindex $best 0]]} {
            dict set chosen [lindex $best 0] [list {*}$best $endpoint $slack]
        }
    }
    set swapped 0
    dict for {name entry} $chosen {
        lassign $entry name slower setup endpoint slack
        set inst [$block findInst $name]
        set from [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $slower]
        dict set swaps $name [list $from $slower]
        utl::report [format "ECO swap: %s %s to %s (setup slack through it %.1f ps), hold path to %s at %.1f ps" \
            $name $from $slower $setup $endpoint $slack]
        incr swapped
    }
    if {!$swapped} {
        break
    }
}

set hold_after [sta::worst_slack -corner $fast_corner -min]
set setup_after [sta::worst_slack -corner $slow_corner -max]
utl::report [format "ECO swap: %d cells swapped; after, hold WNS %.1f ps at %s, setup WNS %.1f ps at %s" \
    [dict size $swaps] $hold_after $fast_corner $setup_after $slow_corner]
if {$hold_after < 0.0} {
    utl::report "ECO swap: hold misses at $fast_corner remain, which need new cells and routing"
}
report_stage $eco_name
write_db $build/$eco_name.odb
