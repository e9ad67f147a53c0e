# BUFFER TREES FOR HIGH-FANOUT INPUTS
# The resizer repairs a net of thousands of loads with a chain of buffers,
# which puts the reset about ten buffers deep. This builds a tree instead:
# the loads are split in halves along the longer side of their bounding box
# until each group has at most max_fanout loads, a buffer is placed at the
# centre of each group, and the same is done for the buffers, level by level.
proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_loads {loads max_fanout} {
    if {[llength $loads] <= $max_fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
                   [split_loads [lrange $sorted $half end] $max_fanout]]
}

proc build_buffer_tree {net_name buffer_master max_fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set root [$block findNet $net_name]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[iterm_location $iterm]]
        }
    }
    set level 0
    set count 0
    while {[llength $loads] > $max_fanout} {
        incr level
        set inputs {}
        set group_index 0
        foreach group [split_loads $loads $max_fanout] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set name "${net_name}_tree${level}_$group_index"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
            lappend inputs [list [$buffer findITerm A] $x $y]
            incr group_index
            incr count
        }
        set loads $inputs
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $root
        }
    }
    utl::report "Buffer tree on $net_name: $count buffers in $level levels"
}

# Clock nets, which reach CLK pins or the macros' clocks, are left to the
# clock tree.
proc buffer_high_fanout_nets {min_loads buffer_master max_fanout} {
    set block [ord::get_db_block]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
            if {[regexp {^(CLK|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
                set clock 1
            }
        }
        if {$loads >= $min_loads && !$clock} {
            lappend candidates [$net getName]
        }
    }
    foreach name $candidates {
        build_buffer_tree $name $buffer_master $max_fanout
    }
}
