source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(DESIGN_DIR)/views.tcl
source $::env(DESIGN_DIR)/eco_clock.tcl
source $::env(DESIGN_DIR)/trunk_route.tcl
source $::env(DESIGN_DIR)/eco_tap.tcl

# ECO ON THE ROUTED LAYOUT
# Hold, slew and setup misses that the routed layout leaves are repaired on
# its extracted parasitics (eco_extract.tcl), and only the nets that the
# repair changes are routed again: the incremental global route gives
# them new guides, their old wires are taken out, and the next session's
# detailed route routes them while the router leaves routed nets alone.
# Run t14's ECO instead routed the whole layout again from its global
# route, which took as long as the first detailed route (6,323 s and
# 47.8 GB on 8 threads for its first session).
# ECO_INPUT names the routed layout and ECO_NAME the round: 5_4_eco on
# the first route (5_2_route), 5_5_eco on the first round's route
# (5_4_eco_route).
set eco_name $::env(ECO_NAME)
read_db $build/$::env(ECO_INPUT).odb
set_dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_parasitics_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach corner_name $corners {
    read_spef -corner $corner_name $build/${eco_name}_before.spef
}

set block [ord::get_db_block]
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]

# The layout as routed: each cell's master and place, and each net's pins,
# so that the nets whose wires no longer fit can be found after the repair
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set routed_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set routed_pins [$net getName] [net_pins $net]
    }
}

# CLOCK TRIM
# ECO_CLOCK_LIMIT and ECO_CLOCK_FLOOR (ps at SS, without derates):
# padding buffers of the clock tree are taken out where registers below
# them arrive later than the limit and none would fall below the floor,
# and delay buffers go in above subtrees that start below the floor and
# end well under the limit (eco_clock.tcl). It comes before the port
# budgets, which count from the mean clock arrival, and after the routed
# layout is recorded, so that the changed clock nets are routed again.
# Until then they have no wire parasitics, so the report after the trim
# reads them early.
set clock_trim [expr {[info exists ::env(ECO_CLOCK_LIMIT)] && [info exists ::env(ECO_CLOCK_FLOOR)]}]
if {$clock_trim} {
    set trim_limit $::env(ECO_CLOCK_LIMIT)
    set trim_floor $::env(ECO_CLOCK_FLOOR)
    eco_clock_report before
    eco_clock_trim $trim_limit $trim_floor
    eco_clock_raise $trim_floor $trim_limit
    eco_clock_report "trimmed (changed nets without wire)"
}

# PORT MARGIN
# The port budgets count from a register at the mean clock arrival
# (at_mean_arrival), which the constraints pick when they are read, over
# the spine's registers alone, while sign-off's mean takes in the slices'
# registers too. The input budgets are first tightened to the flat mean
# on the extracted layout (flat_mean.tcl). Run t16's second round also
# read the cl7_wr_valid input into port 7's stage gate at +10 ps or better
# after its repair, where the final stage read -25.3 ps through the same
# cells, for a cause not found; ECO_PORT_MARGIN (ps) tightens the cluster
# and target port budgets by that much more for this repair only.
source $::env(DESIGN_DIR)/flat_mean.tcl
set flat_margin [flat_port_budgets]
set eco_port_margin [expr {[info exists ::env(ECO_PORT_MARGIN)] ? $::env(ECO_PORT_MARGIN) : 0}]
if {$eco_port_margin > 0} {
    foreach name {core_clock cluster_budget target_budget cluster_inputs cluster_outputs target_inputs target_outputs} {
        if {![info exists ::$name]} {
            error "ECO: the constraints set no $name"
        }
    }
    set_input_delay {*}$::core_clock -max [expr {$::cluster_budget + $flat_margin + $eco_port_margin}] $::cluster_inputs
    set_output_delay {*}$::core_clock -max [expr {$::cluster_budget + $eco_port_margin}] $::cluster_outputs
    set_input_delay {*}$::core_clock -max [expr {$::target_budget + $flat_margin + $eco_port_margin}] $::target_inputs
    set_output_delay {*}$::core_clock -max [expr {$::target_budget + $eco_port_margin}] $::target_outputs
    utl::report "ECO: port budgets $eco_port_margin ps tighter for the repair"
}

# The slack comes in the libraries' unit, ps
set setup_before [sta::worst_slack -corner $slow_corner -max]
set hold_before [sta::worst_slack -corner $fast_corner -min]
utl::report [format "ECO: setup WNS before %.1f ps at %s, hold WNS before %.1f ps at %s" \
    $setup_before $slow_corner $hold_before $fast_corner]

# Hold margin: the repaired nets are routed anew, and the rest keep their
# wires and parasitics. Sign-off's hold figure on run t15 equalled the
# final stage's on the same extraction (-34.6 ps at FF).
set eco_hold_margin 10   ;# ps

# The incremental global route follows every change from here on
global_route -start_incremental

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

# REPAIR
# Slew and capacitance first, then setup and hold, on the extracted
# parasitics; new and changed nets are estimated from placement.
repair_design -slew_margin 10 -cap_margin 10

# SLEW BY DRIVE
# Run t16's second round found 30 slew misses at that margin on the
# extracted layout and changed none of them, and sign-off read 5 pins over
# the 320 ps limit (worst 327.0 ps). The resizer judges a net that it
# would change on wire estimates, which read less load than the extracted
# wire. A driver whose output slew stays over the target on the extracted
# parasitics is given the next stronger cell of its kind (same function,
# pins and threshold voltage), a few passes over, while the net keeps its
# extracted wire; the next route joins its new pins.
set slew_target 300.0   ;# ps, under the 320 ps limit
proc cell_drive {name} {
    if {![regexp {^(.+)x(p?)([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base fraction digits fast suffix]} {
        return {}
    }
    set drive [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
    return [list $base$suffix $drive $fast]
}
proc stronger_master {master} {
    global dont_use_cells
    lassign [cell_drive [$master getName]] kind drive
    if {$kind eq ""} {
        return ""
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            lassign [cell_drive $name] other other_drive
            if {$other ne $kind || $other_drive <= $drive} continue
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
            if {[llength [get_lib_cells -quiet $name]] == 0} continue
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} { set barred 1 }
            }
            if {$barred} continue
            if {$best eq "" || $other_drive < $best_drive} {
                set best $candidate
                set best_drive $other_drive
            }
        }
    }
    return $best
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set slow_drivers {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew > $slew_target} {
            lappend slow_drivers [list $pin $slew]
        }
    }
    if {![llength $slow_drivers]} {
        break
    }
    set upsized 0
    foreach entry $slow_drivers {
        lassign $entry pin slew
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set stronger [stronger_master [$inst getMaster]]
        if {$stronger eq ""} {
            utl::report [format "ECO: slew %.1f ps at %s, no stronger %s" $slew [get_full_name $pin] [[$inst getMaster] getName]]
            continue
        }
        utl::report [format "ECO: slew %.1f ps at %s, %s to %s" $slew [get_full_name $pin] \
            [[$inst getMaster] getName] [$stronger getName]]
        $inst swapMaster $stronger
        incr upsized
    }
    utl::report "ECO: slew pass $pass, [llength $slow_drivers] drivers over $slew_target ps, $upsized given stronger cells"
    if {!$upsized} {
        break
    }
}

# SLEW ON THE WIRE
# Run t18's first round left one input pin over the limit behind a driver
# that is not slow: the long-wire buffer of input cl1_cmd_data[30]
# (wire14996, BUFx12f, 17.4 ps at its output) drives 142 um of wire to one
# AND2 input, which the final stage read at 326.3 ps at SS against the
# 320 ps limit. The resizer judged that net on wire estimates, and a
# stronger driver does not help where the wire's own resistance makes the
# slew. Where a load pin reads over the target while its driver's output
# is under it, a buffer goes halfway between the driver and those loads
# and drives them, so that each half of the wire has a driver of its own.
# ECO_WIRE_SLEW = 1 turns the step on; the second round sets it, since it
# repairs the last routed layout before the final stage. Only standard
# cells' pins are taken: the slices' input pins have no slew limit in
# their views, and on t18's first-round route 2,222 of them read over
# 300 ps (up to 997.5 ps, most on the write bus into slices 0, 3, 4 and
# 7), which a buffer each would make a new route of the spine rather than
# an ECO; they are left to the tree and global-route stages.
set wire_slew [expr {[info exists ::env(ECO_WIRE_SLEW)] && $::env(ECO_WIRE_SLEW)}]
set wire_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
if {$wire_buffer_master eq "NULL" || [llength [get_lib_cells -quiet BUFx12f_ASAP7_75t_R]] == 0} {
    error "ECO: no BUFx12f_ASAP7_75t_R for the wire slew step"
}
set wire_nets [dict create]
set input_pins {}
if {$wire_slew} {
    set input_pins [get_pins -of_objects [get_cells *] -filter "direction == input"]
}
foreach pin $input_pins {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_target} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver_slew 0.0
    foreach driver_pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] {
        set driver_slew [expr {max($driver_slew, [get_property $driver_pin slew_max])}]
    }
    if {$driver_slew > $slew_target} {
        utl::report [format "ECO: wire slew %.1f ps at %s, left to its driver's %.1f ps" $slew [get_full_name $pin] $driver_slew]
        continue
    }
    utl::report [format "ECO: wire slew %.1f ps at %s, %.1f ps at its driver" $slew [get_full_name $pin] $driver_slew]
    dict lappend wire_nets [$net getName] $iterm
}
set wire_slew_count 0
dict for {net_name slow_iterms} $wire_nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } else {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [centroid $slow_iterms] load_x load_y
    set name wire_slew_$wire_slew_count
    set inst [odb::dbInst_create $block $wire_buffer_master $name]
    set output [odb::dbNet_create $block net_$name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $slow_iterms {
        $iterm disconnect
        $iterm connect $output
    }
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {($driver_y + $load_y) / 2}]
    $inst setLocation [expr {int($x - [$wire_buffer_master getWidth] / 2)}] [expr {int($y - [$wire_buffer_master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    utl::report "ECO: wire buffer $name on $net_name drives [llength $slow_iterms] of its loads"
    incr wire_slew_count
}
if {$wire_slew} {
    utl::report "ECO: $wire_slew_count wire buffers"
}

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
sequential_and_clock_cells_to_lvt
report_stage ${eco_name}_repair

# LEGALIZATION
# Cells that kept their master and place are locked while the new,
# resized and moved ones are legalized, so that the routed placement
# stays. New cells keep a site free on either side.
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
        && [dict get $locations $name] eq [$inst getLocation]
        && [$inst getPlacementStatus] eq "PLACED"} {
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

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed, or when one of its cells is
# new, moved or has a new master (whose pins may stand elsewhere).
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $locations $name] ne [$inst getLocation]} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
set removed_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed_wires
        }
    }
}
utl::report "ECO: [dict size $changed_cells] cells new, moved or resized; $rerouted nets to route again, $removed_wires wires taken out"
set channel [open $build/${eco_name}_changed.txt w]
foreach name [dict keys $changed_cells] {
    puts $channel [list $name {*}[[$block findInst $name] getLocation]]
}
close $channel

global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt

# CLOCK TAPS
# Tap nets that run below M5, or that the repair left without a wire, are
# given M5 guides of their own after the incremental route (eco_tap.tcl).
eco_tap_route
write_db $build/${eco_name}_grt.odb

if {$clock_trim} {
    eco_clock_report repaired
}

# Timing on placement estimates of the changed nets and the extracted
# parasitics of the rest, for the record
utl::report [format "ECO: after repair, setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" \
    [sta::worst_slack -corner $slow_corner -max] $slow_corner \
    [sta::worst_slack -corner $fast_corner -min] $fast_corner]
foreach pin {cl4_rd_valid$_SDFF_PN0_/CLK cl4_wp_valid$_SDFF_PN0_/CLK u_reg_block.u_request_sync.stage1$_DFF_P_/CLK} {
    if {[llength [get_pins -quiet $pin]]} {
        report_checks -path_delay min -from [get_pins $pin] -corner $slow_corner -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
}
exit
