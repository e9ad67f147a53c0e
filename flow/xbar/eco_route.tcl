source $::env(FLOW_DIR)/lib/load.tcl

# ECO ROUTE
# The layout repaired by eco.tcl, with its new global route and trunk
# guides, is routed and filled as the route and fill stages do, in two
# sessions. On run t13 the router's first stubborn-tiles iteration (the
# 14th) on 8 threads outgrew the machine's 47 GB and 16 GB of swap with 68
# markers left, and was killed. The first session therefore ends after
# the 13th iteration (ECO_ROUTE_PASS=1; the router's end iteration is the
# last one it runs, and 14 ran the 14th and was killed again), and the
# second takes up the routed layout on fewer threads and repairs what is
# left (pass 2).
set pass $::env(ECO_ROUTE_PASS)
if {$pass == 1} {
    read_db $build/5_4_eco_grt.odb
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    detailed_route \
        -output_drc $reports/5_4_eco_route_drc.rpt \
        -drc_report_iter_step 10 \
        -droute_end_iter 13 \
        -verbose 1
    write_db $build/5_4_eco_route_pass1.odb
    exit
}

read_db $build/5_4_eco_route_pass1.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The router can stop on a pin without an access point (DRT-1231), as the
# incremental ECO route of run t12 did. The net on that pin then loses its
# wires and the route runs again, at most three times.
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/5_4_eco_route_pass2_drc.rpt \
        -drc_report_iter_step 10 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt >= 3 || [llength $pins] == 0} {
        error "ECO route: detailed route failed on attempt $attempt: $message"
    }
    foreach {whole pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "ECO route: pin $pin_name of DRT-1231 not found"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::report "ECO route: stopped on [expr {[llength $pins] / 2}] pins without access (attempt $attempt), their nets route again"
}
write_db $build/5_4_eco_route.odb

set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fill_cells
check_placement -verbose
write_db $build/5_4_eco.odb
