source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl

read_db $build/2_floorplan.odb
set_dont_use_cells
read_sdc $::env(SDC_FILE)
set_parasitics_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# Routability mode is left out. On a trial placement it inflated the
# spine's cells by a fifth over twenty minutes, while its estimated
# overflow stayed at 27% of the tiles.
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The spine's chains take their own top ports, the core_clk flops shared
# among six chains and the reg_clk flops on one. A chain runs in a
# serpentine through columns of ten microns and never ends on the first
# stage of a synchronizer.
proc flops_of_clock {clock} {
    global block
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        }
    }
    return [lsort -integer -index 1 $flops]
}

proc serpentine {flops column_width} {
    global block
    set column_dbu [expr {int($column_width * [$block getDbUnitsPerMicron])}]
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $column_dbu}] $flop
    }
    set ordered {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        foreach flop $sorted {
            lappend ordered [lindex $flop 0]
        }
        set upward [expr {!$upward}]
    }
    return $ordered
}

proc stitch_chain {chain members} {
    global block
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [string match *.stage1* [[lindex $members $last] getName]]} {
        set members [linsert [lreplace $members $last $last] 0 [lindex $members $last]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$qn getNet]
    }

    # The RTL ties the spine's scan outputs low, so the port is moved from
    # the tie net onto the last flop's output.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    utl::report "Scan chain $chain: [llength $members] flops"
}

set core_flops [flops_of_clock core_clk]
set per_chain [expr {int(ceil(double([llength $core_flops]) / [llength $core_scan_chains]))}]
foreach chain $core_scan_chains {
    set first [expr {[lsearch $core_scan_chains $chain] * $per_chain}]
    set members [lrange $core_flops $first [expr {$first + $per_chain - 1}]]
    stitch_chain $chain [serpentine $members 10.0]
}
stitch_chain $reg_scan_chain [serpentine [flops_of_clock reg_clk] 10.0]
remove_unloaded_ties

# PORT BUFFERS
# Target port buffers land in the edge strips, cluster port buffers at the
# ends of the spine band.
buffer_ports -inputs -outputs

estimate_parasitics -placement
report_stage 3_1_gpl
write_db $build/3_1_gpl.odb
