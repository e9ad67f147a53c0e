# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> under the same name. Both have only QN,
# so the function is unchanged. SE goes to the scan enable and SI is left
# open until the chains are stitched after global placement.
proc replace_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set location [$inst getLocation]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    utl::report "Replaced $count flops by scan flops"
    return $count
}

# CLOCK GATE TEST ENABLE
# Synthesis ties SE of the inferred gates low; every gate takes the scan
# enable instead.
proc connect_clock_gate_test_enables {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] eq $enable_net} {
            continue
        }
        $iterm disconnect
        $iterm connect $enable_net
        incr count
    }
    remove_unloaded_ties
    utl::report "Connected $count clock gate test enables to $scan_enable"
}

proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            if {$net ne "NULL"} {
                $output disconnect
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
        }
    }
}

# SCAN CHAINS
# Flops are split into chains by x and ordered in a serpentine through
# columns of about ten microns, so each link is short. The RTL ties the
# scan outputs low, and that tie goes when the last flop takes the port.
proc remove_unloaded_buffer {net} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        remove_unloaded_buffer $input
    }
}

proc stitch_scan_chains {chain_count column_width} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set x [[$inst getBBox] xMin]
            set y [[$inst getBBox] yMin]
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
    set column_dbu [expr {int($column_width * [$block getDbUnitsPerMicron])}]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set ordered {}
        set columns [dict create]
        foreach flop $members {
            dict lappend columns [expr {[lindex $flop 1] / $column_dbu}] $flop
        }
        set upward 1
        foreach column [lsort -integer [dict keys $columns]] {
            set sorted [lsort -integer -index 2 [dict get $columns $column]]
            if {!$upward} {
                set sorted [lreverse $sorted]
            }
            lappend ordered {*}$sorted
            set upward [expr {!$upward}]
        }

        set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous $scan_in
        foreach flop $ordered {
            set inst [lindex $flop 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_unloaded_buffer $tied_net
        utl::report "Scan chain $chain: [llength $ordered] flops"
    }
    remove_unloaded_ties
}
