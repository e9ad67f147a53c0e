# CLOCK TRIM ON THE ROUTED TREE
# The tree stage balances the spine on placement parasitics, where its
# registers spread over 60.9 ps at SS (run t17, 516.6 to 577.5 ps). On
# t17's routed, extracted layout they spread from 505 to 634 ps, and the
# flat clock check read skew 144.4 ps and insertion 634.0 ps at SS against
# 100 and 595 ps. The latest registers are whole gated subtrees behind
# chains of padding buffers that the tree builder put in on placement
# estimates (five BUFx24 of about 30 ps each ahead of slice 0's east
# return buffer), and the earliest are the slices' first registers
# (493.4 ps: the slice pin plus the view's shortest own tree).
#
# eco_clock_trim takes padding buffers out of the routed tree on the
# extracted parasitics, at the slow corner and without the constraints'
# derates, as the clock check measures. It plans the whole trim on one
# timing of the layout: walking down from the root, a padding buffer is
# taken out when its subtree's latest register, less what is already
# taken out above it, is later than the limit, and its earliest register
# would stay at or above the floor once its own delay (input to output
# arrival) is taken out too. The one nearest the root goes first, so one
# removal serves a whole subtree. Registers count by their early arrival
# for the floor and their late arrival for the limit, as the flat clock
# check takes them, and slices with the arrival at their clock pin plus
# their own tree at the slew that the pin sees.
#
# Padding buffers are the tree builder's (delaybuf_*) and the tree stage's
# leaf balance (clock_leaf_delay_*); no other clock buffer is touched.
# A repair session on t17's first route with limit 585 ps and floor 493 ps
# took out seven in two rounds and read the spine's latest register at
# 601.5 ps (from 634.0 ps), on estimated wires for the joined nets: port
# 3's write bus gate, fifteen stages from the root with no padding among
# them (five of them long-wire buffers). Giving that path's slowest
# stages stronger cells one at a time made it later at every step in the
# same session (601.5 to 634.0 ps after ten), from the larger input loads
# on the long wires, so no cell is upsized here. The
# nets of the removed buffers lose their extracted wire, and the route
# that follows the repair routes them again.

proc eco_clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc eco_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc eco_clock_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc eco_clock_padding {inst} {
    set name [$inst getName]
    return [expr {[string match BUF* [[$inst getMaster] getName]]
        && ([string match delaybuf_* $name] || [string match clock_leaf_delay_* $name])}]
}

# The constraints' own derates, applied again after a measurement: each
# whole command of the SDC that sets a derate (an if block around one
# included), and the cell lists that such commands name, evaluated at the
# global level as read_sdc does. The register-file derate of commit
# 2e9babf stands in an if block on a list of cells, whose lines evaluated
# one by one stopped run t18's second round on the unknown list.
proc eco_clock_derates {} {
    set stream [open $::env(SDC_FILE)]
    set lines [split [read $stream] \n]
    close $stream
    set applied 0
    set command ""
    foreach line $lines {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*set_timing_derate\s} $command]} {
            uplevel #0 $command
            incr applied
        } elseif {[regexp {^\s*set\s+\S+\s+\[get_lib_cells\s} $command]
                  || ([regexp {^\s*if\s} $command] && [regexp {\mset_timing_derate\s} $command])} {
            uplevel #0 $command
        }
        set command ""
    }
    if {$command ne ""} {
        error "eco_clock: $::env(SDC_FILE) ends inside a command"
    }
    if {!$applied} {
        error "eco_clock: no set_timing_derate in $::env(SDC_FILE)"
    }
}

# Arrival (ps, latest rise) at an iterm, without derates, at the slow
# corner: the latest over the loaded corners
proc eco_clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# SLICES AT THEIR PIN SLEW
# A slice's own tree from its clock pin, earliest and latest register, at
# the slew that its pin sees, interpolated in the routed slice's table
# (flow/lib/clock_tree_table.tcl; linear past its last slew). The views'
# clock tree paths are taken with an ideal edge at the pin. On run t18's
# final layout they put slice 6's latest register at 583.0 ps, where the
# flat clock check read 601.9 ps with 59 ps of slew at the slice's first
# clock buffer; the table reads 307.2 ps of own tree at 60 ps against the
# view's 291.0 ps (runs/xbar_top_t18.rst).
proc eco_clock_tree_table {} {
    if {[info exists ::eco_clock_tree_rows]} {
        return $::eco_clock_tree_rows
    }
    if {![info exists ::env(SLICE_CLOCK_TREE)] || ![file exists $::env(SLICE_CLOCK_TREE)]} {
        error "eco_clock: no slice clock tree table (SLICE_CLOCK_TREE)"
    }
    set channel [open $::env(SLICE_CLOCK_TREE) r]
    set rows {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 0]]
            || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
            close $channel
            error "eco_clock: unreadable line in $::env(SLICE_CLOCK_TREE): $line"
        }
        lappend rows $line
    }
    close $channel
    if {[llength $rows] < 2} {
        error "eco_clock: fewer than two slews in $::env(SLICE_CLOCK_TREE)"
    }
    set ::eco_clock_tree_rows [lsort -real -index 0 $rows]
    return $::eco_clock_tree_rows
}

# {min max} of the slice's own tree (ps) at a pin slew (ps)
proc eco_clock_slice_tree {slew} {
    set rows [eco_clock_tree_table]
    set index 0
    while {$index < [llength $rows] - 2 && $slew > [lindex $rows [expr {$index + 1}] 0]} {
        incr index
    }
    lassign [lindex $rows $index] s0 low0 high0
    lassign [lindex $rows [expr {$index + 1}]] s1 low1 high1
    set share [expr {($slew - $s0) / double($s1 - $s0)}]
    if {$share < 0.0} {
        set share 0.0
    }
    return [list [expr {$low0 + $share * ($low1 - $low0)}] [expr {$high0 + $share * ($high1 - $high0)}]]
}

# {early late} arrival (ps) of a rise at a clock pin, at the slow corner
# alone. With the slow and the fast corner loaded, as in the ECO sessions,
# a pin's arrival_min_rise is the earliest over both corners, the fast
# one's: run t20's first ECO round read its earliest register at 323.6 ps
# where the slow corner's early arrival was about 550 ps, and raised 66
# subtrees for it.
proc eco_clock_slow_arrivals {pin} {
    set corner [lindex $::corners 0]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set times [::clock_arrival::edges $vertex rise $side]
        set key [list core_clk $corner rise]
        if {![dict exists $times $key]} {
            error "eco_clock: no $side clock arrival at [get_full_name $pin] at $corner"
        }
        lappend found [expr {[dict get $times $key] * 1e12}]
    }
    return $found
}

# {min max} slew (ps) of a rise at a clock pin, at the slow corner alone
proc eco_clock_slow_slews {pin} {
    set scene [sta::find_scene [lindex $::corners 0]]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set slew [string trim [$vertex slew_scenes_string rise [list $scene] $side 0 4]]
        if {![string is double -strict $slew]} {
            error "eco_clock: no $side slew at [get_full_name $pin]: '$slew'"
        }
        lappend found $slew
    }
    return $found
}

# {sinks leaves}: sinks is a dict of register clock pin name -> {low high},
# the early and the late arrival at the slow corner, as the flat clock
# check takes them (scripts/clock_check.tcl, in a session of that corner:
# earliest by early arrival, latest by late arrival); leaves a dict of
# driving instance name -> {low high} of the registers it drives
# directly, slices' registers included.
proc eco_clock_measure {} {
    set block [ord::get_db_block]
    set sinks [dict create]
    set leaves [dict create]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        lassign [eco_clock_slow_arrivals $pin] early late
        if {[[$inst getMaster] isBlock] && [string match xbar_slice* [[$inst getMaster] getName]]} {
            lassign [eco_clock_slow_slews $pin] slew_min slew_max
            set low [expr {$early + [lindex [eco_clock_slice_tree $slew_min] 0]}]
            set high [expr {$late + [lindex [eco_clock_slice_tree $slew_max] 1]}]
        } else {
            set low $early
            set high $late
        }
        dict set sinks [get_full_name $pin] [list $low $high]
        set driver [[$iterm getNet] getFirstOutput]
        set name [[$driver getInst] getName]
        if {[dict exists $leaves $name]} {
            lassign [dict get $leaves $name] old_low old_high
            set low [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
        }
        dict set leaves $name [list $low $high]
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![string match *clk [get_property $pin name]]} continue
            lassign [eco_clock_slow_arrivals $pin] early late
            dict set sinks [get_full_name $pin] [list $early $late]
            set iterm [sta::sta_to_db_pin $pin]
            set name [[[$iterm getNet] getFirstOutput] getInst]
            set name [$name getName]
            if {[dict exists $leaves $name]} {
                lassign [dict get $leaves $name] old_low old_high
                dict set leaves $name [list [expr {min($early, $old_low)}] [expr {max($late, $old_high)}]]
            } else {
                dict set leaves $name [list $early $late]
            }
        }
    }
    return [list $sinks $leaves]
}

# {low high} of every register below inst, memoized in the array named range
proc eco_clock_range {inst leaves range_name} {
    upvar #0 $range_name range
    set name [$inst getName]
    if {[info exists range($name)]} {
        return $range($name)
    }
    set low 1e9
    set high -1e9
    if {[dict exists $leaves $name]} {
        lassign [dict get $leaves $name] low high
    }
    set output [eco_clock_output $inst]
    if {$output ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && [$iterm isInputSignal] && [eco_clock_tree_cell $load]} {
                lassign [eco_clock_range $load $leaves $range_name] load_low load_high
                set low [expr {min($low, $load_low)}]
                set high [expr {max($high, $load_high)}]
            }
        }
    }
    set range($name) [list $low $high]
    return $range($name)
}

# Plans the trim below inst: appends {name step} to the list named plan
proc eco_clock_plan {inst leaves removed limit floor plan_name {parent_taken 0}} {
    upvar #0 $plan_name plan
    lassign [eco_clock_range $inst $leaves ::eco_clock_ranges] low high
    if {$high < -1e8} {
        return
    }
    set taken 0
    if {[eco_clock_padding $inst] && !$parent_taken} {
        set step [expr {[eco_clock_arrival [eco_clock_output $inst]] - [eco_clock_arrival [eco_clock_input $inst]]}]
        set input_net [[eco_clock_input $inst] getNet]
        set output_net [[eco_clock_output $inst] getNet]
        set alone [expr {[llength [$input_net getITerms]] == 2 || [llength [$output_net getITerms]] == 2}]
        if {$alone && $high - $removed > $limit && $low - $removed - $step >= $floor} {
            lappend plan [list [$inst getName] $step]
            set removed [expr {$removed + $step}]
            set taken 1
        }
    }
    # The registers this cell drives directly, as the plan leaves them
    if {[dict exists $leaves [$inst getName]]} {
        lassign [dict get $leaves [$inst getName]] own_low own_high
        lappend ::eco_clock_planned [list [$inst getName] [expr {$own_low - $removed}] [expr {$own_high - $removed}]]
    }
    set output [eco_clock_output $inst]
    if {$output eq "NULL"} {
        return
    }
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [$iterm isInputSignal] && [eco_clock_tree_cell $load]} {
            eco_clock_plan $load $leaves $removed $limit $floor $plan_name $taken
        }
    }
}

# Takes out padding buffers in rounds, each planned on the timing as it
# stands, with the joined nets estimated from placement; returns their
# names. A padding buffer goes only where its driver takes its loads with
# no more load than before: it drives one load, or it is its driver's only
# load. On t17 a plan in one round took out two buffers in a row below a
# BUFx16f wire buffer, which then drove their five loads beside its own:
# the registers behind that wire buffer's other branch came 15 ps later
# than planned. Below a buffer taken out, none goes in the same round.
# limit and floor in ps at SS without derates.
proc eco_clock_trim {limit floor {rounds 6}} {
    set block [ord::get_db_block]

    # The tree's root is the first clock cell on the core_clk port's net
    set roots {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ne "core_clk"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && [eco_clock_tree_cell [$iterm getInst]]} {
                lappend roots [$iterm getInst]
            }
        }
    }
    if {![llength $roots]} {
        error "eco_clock: no clock cell on the core_clk port's net"
    }

    set all_names {}
    for {set round 0} {$round < $rounds} {incr round} {
        unset_timing_derate
        lassign [eco_clock_measure] sinks leaves
        set lows {}
        set highs {}
        dict for {name range} $sinks {
            lappend lows [lindex $range 0]
            lappend highs [lindex $range 1]
        }
        array unset ::eco_clock_ranges
        set ::eco_clock_plan {}
        set ::eco_clock_planned {}
        foreach root $roots {
            eco_clock_plan $root $leaves 0.0 $limit $floor ::eco_clock_plan
        }
        set planned_low [tcl::mathfunc::min {*}[lmap entry $::eco_clock_planned {lindex $entry 1}]]
        set planned_high [tcl::mathfunc::max {*}[lmap entry $::eco_clock_planned {lindex $entry 2}]]
        utl::report [format "ECO clock trim round %d: %d register clock pins at %.1f to %.1f ps (limit %.1f, floor %.1f); %d padding buffers to take out, planned %.1f to %.1f ps" \
            $round [dict size $sinks] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $limit $floor \
            [llength $::eco_clock_plan] $planned_low $planned_high]
        eco_clock_derates
        if {![llength $::eco_clock_plan]} {
            break
        }
        set names {}
        set nets {}
        foreach entry $::eco_clock_plan {
            lassign $entry name step
            lassign $::eco_clock_ranges($name) low high
            utl::report [format "ECO clock: take out %s (%.1f ps), registers below %.1f to %.1f ps" $name $step $low $high]
            lappend names $name
            set inst [$block findInst $name]
            lappend nets [[[eco_clock_input $inst] getNet] getName] [[[eco_clock_output $inst] getNet] getName]
        }
        # remove_buffers takes the names as separate words (flow/xbar/clock.tcl)
        remove_buffers {*}$names
        lappend all_names {*}$names

        # The joined nets lose their extracted wire; each is estimated from
        # placement until the route after the repair. In a session on run
        # t18's final layout the same call left a new clock net without
        # wire (RAISE below), so these nets may read early until then.
        foreach name [lsort -unique $nets] {
            if {[$block findNet $name] eq "NULL"} continue
            est::estimate_parasitic_net [lindex [get_nets $name] 0]
        }
    }
    utl::report "ECO clock: [llength $all_names] padding buffers taken out"
    return $all_names
}

# Clock spread as timed now, without derates, for the record
proc eco_clock_report {label} {
    unset_timing_derate
    lassign [eco_clock_measure] sinks leaves
    eco_clock_derates
    set lows {}
    set highs {}
    dict for {name range} $sinks {
        lappend lows [lindex $range 0]
        lappend highs [lindex $range 1]
    }
    set earliest [lindex [lsort -real -index 1 [lmap {name range} $sinks {list $name [lindex $range 0]}]] 0]
    set latest [lindex [lsort -real -decreasing -index 1 [lmap {name range} $sinks {list $name [lindex $range 1]}]] 0]
    utl::report [format "ECO clock %s: earliest %.1f ps (%s), latest %.1f ps (%s), spread %.1f ps at SS without derates" \
        $label [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] \
        [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
}

# RAISE
# The trim can only make registers earlier. Where a subtree's earliest
# register is below the floor, a delay buffer goes in at the input of the
# subtree's top clock cell, so that the whole subtree moves later with
# it, provided its latest register stays a guard step under the limit.
# The walk goes down from the root and takes the highest such cell, so
# that one buffer serves a whole subtree; a register driven straight by
# a cell whose subtree is too late to move is left as it is. On run t18's
# final layout the earliest 158 register clock pins, 490.5 to 495 ps at
# SS, were the read and entry registers of port 1 behind their clock
# gates, whose subtrees end at 511.5 to 516 ps. The raise is planned in
# one round on the extracted timing. Its new and changed nets have no wire
# parasitics until the route and the next extraction: in a session on
# that layout, est::estimate_parasitic_net left a new 83 um clock net at
# 11 ps of slew, the value of no wire at all, and a second round read a
# sibling subtree 8.7 ps earlier than extracted and raised it for
# nothing. A subtree whose top cell is fed from a net with a slice pin is
# not raised, so that the slices' clock nets keep their extraction.
# limit and floor in ps at SS without derates.
proc eco_clock_slice_net {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc eco_clock_raise_plan {inst leaves floor limit guard} {
    lassign [eco_clock_range $inst $leaves ::eco_clock_ranges] low high
    if {$high < -1e8 || $low >= $floor} {
        return
    }
    set input [eco_clock_input $inst]
    if {$input ne "NULL" && $high + $guard <= $limit && ![eco_clock_slice_net [$input getNet]]} {
        lappend ::eco_clock_raises [list [$inst getName] $low $high]
        return
    }
    set output [eco_clock_output $inst]
    if {$output eq "NULL"} {
        return
    }
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [$iterm isInputSignal] && [eco_clock_tree_cell $load]} {
            eco_clock_raise_plan $load $leaves $floor $limit $guard
        }
    }
}

proc eco_clock_raise {floor limit {rounds 1}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "eco_clock: no BUFx2_ASAP7_75t_L for the raise"
    }
    set guard 25.0   ;# ps, more than one delay buffer's step
    set roots {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ne "core_clk"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && [eco_clock_tree_cell [$iterm getInst]]} {
                lappend roots [$iterm getInst]
            }
        }
    }
    if {![llength $roots]} {
        error "eco_clock: no clock cell on the core_clk port's net"
    }
    set count 0
    for {set round 0} {$round < $rounds} {incr round} {
        unset_timing_derate
        lassign [eco_clock_measure] sinks leaves
        array unset ::eco_clock_ranges
        set ::eco_clock_raises {}
        foreach root $roots {
            eco_clock_raise_plan $root $leaves $floor $limit $guard
        }
        set below 0
        dict for {name range} $sinks {
            if {[lindex $range 0] < $floor} {
                incr below
            }
        }
        utl::report [format "ECO clock raise round %d: %d register clock pins below the floor %.1f ps; %d subtrees to raise" \
            $round $below $floor [llength $::eco_clock_raises]]
        eco_clock_derates
        if {![llength $::eco_clock_raises]} {
            break
        }
        foreach entry $::eco_clock_raises {
            lassign $entry name low high
            set inst [$block findInst $name]
            set input [eco_clock_input $inst]
            set feed [$input getNet]
            set raise_name clock_raise_$count
            set buffer [odb::dbInst_create $block $master $raise_name]
            set net [odb::dbNet_create $block clknet_$raise_name]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $input disconnect
            $input connect $net
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            utl::report [format "ECO clock: %s in front of %s, registers below %.1f to %.1f ps" $raise_name $name $low $high]
            incr count
        }
    }
    utl::report "ECO clock: $count delay buffers put in"
    return $count
}
