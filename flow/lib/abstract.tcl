source $::env(FLOW_DIR)/lib/load.tcl

# The routed slice is timed on its built tree with extracted parasitics.
# A globally routed slice has its tree and wire estimates, and a placed
# slice ideal clocks and wire estimates.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_db $build/$stage.odb
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    read_spef $build/6_final.spef
} elseif {$stage eq "5_1_grt"} {
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_parasitics_model
    estimate_parasitics -placement
} else {
    read_sdc $::env(ABSTRACT_SDC)
    set_parasitics_model
    estimate_parasitics -placement
}

set views [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build/abstract"}]
file mkdir $views
set corner_name [string tolower $corner]

# INPUT SLEW
# A view's setup and hold constraints are single values, taken at the
# session's input slew, while the path inside the block from an input pin
# grows with the slew there: on the routed slice at SS, its setup constraints
# rose by 19 to 24 ps at an input slew of 100 ps and by 31 to 37 ps at 200 ps,
# and its hold constraints fell by as much (runs/xbar_top_t18.rst). Each view
# therefore takes its setup constraints at input_slew_limit and its hold
# constraints at no input slew, and gives every data input that limit as its
# max_transition, so that the level above keeps the slew at the block's pins
# under it and is timed on the safe side in both checks. The two models come
# from one session at one corner and differ only in their figures.
set input_slew_limit 200.0   ;# ps
set model $views/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name -cell_name $design $model.hold.tmp
set_input_transition $input_slew_limit [all_inputs -no_clocks]
write_timing_model -library_name ${design}_$corner_name -cell_name $design $model.setup.tmp
set_input_transition 0 [all_inputs -no_clocks]
proc read_lines {file} {
    set channel [open $file r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}
set hold_lines [read_lines $model.hold.tmp]
set setup_lines [read_lines $model.setup.tmp]
if {[llength $hold_lines] != [llength $setup_lines]} {
    error "abstract: the hold and setup models of $design have [llength $hold_lines] and [llength $setup_lines] lines"
}
set merged {}
set in_pin 0
set pin_lines {}
set in_hold 0
set limited 0
set taken 0
foreach hold_line $hold_lines setup_line $setup_lines {
    if {[regsub -all {[-0-9.]+} $hold_line N] ne [regsub -all {[-0-9.]+} $setup_line N]} {
        error "abstract: the hold and setup models of $design differ beyond their figures: '$hold_line' against '$setup_line'"
    }
    # Inside a timing group, the group's lines come from the model of its check.
    if {[regexp {^      timing\(\) \{$} $setup_line]} {
        set group [list $setup_line]
        set group_hold [list $hold_line]
        set in_group 1
        continue
    }
    if {[info exists in_group] && $in_group} {
        lappend group $setup_line
        lappend group_hold $hold_line
        if {$setup_line eq "      \}"} {
            set in_group 0
            set type ""
            foreach line $group {
                regexp {timing_type : (\S+);} $line -> type
            }
            if {[regexp {^(hold|removal)_} $type]} {
                set group $group_hold
                incr taken
            } elseif {$type eq ""} {
                error "abstract: a timing group of $design has no timing_type"
            }
            lappend pin_lines {*}$group
        }
        continue
    }
    if {[regexp {^    pin\(} $setup_line]} {
        set in_pin 1
        set pin_lines [list $setup_line]
        continue
    }
    if {$in_pin} {
        lappend pin_lines $setup_line
        if {$setup_line eq "    \}"} {
            set in_pin 0
            # A data input gets the limit after its direction.
            if {[lsearch -exact $pin_lines "      direction : input;"] >= 0
                    && [lsearch -exact $pin_lines "      clock : true;"] < 0} {
                set at [lsearch -exact $pin_lines "      direction : input;"]
                set pin_lines [linsert $pin_lines [expr {$at + 1}] "      max_transition : $input_slew_limit;"]
                incr limited
            }
            lappend merged {*}$pin_lines
        }
        continue
    }
    lappend merged $setup_line
}
if {$in_pin || ([info exists in_group] && $in_group)} {
    error "abstract: the model of $design ends inside a pin or timing group"
}
if {!$limited} {
    error "abstract: no data input of $design found for the slew limit"
}
set channel [open $model.tmp w]
puts -nonewline $channel [join $merged "\n"]
close $channel
file delete $model.hold.tmp $model.setup.tmp
file rename -force $model.tmp $model
utl::report "abstract: $limited data inputs limited to $input_slew_limit ps, $taken hold groups taken at no input slew, at $corner"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# REGISTER LATENCIES
# Sign-off reads the whole block flat, so its mean clock arrival, from which
# the port budgets count (at_mean_arrival), takes in the registers inside
# each hardened block; the top's own sessions skip block instances there
# and see only the top's registers. This file gives the top each clock's
# register count and mean latency from the block's clock port at this
# corner, so that it can take the flat mean as sign-off does
# (flow/xbar/flat_mean.tcl).
set latency_file $views/${design}_$corner_name.latency
set out [open $latency_file.tmp w]
puts $out "# generated by flow/lib/abstract.tcl: clock, its port, registers, mean latency (s) from the port at $corner"
foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
    if {![dict size $means]} {
        # A placed block's view has an ideal clock, whose registers all
        # have no latency
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            error "abstract: $name has no register latencies at $corner"
        }
        set pins [dict create]
        foreach pin [all_registers -clock_pins -clock [get_clocks $name]] {
            dict set pins $pin 0.0
        }
        set means [dict create $corner 0.0]
    }
    set sources [$clock sources]
    if {[llength $sources] != 1} {
        error "abstract: $name has [llength $sources] sources, where one port is expected"
    }
    puts $out [list $name [sta::get_full_name [lindex $sources 0]] [dict size $pins] [lindex [dict values $means] 0]]
    utl::report "abstract: $name [dict size $pins] registers, mean latency [format %.1f [expr {[lindex [dict values $means] 0] * 1e12}]] ps at $corner"
}
close $out
file rename -force $latency_file.tmp $latency_file
