# CLOCK TAP ROUTES ON M5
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
# the same tap (early arrivals), and the slice's own tree is about 7 ps longer at 60 ps of
# pin slew than at 30 ps (flow/lib/clock_tree_table.tcl). Slice 6's register
# behind tap 2 was the block's latest at the flat clock check, 601.9 ps at
# SS against the 595 ps limit (runs/xbar_top_t18.rst).
#
# eco_tap_route takes the wire out of each tap net that runs more than
# eco_tap_low_limit um below M5, or that the repair left without a wire,
# and gives it guides of its own as trunk_route.tcl does for the trunk: a
# stack from each pin up to M6, M5 over the box of its pins, and M4 and M6
# along each pin's row for jogs to the loads beside the tap (the tree
# stage's leaf delay buffers hang on some taps). The ECO route then routes
# it on them. It runs after the ECO's incremental global route, which
# would otherwise give a changed tap net guides of its own.
set eco_tap_layer M5
set eco_tap_low_limit 20.0   ;# um of wire below M5
set eco_tap_low_layers {M1 M2 M3 M4}

# um of wire of a net by layer, vias left out
proc eco_tap_wire_by_layer {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
            dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
        }
    }
    return $lengths
}

proc eco_tap_format {lengths} {
    if {![dict size $lengths]} {
        return "no wire"
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend text [format "%s %.1f" $layer [dict get $lengths $layer]]
    }
    return [join $text ", "]
}

proc eco_tap_guides {net} {
    global eco_tap_layer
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
    set x_min [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 3}]]
    add_guide $net $eco_tap_layer $eco_tap_layer [list $x_min $y_min $x_max $y_max]
    foreach box $pin_boxes {
        set row [list $x_min [lindex $box 1] $x_max [lindex $box 3]]
        add_guide $net M4 $eco_tap_layer $row
        add_guide $net $eco_tap_layer M6 $box
        add_guide $net M6 M6 $row
    }
    return [llength $pin_boxes]
}

proc eco_tap_route {} {
    global eco_tap_low_limit eco_tap_low_layers eco_tap_layer
    set block [ord::get_db_block]
    set rerouted 0
    set taps 0
    foreach inst [$block getInsts] {
        if {![string match clock_tap_* [$inst getName]]} {
            continue
        }
        incr taps
        set net [[$inst findITerm Y] getNet]
        set lengths [eco_tap_wire_by_layer $net]
        set low 0.0
        foreach layer $eco_tap_low_layers {
            if {[dict exists $lengths $layer]} {
                set low [expr {$low + [dict get $lengths $layer]}]
            }
        }
        set reason ""
        if {[$net getWire] eq "NULL"} {
            set reason "without a wire after the repair"
        } elseif {$low > $eco_tap_low_limit} {
            set reason [format "%.1f um below %s" $low $eco_tap_layer]
        }
        if {$reason eq ""} {
            utl::report [format "ECO tap: %s (%s) kept: %s" [$inst getName] [$net getName] [eco_tap_format $lengths]]
            continue
        }
        set action "guided"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            set action [format "%s; wire taken out," [eco_tap_format $lengths]]
        }
        set pins [eco_tap_guides $net]
        utl::report [format "ECO tap: %s (%s) %s: %s %d pins on %s" \
            [$inst getName] [$net getName] $reason $action $pins $eco_tap_layer]
        incr rerouted
    }
    if {!$taps} {
        error "ECO tap: no clock_tap_* buffers"
    }
    utl::report "ECO tap: $rerouted of $taps tap nets to route again on $eco_tap_layer"
    return $rerouted
}
