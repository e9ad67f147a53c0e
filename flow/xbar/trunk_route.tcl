# CLOCK TRUNK ROUTES
# The global router puts parts of the slice trunk on M2 and M4 where the
# band is crowded, although those nets are given M6 and M7: 119 um of M2
# on run t6, and on a trial with M6 and M7 still 26 um of M2 and 30 um of
# M4, with the west slices' clock 40 ps later than the east ones. The
# detailed router follows guides, so the trunk's guides are replaced after
# global routing by a stack from each pin up to M6 and one M6 run along
# the band, with M5 and M7 beside each pin for jogs between rows.
set trunk_layer M6
set trunk_drivers {clock_trunk clock_trunk_west clock_trunk_east}

proc trunk_nets {} {
    global trunk_drivers
    set block [ord::get_db_block]
    set nets {}
    foreach name $trunk_drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "clock trunk: no buffer $name"
        }
        lappend nets [[$inst findITerm Y] getNet]
    }
    return $nets
}

proc gcell_box {x y} {
    set grid [[ord::get_db_block] getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set x0 [expr {[lindex $xs 0] + (($x - [lindex $xs 0]) / $step_x) * $step_x}]
    set y0 [expr {[lindex $ys 0] + (($y - [lindex $ys 0]) / $step_y) * $step_y}]
    return [list $x0 $y0 [expr {$x0 + $step_x}] [expr {$y0 + $step_y}]]
}

proc add_guide {net layer_name via_name box} {
    set tech [ord::get_db_tech]
    set rect [odb::new_Rect {*}$box]
    return [odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] $rect 0]
}

# Takes the net's guides out and puts a stack from M1 to M6 in the GCell of
# each of its pins; returns the pins' GCell boxes.
proc clock_pin_stacks {net} {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set stack {M1 M2 M3 M4 M5 M6}
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set box [gcell_box $x $y]
        lappend pin_boxes $box
        for {set index 0} {$index < [llength $stack] - 1} {incr index} {
            set guide [add_guide $net [lindex $stack $index] [lindex $stack [expr {$index + 1}]] $box]
            if {$index == 0} {
                $guide setIsConnectedToTerm 1
            }
        }
    }
    return $pin_boxes
}

# x_min y_min x_max y_max over a list of boxes
proc boxes_extent {boxes} {
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

proc route_trunk_net {net} {
    global trunk_layer
    set pin_boxes [clock_pin_stacks $net]
    lassign [boxes_extent $pin_boxes] x_min y_min x_max y_max
    add_guide $net $trunk_layer $trunk_layer [list $x_min $y_min $x_max $y_max]
    foreach box $pin_boxes {
        set column [list [lindex $box 0] $y_min [lindex $box 2] $y_max]
        add_guide $net M5 $trunk_layer $column
        add_guide $net $trunk_layer M7 $box
        add_guide $net M7 M7 $column
    }
    utl::report [format "Clock trunk %s: %d pins, %s run %.1f um long and %.1f um high" [$net getName] \
        [llength $pin_boxes] $trunk_layer [expr {double($x_max - $x_min) / [[$net getBlock] getDbUnitsPerMicron]}] \
        [expr {double($y_max - $y_min) / [[$net getBlock] getDbUnitsPerMicron]}]]
}

proc route_trunk_nets {} {
    foreach net [trunk_nets] {
        route_trunk_net $net
    }
}

# CLOCK TAP ROUTES
# Each slice clock tap stands in the spine band under its slice column and
# drives the north and the south slice's clock pin, which sit on M5 at the
# slice edge about 59 um above and below it (clock.tcl). The global route
# keeps clock nets on M4 to M7 only where they drive no register or slice
# pin: on run t18's, the 971 clock nets that drive only buffers had 6 um
# of guides longer than 1.2 um on M2 and M3 against 9,992 um above, the
# 1,189 that drive registers 11,060 um against 4,239, and the four tap
# nets 336 um against 219. The detailed router followed, and took three
# of the four tap nets down the band on M3, which has about twice M5's
# resistance per um: in t18's final layout tap 1 ran 117.3 um of M3, tap 2
# 131.8 um and tap 0 53.8 um (its south half on M5), and tap 3 117.2 um of
# M5. The slices behind M3 read 57 to 63 ps of slew at their pin and those
# behind M5 32 to 35 ps; slice 0's pin read 9.5 ps later than slice 4's on
# the same tap (early arrivals), and the slice's own tree is about 7 ps
# longer at 60 ps of pin slew than at 30 ps (flow/lib/clock_tree_table.tcl).
# Slice 6's register behind tap 2 was the block's latest at the flat clock
# check, 601.9 ps at SS against the 595 ps limit (runs/xbar_top_t18.rst).
#
# A tap net's guides are therefore replaced, after the global route and
# again in the ECO rounds (eco_tap.tcl), as the trunk's are: a stack from
# each pin up to M6, M5 over the box of its pins, and M4 and M6 along each
# pin's row for jogs to the loads beside the tap (the tree stage's leaf
# delay buffers hang on some taps).
set tap_layer M5

proc tap_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_tap_* [$inst getName]]} {
            lappend nets [list [$inst getName] [[$inst findITerm Y] getNet]]
        }
    }
    if {![llength $nets]} {
        error "clock tap: no clock_tap_* buffers"
    }
    return $nets
}

proc route_tap_net {net} {
    global tap_layer
    set pin_boxes [clock_pin_stacks $net]
    lassign [boxes_extent $pin_boxes] x_min y_min x_max y_max
    add_guide $net $tap_layer $tap_layer [list $x_min $y_min $x_max $y_max]
    foreach box $pin_boxes {
        set row [list $x_min [lindex $box 1] $x_max [lindex $box 3]]
        add_guide $net M4 $tap_layer $row
        add_guide $net $tap_layer M6 $box
        add_guide $net M6 M6 $row
    }
    return [llength $pin_boxes]
}

proc route_tap_nets {} {
    global tap_layer
    foreach tap [tap_nets] {
        lassign $tap name net
        set pins [route_tap_net $net]
        utl::report [format "Clock tap %s (%s): %d pins on %s guides" $name [$net getName] $pins $tap_layer]
    }
}
