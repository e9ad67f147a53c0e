set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
source $::env(DESIGN_DIR)/views.tcl

proc micron {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# SPINE BAND AND SLICE COLUMNS
set die [$block getDieArea]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xbar_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $die_middle_y} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    dict lappend columns [$box xMin] [$inst findITerm core_clk]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set clock_x [[lindex [$clock_port getBPins] 0] getBBox]
set clock_x [expr {([$clock_x xMin] + [$clock_x xMax]) / 2}]

# SLICE CLOCK PINS
# The slice pins leave core_clk while the spine's tree is built. The tree
# builder would otherwise put them on a macro tree of their own, with no
# regard for the slices' internal latency.
foreach column [dict values $columns] {
    foreach iterm $column {
        $iterm disconnect
    }
}

# SPINE TREE
# Clock buffers are LVT, like the flops. Clock wires are estimated on M5
# and routed on M4 and above. reg_clk gets its own small tree here too.
set min_clock_layer M4
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
set spine_roots [$clock_net getITerms]
set_propagated_clock [all_clocks]
set balance_corner [lindex $corners 0]

# CLOCK BUFFERS
# Each buffer is placed centred on the given point and legalized at the
# end of the step.
proc clock_buffer {name master_name x y input} {
    global block db
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $net
}

# LEAF BALANCE
# The tree builder left its leaf groups spread over 120 ps at the slow
# corner on a trial placement. Every leaf driver whose registers arrive
# half a delay step or more before the spine's mean gets delay buffers at
# its input, in two rounds.
set delay_master BUFx2_ASAP7_75t_L
set leaf_delay_count 0

proc spine_latencies {} {
    global balance_corner
    estimate_parasitics -placement
    set drivers [dict create]
    dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        dict lappend drivers [$driver getInst] [expr {[dict get $by_corner $balance_corner] * 1e12}]
    }
    return $drivers
}

proc delay_input {inst count} {
    global delay_master leaf_delay_count
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer clock_leaf_delay_$leaf_delay_count $delay_master $x $y [$input getNet]]
        $input disconnect
        $input connect $net
        incr leaf_delay_count
    }
}

set leaf_step 22.0    ;# ps of one delay buffer at the slow corner, first guess
for {set round 0} {$round < 2} {incr round} {
    set drivers [spine_latencies]
    set all [concat {*}[dict values $drivers]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set delayed 0
    dict for {inst times} $drivers {
        set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set count [expr {int(round(($mean - $leaf_mean) / $leaf_step))}]
        if {$count > 0} {
            delay_input $inst $count
            incr delayed
        }
    }
    utl::report [format "Leaf balance round %d: spine registers %.1f to %.1f ps, mean %.1f ps, %d leaf drivers delayed" \
        $round [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean $delayed]
}

# SLICE TRUNK
# The trunk starts beside the spine tree's root at the centre of the band,
# under the clock pin, and splits once to the west and once to the east.
# Each branch buffer stands midway between two slice columns and drives a
# tap at each column, which drives the north and the south slice pin. Every
# slice pin is therefore three buffers and about the same wire from the
# root.
proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $x
}

set column_xs {}
foreach origin [lsort -integer [dict keys $columns]] {
    lappend column_xs [pin_x [lindex [dict get $columns $origin] 0]]
}
set west_xs [lmap x $column_xs {expr {$x < $clock_x ? $x : [continue]}}]
set east_xs [lmap x $column_xs {expr {$x >= $clock_x ? $x : [continue]}}]

set trunk_net [clock_buffer clock_trunk BUFx16f_ASAP7_75t_L $clock_x $spine_y $clock_net]
set tap_index 0
foreach side {west east} xs [list $west_xs $east_xs] {
    set branch_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set branch_net [clock_buffer clock_trunk_$side BUFx12_ASAP7_75t_L $branch_x $spine_y $trunk_net]
    foreach x $xs {
        set tap_net [clock_buffer clock_tap_$tap_index BUFx12_ASAP7_75t_L $x $spine_y $branch_net]
        foreach origin [dict keys $columns] {
            set pins [dict get $columns $origin]
            if {[pin_x [lindex $pins 0]] == $x} {
                foreach iterm $pins {
                    $iterm connect $tap_net
                }
            }
        }
        utl::report [format "Slice clock tap %d at x %.2f um on the %s branch at x %.2f um" \
            $tap_index [micron $x] $side [micron $branch_x]]
        incr tap_index
    }
}

# BALANCE
# The slices' registers sit their own tree behind their pins. The branch
# that arrives early, the spine tree or the slice trunk, gets a chain of
# delay buffers at its root until the spine's mean register arrival equals
# the mean slice pin arrival plus the slice's tree, at the slow corner.
set insertion [slice_insertion $balance_corner]
set slice_tree [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]

proc clock_gap {} {
    global balance_corner slice_tree
    estimate_parasitics -placement
    set spine [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set times {}
    dict for {pin by_corner} $spine {
        lappend times [dict get $by_corner $balance_corner]
    }
    set spine_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set arrivals {}
    foreach pin [get_pins u_slice*/core_clk] {
        set vertex [lindex [$pin vertices] 0]
        lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $balance_corner]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e12}]
    set gap [expr {$pin_mean + $slice_tree - $spine_mean}]
    utl::report [format "Clock at %s: spine registers %.1f ps, slice pins %.1f ps plus %.1f ps inside, gap %.1f ps" \
        $balance_corner $spine_mean $pin_mean $slice_tree $gap]
    return $gap
}

set delay_count 0
proc add_delay {loads x y} {
    global clock_net delay_master delay_count
    set net [clock_buffer clock_delay_$delay_count $delay_master $x $y $clock_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set inst [[$net getFirstOutput] getInst]
    incr delay_count
    return [list [$inst findITerm A]]
}

set gap [clock_gap]
set spine_early [expr {$gap > 0}]
if {$spine_early} {
    set delayed $spine_roots
    lassign [[[lindex $spine_roots 0] getInst] getLocation] delay_x delay_y
} else {
    set delayed [list [[[$trunk_net getFirstOutput] getInst] findITerm A]]
    set delay_x $clock_x
    set delay_y $spine_y
}

# The first round adds one buffer to measure the step, the next ones the
# rest. A gap under half a step is left.
set step 0.0
set balance_tolerance 10.0    ;# ps
for {set round 0} {$round < 3 && abs($gap) >= $balance_tolerance && ($gap > 0) == $spine_early} {incr round} {
    set count [expr {$step > 0 ? max(1, int(round(abs($gap) / $step))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
        set delayed [add_delay $delayed $delay_x $delay_y]
    }
    set previous $gap
    set gap [clock_gap]
    set step [expr {abs($previous - $gap) / $count}]
}
utl::report "Clock balance: $leaf_delay_count leaf and $delay_count root delay buffers ($delay_master), remaining gap [format %.1f $gap] ps"

detailed_placement
estimate_parasitics -placement
report_flat_clock 4_0_tree
