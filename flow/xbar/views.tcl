# SLICE VIEWS BY CORNER
# The library loader reads one slice view for every corner. With the fast
# corner loaded as well, the fast view replaces it there, because hold at
# the slice pins follows the fast clock-to-output and hold times.
set slice_views [dict create SS $kit/macros/xbar_slice.lib FF $kit/macros/xbar_slice_ff.lib]
if {"FF" in $corners} {
    read_liberty -corner FF [dict get $slice_views FF]
}

# SLICE INSERTION
# Each view gives the slice's own tree from its clock pin to its earliest
# and latest register (min_ and max_clock_tree_path), in ps.
proc slice_insertion {corner_name} {
    global slice_views
    set channel [open [dict get $slice_views $corner_name] r]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    set found [dict create]
    foreach side {min max} {
        set arc [string first "timing_type : ${side}_clock_tree_path" $text $start]
        if {$start < 0 || $arc < 0 || ![regexp -start $arc {cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $text -> value]} {
            error "no ${side}_clock_tree_path on core_clk in [dict get $slice_views $corner_name]"
        }
        dict set found $side $value
    }

    # A view written from the placed slice has an ideal clock, whose tree
    # paths are zero and meaningless, so no balance can rest on it
    if {[dict get $found min] <= 0.0} {
        error "the slice view [dict get $slice_views $corner_name] has no built clock tree"
    }
    return $found
}

# FLAT CLOCK REPORT
# The spine's registers as timed, and each slice's registers as its pin
# arrival plus its own tree, which is as far as the views reach.
proc report_flat_clock {stage} {
    global reports corners
    set spine [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set lines [list [format "%-6s %-10s %6s %8s %8s %8s %8s" corner group pins min_ps max_ps mean_ps spread_ps]]
    foreach corner_name $corners {
        set times {}
        dict for {pin by_corner} $spine {
            lappend times [expr {[dict get $by_corner $corner_name] * 1e12}]
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set spine_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner_name spine [llength $times] \
            $low $high $spine_mean [expr {$high - $low}]]

        set insertion [slice_insertion $corner_name]
        set all_low $low
        set all_high $high
        foreach pin [get_pins u_slice*/core_clk] {
            set vertex [lindex [$pin vertices] 0]
            set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner_name] * 1e12}]
            set first [expr {$arrival + [dict get $insertion min]}]
            set last [expr {$arrival + [dict get $insertion max]}]
            set all_low [expr {min($all_low, $first)}]
            set all_high [expr {max($all_high, $last)}]
            lappend lines [format "%-6s %-10s %6s %8.1f %8.1f %8.1f %8.1f   pin at %.1f" $corner_name \
                [get_full_name [$pin instance]] - $first $last [expr {($first + $last) / 2}] [expr {$last - $first}] $arrival]
        }
        lappend lines [format "%-6s %-10s %6s %8.1f %8.1f %8s %8.1f" $corner_name flat - $all_low $all_high - \
            [expr {$all_high - $all_low}]]
    }
    set channel [open $reports/${stage}_flat_clock.rpt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# SEQUENTIAL AND CLOCK CELLS AT LVT
# The plan keeps flops, clock gates and clock buffers at LVT. Repair may
# still put SLVT buffers on clock nets: run t8 ended with six SLVT flops
# and eleven SLVT clock buffers, among them the two long-wire buffers under
# the clock entry. Each goes back to the LVT master of the same footprint,
# which moves no cell and needs no new route.
proc sequential_and_clock_cells_to_lvt {} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
            continue
        }
        set clock_cell [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {$clock_cell} {
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
            incr swapped
        }
    }
    utl::report "$swapped SLVT flops, clock gates and clock buffers swapped to LVT"
    return $swapped
}
