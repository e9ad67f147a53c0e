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
# global-route stage repairs setup only. Hold buffers go in on the extracted
# parasitics, and only the nets whose pins they change are routed again.
set block [ord::get_db_block]
set fast_corner [lindex $corners end]
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set slow_corner [lindex $corners 0]
# The slack comes in the libraries' unit, ps
set setup_before [sta::worst_slack -corner $slow_corner -max]
set hold_before [sta::worst_slack -corner $fast_corner -min]
utl::report [format "ECO: setup WNS before %.1f ps at %s, hold WNS before %.1f ps at %s" \
    $setup_before $slow_corner $hold_before $fast_corner]

# Signal nets that the detailed route left in a marker are routed again
# from their guides, since the router's last iterations only repair
# within the wires they have.
set marked [dict create]
set channel [open $reports/5_2_route_drc.rpt r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set marked $name $net
            }
        }
    }
}
close $channel
utl::report "ECO: [dict size $marked] signal nets in the detailed route's markers"

if {$setup_before < 0 || $hold_before < $hold_margin || [dict size $marked] > 0} {
    remove_fillers
    global_route -start_incremental
    # Slew and capacitance first, then setup and hold on the extracted
    # parasitics. Detours of the detailed route cost some long paths of
    # the return crossbar up to 76 ps against global route.
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
    sequential_and_clock_cells_to_lvt

    # Cells that kept their master are locked while the new and resized
    # ones are legalized, so that the routed layout around them stays. New
    # cells keep a site free on either side: on run t8 the route after the
    # ECO stopped on pins of untouched flops without an access point
    # (DRT-1231). A new cell legalized against such a pin may take its
    # access; that cause was not confirmed on run t8's database.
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
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::report "ECO: [llength $locked] unchanged cells locked during legalization"

    # Every net on a new or moved cell loses its wires, so that the router
    # builds it again from the new guides.
    set touched [dict create]
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set touched [dict merge $touched $marked]
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::report "ECO: $added cells added, $moved moved, [dict size $touched] nets to route again"
    global_route -end_incremental -allow_congestion

    # The router can stop on a pin without an access point (DRT-1231) on a
    # net that the ECO did not touch. Such nets lose their wires as well,
    # and the route runs again, at most three times.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$attempt >= 3 || [llength $pins] == 0} {
            error "ECO: detailed route failed on attempt $attempt: $message"
        }
        set again 0
        foreach {whole pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "ECO: pin $pin_name of DRT-1231 not found"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr again
            }
        }
        utl::report "ECO: detailed route stopped on [expr {[llength $pins] / 2}] pins without access (attempt $attempt), $again nets to route again"
    }

    set fill_cells {}
    foreach vt $vt_list {
        lappend fill_cells FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
    }
    filler_placement $fill_cells
    check_placement -verbose
}
write_db $build/5_4_eco.odb
