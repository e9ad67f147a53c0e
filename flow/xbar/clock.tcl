set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
source $::env(DESIGN_DIR)/views.tcl

# REPAIR MARGINS
# The repair after the tree keeps more margin at the top than in the slice.
# Run t8's routed, extracted layout read hold 16 ps short at SS and 9 ps at
# FF against the 10 ps kept here, and setup up to 76 ps short.
set hold_margin 20    ;# ps
set setup_margin 30   ;# ps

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

# CLOCK GATES
# Synthesis maps every gate to the RVT ICGx1. The LVT ICGx2 takes about
# 20 ps off each gated branch at the slow corner.
set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
utl::report "$gate_count clock gates moved to [$gate_master getName]"

# SPINE TREE
# Clock buffers are LVT, like the flops. Clock wires are estimated on M5
# and routed on M4 and above. reg_clk gets its own small tree here too.
# BUFx12 to BUFx24 cut the spine's latest register from 641 to 577 ps at
# the slow corner against BUFx4 to BUFx12 on a trial placement.
set min_clock_layer M4
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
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

# CLOCK ENTRY
# The port's driver would otherwise carry the wire down the channel to the
# spine's root and the slice trunk. A buffer right under the pin in the
# north edge strip takes it over.
set entry_y [expr {[[$block getCoreArea] yMax] - 540}]
set entry_net [clock_buffer clock_entry BUFx24_ASAP7_75t_L $clock_x $entry_y $clock_net]
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne [[$entry_net getFirstOutput] getInst]} {
        $iterm disconnect
        $iterm connect $entry_net
    }
}
set clock_net $entry_net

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

set trunk_net [clock_buffer clock_trunk BUFx24_ASAP7_75t_L $clock_x $spine_y $clock_net]
set tap_index 0
set tap_points {}
foreach side {west east} xs [list $west_xs $east_xs] {
    set branch_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set branch_net [clock_buffer clock_trunk_$side BUFx24_ASAP7_75t_L $branch_x $spine_y $trunk_net]
    foreach x $xs {
        set tap_net [clock_buffer clock_tap_$tap_index BUFx16f_ASAP7_75t_L $x $spine_y $branch_net]
        foreach origin [dict keys $columns] {
            set pins [dict get $columns $origin]
            if {[pin_x [lindex $pins 0]] == $x} {
                foreach iterm $pins {
                    $iterm connect $tap_net
                }
            }
        }
        lappend tap_points [list $x $tap_net]
        utl::report [format "Slice clock tap %d at x %.2f um on the %s branch at x %.2f um" \
            $tap_index [micron $x] $side [micron $branch_x]]
        incr tap_index
    }
}

# SLICE REGISTERS
# The slices' registers sit their own tree behind their pins, taken as the
# midpoint of the view's earliest and latest register.
set insertion [slice_insertion $balance_corner]
set slice_tree [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc slice_register_mean {} {
    global balance_corner slice_tree
    set arrivals {}
    foreach pin [get_pins u_slice*/core_clk] {
        set vertex [lindex [$pin vertices] 0]
        lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $balance_corner]
    }
    return [expr {[mean $arrivals] * 1e12 + $slice_tree}]
}

# RESET COPIES
# Each slice's reset copy stands beside the slice, and the tree builder hung
# them with the centre and east copies on one branch of its register tree:
# on run t8 a repair buffer drove six of them across the band, behind ten
# padding buffers, and they were the latest registers of the block (601 to
# 617 ps at SS against the 595 ps target). The reset registers are taken
# off the tree and grouped by the nearest slice clock tap and by the side of
# the band they stand on. Each group gets a leaf driver of its own at its
# centre, fed by the tap, and the leaf balance below brings it to the
# target like any early leaf.
set reset_leaf_master BUFx12_ASAP7_75t_L
set reset_groups [dict create]
foreach inst [$block getInsts] {
    if {![string match u_core_reset.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    set nearest ""
    foreach point $tap_points {
        if {$nearest eq "" || abs($x - [lindex $point 0]) < abs($x - [lindex $nearest 0])} {
            set nearest $point
        }
    }
    set side [expr {$y >= $spine_y ? "north" : "south"}]
    dict lappend reset_groups [list [lindex $nearest 0] $side] [list $clock_pin $x $y [lindex $nearest 1]]
}
if {![dict size $reset_groups]} {
    error "clock tree: no reset register found under u_core_reset"
}
set reset_leaf_count 0
set orphan_nets {}
dict for {key members} $reset_groups {
    set x [mean [lmap member $members {lindex $member 1}]]
    set y [mean [lmap member $members {lindex $member 2}]]
    set net [clock_buffer clock_reset_leaf_$reset_leaf_count $reset_leaf_master $x $y [lindex $members 0 3]]
    foreach member $members {
        set clock_pin [lindex $member 0]
        lappend orphan_nets [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    utl::report [format "Reset leaf %d: %d reset registers at x %.2f um, y %.2f um, on the tap at x %.2f um" \
        $reset_leaf_count [llength $members] [micron $x] [micron $y] [micron [lindex $key 0]]]
    incr reset_leaf_count
}

# Tree buffers left with no load are taken out, up the tree
set removed_buffers 0
while {[llength $orphan_nets]} {
    set next {}
    foreach net [lsort -unique $orphan_nets] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set input [$driver findITerm A]
        lappend next [$input getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
    }
    set orphan_nets $next
}
utl::report "Reset registers: $reset_leaf_count leaf drivers, $removed_buffers tree buffers left without load taken out"

# LEAF BALANCE
# The tree builder left its leaf groups spread over 120 ps at the slow
# corner on a trial placement, most of them early. The latest leaves set
# the insertion delay and cannot be made earlier, so the early ones are
# brought up to the slices' registers instead: every leaf driver whose
# registers arrive half a delay step or more before that target gets delay
# buffers at its input, in two rounds. Delay at the spine's root would move
# the latest leaves too.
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

# A buffer in front of a large leaf driver takes more than the first
# guess, and a rounded count overshot the target by up to 45 ps on one
# placement, so the count is rounded down and a third round takes the rest.
# A leaf driver can also feed further clock buffers, whose registers move
# with it. On run t6 such a driver took the five reset copies behind it
# from 586 to 608 ps, past the insertion target, so no delay may take any
# register below a driver later than the latest register of the built tree.
proc clock_cell {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc subtree_latest {inst drivers} {
    set latest [expr {[dict exists $drivers $inst] ? [tcl::mathfunc::max {*}[dict get $drivers $inst]] : -1e9}]
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return $latest
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && ([clock_cell $load] || [string match ICG* [[$load getMaster] getName]])} {
            set latest [expr {max($latest, [subtree_latest $load $drivers])}]
        }
    }
    return $latest
}

# DELAY TRIM
# The tree builder pads its faster branches with delay buffers up to its
# slowest one, and overshot it: on run t7 the registers behind eight such
# buffers reached 616 ps at SS against 543 ps for the slowest unpadded
# branch. A padding buffer is taken out when a register below it comes
# later than the trim limit and none would fall below the trim floor,
# starting with the one nearest the root, in up to six rounds. Registers
# that end early are raised again by the leaf balance below.
proc subtree_range {inst drivers} {
    set low 1e9
    set high -1e9
    if {[dict exists $drivers $inst]} {
        set low [tcl::mathfunc::min {*}[dict get $drivers $inst]]
        set high [tcl::mathfunc::max {*}[dict get $drivers $inst]]
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return [list $low $high]
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && ([clock_cell $load] || [string match ICG* [[$load getMaster] getName]])} {
            lassign [subtree_range $load $drivers] load_low load_high
            set low [expr {min($low, $load_low)}]
            set high [expr {max($high, $load_high)}]
        }
    }
    return [list $low $high]
}

proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        }
    }
    return NULL
}

set trim_margin 25.0   ;# ps above the slices' mean register arrival
set trim_depth 60.0    ;# ps below it, the floor
set trim_step 30.0     ;# ps, about one padding buffer at SS
set trimmed 0
for {set round 0} {$round < 6} {incr round} {
    set drivers [spine_latencies]
    set trim_limit [expr {[slice_register_mean] + $trim_margin}]
    set trim_floor [expr {[slice_register_mean] - $trim_depth}]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        lassign [subtree_range $inst $drivers] low high
        if {$high > $trim_limit && $low - $trim_step > $trim_floor} {
            lappend candidates $inst
        }
    }
    set names {}
    foreach inst $candidates {
        set above [clock_driver $inst]
        while {$above ne "NULL" && $above ni $candidates} {
            set above [clock_driver $above]
        }
        if {$above eq "NULL"} {
            lappend names [$inst getName]
        }
    }
    set all [concat {*}[dict values $drivers]]
    utl::report [format "Delay trim round %d: spine registers %.1f to %.1f ps, limit %.1f ps, %d padding buffers taken out" \
        $round [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $trim_limit [llength $names]]
    if {![llength $names]} {
        break
    }

    # remove_buffers takes the names as separate words. Given one list, it
    # matched nothing and stripped all 28,466 buffers of a trial database.
    remove_buffers {*}$names
    incr trimmed [llength $names]
}

set leaf_step 25.0     ;# ps of one delay buffer at the slow corner, first guess
set leaf_lead 15.0     ;# ps, the target's lead on the slices' registers
set leaf_cap ""
for {set round 0} {$round < 3} {incr round} {
    set drivers [spine_latencies]
    set all [concat {*}[dict values $drivers]]
    if {$leaf_cap eq ""} {
        set leaf_cap [tcl::mathfunc::max {*}$all]
    }
    set target [expr {[slice_register_mean] - $leaf_lead}]
    set delayed 0
    set held 0
    dict for {inst times} $drivers {
        set wanted [expr {int(floor(($target - [mean $times]) / $leaf_step))}]
        set room [expr {int(floor(($leaf_cap - [subtree_latest $inst $drivers]) / $leaf_step))}]
        set count [expr {min($wanted, $room)}]
        if {$count < $wanted && $wanted > 0} {
            incr held
        }
        if {$count > 0} {
            delay_input $inst $count
            incr delayed
        }
    }
    utl::report [format "Leaf balance round %d: spine registers %.1f to %.1f ps, mean %.1f ps, target %.1f ps, cap %.1f ps, %d leaf drivers delayed, %d held below the cap" \
        $round [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] $target $leaf_cap $delayed $held]
}

# ROOT BALANCE
# If the slices still arrive early, the slice trunk gets a chain of delay
# buffers at its root until the spine's mean register arrival equals the
# slices', at the slow corner. The spine's root is never delayed, because
# that would move its latest registers too. A spine that stays early is
# left to the leaf balance.
proc clock_gap {} {
    global balance_corner
    estimate_parasitics -placement
    set spine [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set times {}
    dict for {pin by_corner} $spine {
        lappend times [dict get $by_corner $balance_corner]
    }
    set spine_mean [expr {[mean $times] * 1e12}]
    set slice_mean [slice_register_mean]
    set gap [expr {$slice_mean - $spine_mean}]
    utl::report [format "Clock at %s: spine registers %.1f ps, slice registers %.1f ps, gap %.1f ps" \
        $balance_corner $spine_mean $slice_mean $gap]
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

# The first round adds one buffer to measure the step, the next ones the
# rest. A gap under half a step is left.
set gap [clock_gap]
set delayed [list [[[$trunk_net getFirstOutput] getInst] findITerm A]]
set step 0.0
set balance_tolerance 12.0    ;# ps
for {set round 0} {$round < 3 && $gap <= -$balance_tolerance} {incr round} {
    set count [expr {$step > 0 ? max(1, int(round(abs($gap) / $step))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
        set delayed [add_delay $delayed $clock_x $spine_y]
    }
    set previous $gap
    set gap [clock_gap]
    set step [expr {abs($previous - $gap) / $count}]
}
utl::report "Clock balance: $leaf_delay_count leaf and $delay_count root delay buffers ($delay_master), remaining gap [format %.1f $gap] ps"

# SCAN CHAINS IN CLOCK ORDER
# The chains were stitched by location before the tree, which puts flops of
# different leaves next to each other and made most shift links hold
# violations. They are stitched again: the spine is cut into columns, and
# within a column the chain visits the leaves from the latest clock arrival
# at the fast corner to the earliest, each leaf's flops by location. A link
# inside a column then never captures later than it launches, and only the
# passage to the next column can need hold buffers.
set scan_column 40.0    ;# um
set fast_corner [lindex $corners end]
estimate_parasitics -placement
set leaves [dict create]
dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int([micron $x] / $scan_column)}]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves [list $column $leaf] [list $inst $x $y [dict get $by_corner $fast_corner]]
}
set visits {}
dict for {key flops} $leaves {
    set arrival [mean [lmap flop $flops {lindex $flop 3}]]
    lappend visits [list [lindex $key 0] $arrival [lsort -integer -index 2 [lsort -integer -index 1 $flops]]]
}
set chain_order {}
foreach visit [lsort -integer -index 0 [lsort -real -decreasing -index 1 $visits]] {
    foreach flop [lindex $visit 2] {
        lappend chain_order [lindex $flop 0]
    }
}

# The port buffers stay: the first flop takes the output of the scan_in
# buffer, and the scan_out buffer takes the last flop's output.
proc restitch_chain {chain members} {
    global block
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match *.stage1* [[lindex $members $last] getName]]} {
        set members [linsert [lreplace $members $last $last] 0 [lindex $members $last]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_buffer [[lindex [$previous getITerms] 0] getInst]
    if {[llength [$previous getITerms]] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
        set previous [[$port_buffer findITerm Y] getNet]
    }
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    # The port's buffer moves only if it drives nothing but the port. The
    # slice's first reordering moved a repeater that also fed logic.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$scan_out getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [[$scan_out getNet] getITerms]] == 1} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
    }
    utl::report "Scan chain $chain restitched: [llength $members] flops"
}

set per_chain [expr {int(ceil(double([llength $chain_order]) / [llength $core_scan_chains]))}]
foreach chain $core_scan_chains {
    set first [expr {[lsearch $core_scan_chains $chain] * $per_chain}]
    restitch_chain $chain [lrange $chain_order $first [expr {$first + $per_chain - 1}]]
}

detailed_placement
estimate_parasitics -placement
report_flat_clock 4_0_tree
