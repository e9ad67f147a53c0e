source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(DESIGN_DIR)/views.tcl

read_db $build/5_3_fill.odb
set_dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_parasitics_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach corner_name $corners {
    read_spef -corner $corner_name $build/5_4_eco_before.spef
}

# HOLD ECO
# Hold was last repaired with the tree, on placement parasitics, and the
# global-route stage repairs setup only. Hold buffers, slew repairs and
# setup repairs go in on the extracted parasitics of the routed layout.
set block [ord::get_db_block]
set fast_corner [lindex $corners end]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set slow_corner [lindex $corners 0]
# The slack comes in the libraries' unit, ps
set setup_before [sta::worst_slack -corner $slow_corner -max]
set hold_before [sta::worst_slack -corner $fast_corner -min]
utl::report [format "ECO: setup WNS before %.1f ps at %s, hold WNS before %.1f ps at %s" \
    $setup_before $slow_corner $hold_before $fast_corner]

# The routed layout is routed once more from scratch after the repair, so
# the hold margin here covers the difference between two routes of nearly
# the same placement as well as extraction. At 15 ps, run t13's repair
# put 1,381 buffers on 731 endpoints, while this timing of t12's
# extracted layout counted 291 endpoints below zero at FF and the sign-off
# run of t12 counted 82: the flow's view is the stricter one here, so
# 10 ps is kept.
set eco_hold_margin 10   ;# ps

if {$setup_before >= 0 && $hold_before >= $eco_hold_margin} {
    utl::report "ECO: nothing to repair, the filled layout is kept"
    write_db $build/5_4_eco.odb
    exit
}

# CLOCK SLEW AT THE REGISTERS
# On run t12 seven register clock pins read 99 to 130 ps of slew against
# the 60 ps limit, each at the end of a long wire from its clock buffer:
# the reg_clk request synchronizer and its three neighbours at the west
# edge, 90 um from the BUFx16f that drives only them, and cl4_rd_valid,
# 30 um from the leaf of port 4's stage gate that drives 13 other
# registers. A buffer whose loads sit together is moved to them, so that
# the long wire is driven by the stronger buffer before it; otherwise a
# new clock buffer at the far registers drives them. Where the slow net's
# driver is itself a buffer, the new buffer is fed from that buffer's
# input net, beside it rather than behind it: on run t13 it stood behind
# the leaf, one stage later than the leaf's other registers, and the two
# port registers it drives (cl4_rd_valid and cl4_wp_valid) were already
# the latest at t12's port skew check (648.2 ps against a mean of
# 573.3 ps at SS, 62.5 ps allowed). This comes before the repair, so that
# hold is repaired on paths launched from the moved clocks; the changed
# clock nets have no extracted parasitics until the next extraction.
set slew_limit 50.0   ;# ps, at the worst corner, under the 60 ps limit
set cluster_size [expr {30 * [$block getDbUnitsPerMicron]}]
set clock_slew_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set slow_nets [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"]] {
    if {![string match */CLK [get_full_name $pin]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_nets [[$iterm getNet] getName] $iterm
        utl::report [format "ECO: clock slew %.1f ps at %s" $slew [get_full_name $pin]]
    }
}
proc centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set moved_clock_cells {}
set clock_slew_count 0
dict for {net_name slow_iterms} $slow_nets {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [centroid $loads] x y width height
    if {[string match BUF* [[$driver getMaster] getName]] && $width < $cluster_size && $height < $cluster_size} {
        set master [$driver getMaster]
        $driver setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        lappend moved_clock_cells [$driver getName]
        utl::report "ECO: clock buffer [$driver getName] moved to its [llength $loads] registers"
        continue
    }
    lassign [centroid $slow_iterms] x y
    set group {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($load_x - $x) < $cluster_size / 2 && abs($load_y - $y) < $cluster_size / 2} {
            lappend group $iterm
        }
    }
    set name clock_slew_$clock_slew_count
    set inst [odb::dbInst_create $block $clock_slew_master $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    set feed $net
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set feed [[$driver findITerm A] getNet]
    }
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $output
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
    }
    lassign [centroid $group] x y
    $inst setLocation [expr {int($x - [$clock_slew_master getWidth] / 2)}] [expr {int($y - [$clock_slew_master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    utl::report "ECO: clock buffer $name, fed from [$feed getName], drives [llength $group] of the [llength $loads] loads of $net_name"
    incr clock_slew_count
}

remove_fillers
# Slew and capacitance first, then setup and hold on the extracted
# parasitics. Detours of the detailed route cost some long paths of the
# return crossbar up to 76 ps against global route.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
sequential_and_clock_cells_to_lvt
report_stage 5_4_eco_repair

# HOLD BUFFERS AT THE PORTS
# Hold repair puts each buffer at its driver, so the hold buffers of the
# cluster inputs stand at the input buffers, in the 15 um next to the west
# and east edges of the spine band, with the port registers and output
# buffers. On run t12's filled layout those columns held 6,300 (west) and
# 5,600 (east) cells, 7,163 of them hold buffers of the tree stage, while
# the 25 to 45 um behind them held almost none. t12's route was clean
# there, but run t13's ECO added 953 more buffers in the east column, and
# its detailed route ended with a new cluster of markers there. Each hold
# buffer that this ECO adds in an edge column is moved away from the edge,
# three times as far from it as it stood, keeping its height, unless a
# path through it has less than 100 ps of setup slack at the slow corner.
# The longer wire only adds delay to these hold paths. The tree stage's
# buffers stay: moving all 6,878 of them that had the slack (run t14's
# second try) left 25 global-route overflows at the west edge, where the
# moved chains cross the edge column twice.
set edge_column [expr {15 * [$block getDbUnitsPerMicron]}]
set edge_stretch 3
set spread_setup_floor 100.0   ;# ps
set core [$block getCoreArea]
set spread_cells {}
set spread_set [dict create]
set spread_origin [dict create]
set spread_kept 0
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]
        || ![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < [$core xMin] + $edge_column} {
        set new_x [expr {[$core xMin] + ($x - [$core xMin]) * $edge_stretch}]
    } elseif {$x > [$core xMax] - $edge_column} {
        set new_x [expr {[$core xMax] - ([$core xMax] - $x) * $edge_stretch}]
    } else {
        continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack < $spread_setup_floor} {
        incr spread_kept
        continue
    }
    dict set spread_origin [$inst getName] [list $x $y]
    $inst setLocation [expr {int($new_x)}] $y
    lappend spread_cells [$inst getName]
    dict set spread_set [$inst getName] 1
}
utl::report "ECO: [llength $spread_cells] hold buffers moved away from the band's edges, $spread_kept kept for setup"

# Cells that kept their master are locked while the new, resized and
# moved ones are legalized, so that the placement that was routed stays.
# New cells keep a site free on either side.
proc legalize_eco {} {
    global block masters moved_clock_cells spread_set
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            lappend new_cells [$inst getName]
        }
    }
    if {[llength $new_cells]} {
        set_placement_padding -instances $new_cells -left 1 -right 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED" && $name ni $moved_clock_cells
            && ![dict exists $spread_set $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    utl::report "ECO: [llength $new_cells] cells added, [llength $locked] unchanged cells locked during legalization"
}
legalize_eco

# The setup floor above was read on the extracted parasitics, where the
# nets of the new hold buffers have none, and the moves lengthen wires. On
# run t14's first try the moved buffers on the cl4_rd_ready input, which
# also feeds port 4's read clock gate (clocked at 360 ps against 573 ps
# for the registers), took that enable to -173.8 ps at global route. So
# the layout is timed again on placement estimates of every net, each
# moved buffer on a path with less than 40 ps of setup slack goes back to
# where it stood, and setup and then hold are repaired once more on those
# estimates before the last legalization. The setup repair may take out a
# hold buffer on a failing path; the hold repair after it adds only what
# setup allows.
set spread_restore_floor 40.0   ;# ps
estimate_parasitics -placement
utl::report [format "ECO: moved, on placement estimates: setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" \
    [sta::worst_slack -corner $slow_corner -max] $slow_corner \
    [sta::worst_slack -corner $fast_corner -min] $fast_corner]
set restored 0
dict for {name location} $spread_origin {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack < $spread_restore_floor} {
        [$block findInst $name] setLocation {*}$location
        incr restored
    }
}
utl::report "ECO: $restored moved hold buffers put back for setup"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
sequential_and_clock_cells_to_lvt
legalize_eco
estimate_parasitics -placement
utl::report [format "ECO: legalized, on placement estimates: setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" \
    [sta::worst_slack -corner $slow_corner -max] $slow_corner \
    [sta::worst_slack -corner $fast_corner -min] $fast_corner]
foreach pin {cl4_rd_valid$_SDFF_PN0_/CLK cl4_wp_valid$_SDFF_PN0_/CLK cl7_rd_valid$_SDFF_PN0_/CLK
             u_reg_block.u_request_sync.stage1$_DFF_P_/CLK} {
    report_checks -path_delay min -from [get_pins $pin] -corner $slow_corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}

# ROUTE AGAIN
# An incremental detailed route of the nets around the new cells stopped
# on pins without an access point (DRT-1231) in each attempt on run t12,
# on flops the ECO had not touched. The repaired layout is therefore
# routed again from scratch, with the global route of the 5_1_grt stage
# and its trunk guides, and detailed-routed and filled in the next session
# (eco_route.tcl), as the route stage does.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::report "ECO: wires of $unrouted signal and clock nets taken out"
set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/5_4_eco_congestion.rpt
source $::env(DESIGN_DIR)/trunk_route.tcl
route_trunk_nets
write_db $build/5_4_eco_grt.odb

# Timing of the new global route, for the record: the moved hold buffers
# and the new route, on global-route estimates
if {[catch {
    estimate_parasitics -global_routing
    utl::report [format "ECO: at global route, setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" \
        [sta::worst_slack -corner $slow_corner -max] $slow_corner \
        [sta::worst_slack -corner $fast_corner -min] $fast_corner]
    report_tns -digits 1
    report_checks -path_delay max -corner $slow_corner -format end -group_path_count 10
    report_checks -path_delay min -corner $fast_corner -format end -group_path_count 10
} message]} {
    utl::warn FLW 1 "ECO: no timing at global route: $message"
}
exit
