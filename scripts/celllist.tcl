#!/usr/bin/env tclsh

# BANNED CELLS
# A cell is banned when its drive is below x1, when it is an AND-OR or
# OR-AND gate with a three-input term, or when it is a full adder or a
# majority gate. Fill, tap and decap cells carry no drive and always stay.
proc base_name {cell} {
    regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $cell {} base
    return $base
}

proc is_kit_cell {cell} {
    return [regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell]
}

proc is_banned {cell} {
    set base [base_name $cell]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
        return 0
    }
    if {[regexp {x0?p[0-9]} $base]} {
        return 1
    }
    if {[regexp {^(AOI|OAI|AO|OA)([0-9]+)x} $base -> kind digits]
        && [string first 3 $digits] >= 0} {
        return 1
    }
    if {[regexp {^(FA|MAJ)} $base]} {
        return 1
    }
    return 0
}

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# LIBERTY COPY
# Cells follow each other at the top level of the library group, so each
# cell runs from its own header to the next one, and the last cell ends at
# the closing brace of the library.
proc strip_liberty {source target} {
    set text [read_text $source]
    set starts [regexp -all -inline -indices -line {^[ \t]*cell[ \t]*\([ \t]*"?[A-Za-z0-9_]+"?[ \t]*\)} $text]
    set library_end [string last "\}" $text]
    set kept [string range $text 0 [expr {[lindex $starts 0 0] - 1}]]
    set removed {}
    set count [llength $starts]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $starts $i 0]
        if {$i + 1 < $count} {
            set last [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]
        } else {
            set last [expr {$library_end - 1}]
        }
        regexp {cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)} [string range $text $first [expr {$first + 200}]] -> cell
        if {[is_banned $cell]} {
            lappend removed $cell
        } else {
            append kept [string range $text $first $last]
        }
    }
    append kept [string range $text $library_end end]
    write_text $target $kept
    return $removed
}

# LEF COPY
proc strip_lef {source target} {
    set kept {}
    set removed {}
    set skipping 0
    foreach line [split [read_text $source] "\n"] {
        if {[regexp {^MACRO[ \t]+(\S+)} $line -> cell] && [is_banned $cell]} {
            set skipping 1
            lappend removed $cell
        }
        if {!$skipping} {
            lappend kept $line
        }
        if {$skipping && [regexp {^END[ \t]+(\S+)} $line -> name] && $name eq $cell} {
            set skipping 0
        }
    }
    write_text $target [join $kept "\n"]
    return $removed
}

proc strip_kit {platform out_dir} {
    file mkdir $out_dir/lib $out_dir/lef
    set removed {}
    set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    foreach vt {LVT RVT SLVT} {
        foreach corner {SS TT FF} {
            dict for {group release} $releases {
                set matches [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
                if {[llength $matches] != 1} {
                    error "expected one $group $vt $corner library, found [llength $matches]"
                }
                set source [lindex $matches 0]
                set target $out_dir/lib/[file rootname [file tail [regsub {\.gz$} $source {}]]].lib
                lappend removed {*}[strip_liberty $source $target]
            }
        }
    }
    foreach vt {L R SL} {
        set source $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        lappend removed {*}[strip_lef $source $out_dir/lef/[file tail $source]]
    }
    file copy -force $platform/lef/asap7_tech_1x_201209.lef $out_dir/lef/

    # Register file macros are copied unchanged.
    file mkdir $out_dir/macros
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
        file copy -force $platform/lef/$macro.lef $platform/lib/NLDM/$macro.lib $out_dir/macros/
    }
    set removed [lsort -unique $removed]
    write_text $out_dir/removed_cells.txt "[join $removed \n]\n"
    puts "celllist: [llength $removed] banned cells removed from the kit copy in $out_dir"
}

# BANNED INSTANCE REPORT
proc netlist_masters {path} {
    set masters {}
    set pattern {^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(}
    foreach line [split [read_text $path] "\n"] {
        if {[regexp $pattern $line -> master instance] && [is_kit_cell $master]} {
            lappend masters [list $instance $master]
        }
    }
    return $masters
}

proc database_masters {path} {
    set db [ord::get_db]
    if {[$db getChip] eq "NULL"} {
        read_db $path
    }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend masters [list [$inst getName] [[$inst getMaster] getName]]
    }
    return $masters
}

proc report_banned {path} {
    if {[string match *.odb $path]} {
        set masters [database_masters $path]
    } else {
        set masters [netlist_masters $path]
    }
    array set per_master {}
    set banned 0
    foreach pair $masters {
        lassign $pair instance master
        if {[is_banned $master]} {
            incr banned
            incr per_master($master)
            if {$banned <= 20} {
                puts "banned: $instance ($master)"
            }
        }
    }
    foreach master [lsort [array names per_master]] {
        puts [format "  %-32s %6d" $master $per_master($master)]
    }
    puts "celllist: $banned banned of [llength $masters] instances in $path"
    return $banned
}

# COMMAND LINE
# Databases are read in openroad, which sources this file again with the
# path in CELLLIST_DB.
if {[info exists ::env(CELLLIST_DB)] && [llength [info commands ord::get_db]]} {
    set banned [report_banned $::env(CELLLIST_DB)]
    exit [expr {$banned > 0}]
}

if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    lassign $::argv command first second
    switch -- $command {
        strip {
            strip_kit $first $second
        }
        report {
            if {[string match *.odb $first]} {
                set ::env(CELLLIST_DB) $first
                set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]
                exit $status
            }
            set banned [report_banned $first]
            exit [expr {$banned > 0}]
        }
        default {
            puts stderr "usage: celllist.tcl strip PLATFORM_DIR OUT_DIR | report FILE"
            exit 2
        }
    }
}
