# CLOCK TAP ROUTES IN THE ECO ROUNDS
# The global route stage gives the slice clock taps M5 guides of their own
# (trunk_route.tcl, which gives the cause). An ECO round's repair may
# change a tap net, and its incremental global route then gives the net
# guides of the router's own again. eco_tap_route therefore takes the wire
# out of each tap net that runs more than eco_tap_low_limit um below M5, or
# that the repair left without a wire, and replaces its guides by the tap
# guides of trunk_route.tcl, which the ECO route then follows. It runs
# after the ECO's incremental global route.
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

proc eco_tap_route {} {
    global eco_tap_low_limit eco_tap_low_layers tap_layer
    set rerouted 0
    set taps [tap_nets]
    foreach tap $taps {
        lassign $tap name net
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
            set reason [format "%.1f um below %s" $low $tap_layer]
        }
        if {$reason eq ""} {
            utl::report [format "ECO tap: %s (%s) kept: %s" $name [$net getName] [eco_tap_format $lengths]]
            continue
        }
        set action "guided"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            set action [format "%s; wire taken out," [eco_tap_format $lengths]]
        }
        set pins [route_tap_net $net]
        utl::report [format "ECO tap: %s (%s) %s: %s %d pins on %s" \
            $name [$net getName] $reason $action $pins $tap_layer]
        incr rerouted
    }
    utl::report "ECO tap: $rerouted of [llength $taps] tap nets to route again on $tap_layer"
    return $rerouted
}
