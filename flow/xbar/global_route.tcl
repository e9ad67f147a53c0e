source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/repair.tcl

# The placed design is routed once as a check of the floorplan, before the
# tree, and the design with its tree is routed and repaired at 5_1_grt.
set stage $::env(ROUTE_STAGE)
set after_tree [expr {$stage eq "5_1_grt"}]
if {$after_tree} {
    read_db $build/4_cts.odb
    source $::env(DESIGN_DIR)/views.tcl
    set ::clock_tree_built 1

    # Clock nets that drive only clock cells are routed on M4 to M7. Held to
    # M6 and M7 on run t8, they left 32 overflows on those layers.
    set min_clock_layer M4

    # CLOCK WIRE RULES
    # The tree builder gives 290 clock nets a double-spacing rule. The
    # router counted up to 400 tracks of use on single cells in front of
    # the return buffers' gate branches, cleared no round of ten extra
    # iterations, and dropped the rule of one net a round (GRT-0273). The
    # clock nets are routed at the default width and spacing instead.
    set ndr_count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_count
        }
    }
    utl::report "Non-default rule taken off $ndr_count clock nets"

    source $::env(DESIGN_DIR)/trunk_route.tcl
} else {
    read_db $build/3_place.odb
    set min_clock_layer $min_routing_layer
}
set_dont_use_cells
read_sdc $::env(SDC_FILE)
set_parasitics_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's own adjustment, so that overflow is judged on stock
# capacity. Ten extra iterations of about a minute each cleared the
# spine's overflow, so the router is not given the default fifty.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/${stage}_congestion.rpt

# MIDDLE CROSSING
# Every net whose route guide crosses the die's vertical centre line, by
# layer and by the band it crosses in: the spine between the slice rows, or
# the edge strip beyond a row.
proc report_middle_crossing {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set middle_x [expr {[[$block getDieArea] xMax] / 2}]
    set spine_bottom 0
    set spine_top [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] < $spine_top / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }

    set crossings [dict create]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set seen {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] >= $middle_x || [$box xMax] <= $middle_x} {
                continue
            }
            set layer [[$guide getLayer] getName]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y >= $spine_bottom && $y <= $spine_top} {
                set band spine
            } elseif {$y > $spine_top} {
                set band north
            } else {
                set band south
            }
            set key "$band $layer"
            if {$key in $seen} {
                continue
            }
            lappend seen $key
            dict incr crossings $key
            dict set nets [$net getName] 1
        }
    }

    set channel [open $file w]
    puts $channel [format "nets crossing x = %.2f um: %d" [expr {double($middle_x) / $dbu}] [dict size $nets]]
    puts $channel [format "spine band %.2f to %.2f um" [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]
    puts $channel [format "%-6s %-6s %8s %8s" band layer nets tracks]
    foreach key [lsort [dict keys $crossings]] {
        lassign $key band layer
        set tech_layer [[[ord::get_db] getTech] findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        set tracks 0
        if {$band eq "spine" && [$tech_layer getDirection] eq "HORIZONTAL"} {
            foreach y [$grid getGridY] {
                if {$y > $spine_bottom && $y < $spine_top} {
                    incr tracks
                }
            }
        }
        puts $channel [format "%-6s %-6s %8d %8s" $band $layer [dict get $crossings $key] \
            [expr {$tracks > 0 ? $tracks : "-"}]]
    }
    close $channel
    puts [exec cat $file]
}

report_middle_crossing $reports/${stage}_middle.rpt
estimate_parasitics -global_routing

# The input budgets count from the flat mean clock arrival, as sign-off's
# do (flat_mean.tcl), for the repair and the reports after the tree. The
# router's trunk puts the slices' clock pins later than the routed trunk
# (below), which makes that mean, and so the margin, larger here than on
# the routed layout.
if {$after_tree} {
    source $::env(DESIGN_DIR)/flat_mean.tcl
    flat_port_budgets
}

# REPAIR
# After the tree, the leaves' register arrivals on the router's parasitics
# are written out (grt_balance.tcl, whose balance is off by default), setup
# is repaired, and the nets that moved are routed again. On run t6 the router's slice trunk took a detour that the detailed
# router does not build (trunk_route.tcl), which made the slices' clock
# 125 ps late, and hold repair against it found 1,598 endpoints and did not
# finish in 45 minutes, so hold was left to the tree stage and judged again
# on the routed layout. Routed that way, run t12 missed hold at FF by
# 48.7 ps on 82 endpoints, and the ECO that repaired them after the route
# (runs t13 and t14) left new markers. Hold is therefore repaired here too,
# on at most a tenth more buffers, except on the paths that start or end at
# a slice: the router's trunk still puts the slices' clock pins 60 to 80 ps
# later than the routed trunk (run t15's trial: 333 to 346 ps at SS against
# t12's routed 253 to 293 ps), which would pad every path into a slice and
# hide the misses out of them. Those paths are timed again on the routed
# layout.
set grt_hold_margin 10   ;# ps
# On run t8 the routed, extracted layout read setup 76 ps worse than this
# stage on the return crossbar, where an OR3x1 drove 21 fF at 338 ps of
# slew and an SDFHx1 drove five loads at 225 ps, both within their limits
# on the estimates. Repair here therefore keeps a margin of a fifth on
# slew and capacitance, and 40 ps on setup.
set setup_margin 40   ;# ps
if {$after_tree} {
    report_stage ${stage}_before_repair
    report_flat_clock ${stage}_before_balance
    source $::env(DESIGN_DIR)/grt_balance.tcl
    if {$grt_balance_rounds} {
        report_flat_clock ${stage}_balanced
        report_stage ${stage}_balanced
    }
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
    set slices [get_cells u_slice*]
    set_false_path -hold -from $slices
    set_false_path -hold -to $slices
    report_stage ${stage}_spine_hold
    repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 10
    unset_path_exceptions -hold -from $slices
    unset_path_exceptions -hold -to $slices
    sequential_and_clock_cells_to_lvt
    global_route -start_incremental
    detailed_placement
    # The first pass may leave a few overflows, which stop an incremental
    # route unless it is allowed them too (GRT-0232 on run t8, with one).
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion_repair.rpt
    check_placement -verbose
    estimate_parasitics -global_routing
}

# The slice trunk and the slice clock taps get guides of their own, on M6
# and M5 (trunk_route.tcl).
if {$after_tree} {
    route_trunk_nets
    route_tap_nets
}
report_stage $stage
if {$after_tree} {
    report_clock_tree $stage
    report_flat_clock $stage
}
write_db $build/$stage.odb

# PICTURES
# The congestion map needs the router's data from this session.
if {[ord::openroad_gui_compiled]} {
    gui::show "source $::env(DESIGN_DIR)/images.tcl" false
}
