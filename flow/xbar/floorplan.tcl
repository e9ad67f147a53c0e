set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc micron {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# SLICES BY TARGET
# A slice serves the target whose port its tg_cmd_valid pin drives.
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xbar_slice"} {
        continue
    }
    set port [lindex [[[$inst findITerm tg_cmd_valid] getNet] getBTerms] 0]
    if {$port eq "" || ![regexp {^tg([0-7])_cmd_valid$} [$port getName] -> target]} {
        error "[$inst getName] drives no target command port"
    }
    dict set slices $target $inst
}
if {[dict size $slices] != 8} {
    error "found [dict size $slices] slices, expected 8"
}

# An abstract older than the slice RTL leaves some of its pins unconnected
set open_pins {}
foreach inst [dict values $slices] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    error "[llength $open_pins] slice pins are unconnected, for example [join [lrange $open_pins 0 3] {, }]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [micron [$slice_master getWidth]]
set slice_height [micron [$slice_master getHeight]]

# DIE SIZE
# Four slices and three channels across, with a gap at each end. The
# height follows from the aspect ratio, and the spine band is what the two
# slice rows and the two edge strips leave. Widths are multiples of
# 0.432 um, the common pitch of the sites and the M3 and M5 tracks.
set column_pitch 0.432
set die_width [snap [expr {4 * $slice_width + 3 * $slice_channel + 2 * $end_gap}] $column_pitch]
set die_height [snap [expr {$die_width / $die_aspect}] [expr {2 * $row_height}]]
set spine_height [expr {$die_height - 2 * ($slice_height + $edge_strip)}]
set core_margin [expr {4 * $row_height}]
utl::report [format "Slice %.2f x %.2f um, die %.2f x %.2f um, spine band %.2f um" \
    $slice_width $slice_height $die_width $die_height $spine_height]
if {$spine_height < 40.0} {
    error "spine band of [format %.1f $spine_height] um is too low for the spine's horizontal buses"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# SLICE PLACEMENT
# Slices 0 to 3 form the north row, R0, and 4 to 7 the south row, MX, so
# that every spine edge faces the band in the middle. Each copy starts on
# the column pitch, so the pins of both orientations stay on the top's
# tracks.
set north_y [snap [expr {$die_height - $edge_strip - $slice_height}] $row_height]
set south_y [snap $edge_strip $row_height]
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
foreach target [lsort -integer [dict keys $slices]] {
    set inst [dict get $slices $target]
    set column [expr {$target % 4}]
    set x [snap [expr {$end_gap + $column * ($slice_width + $slice_channel)}] $column_pitch]
    if {$target < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::report [format "Slice %d %s at %.3f %.3f %s" $target [$inst getName] \
        [micron [$box xMin]] [micron [$box yMin]] [$inst getOrient]]
}

# CHANNEL BLOCKAGES
# The channels between neighbouring slices carry only wires. Hard
# blockages keep the placer's logic in the spine band and the edge strips.
set channels {}
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[dict get $slices $west] getBBox]
        set east_box [[dict get $slices $east] getBBox]
        set channel [list [micron [$west_box xMax]] [micron [$west_box yMin]] \
            [micron [$east_box xMin]] [micron [$west_box yMax]]]
        create_blockage -region $channel
        lappend channels $channel
    }
}

# ROWS AND TAPS
# The detailed placer rejects taps under a hard blockage, so rows stop half
# a channel short of each slice and no row is left inside a channel.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {$slice_channel / 2.0}] \
    -halo_width_y $slice_halo

# PINS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach port [get_ports -quiet $pattern] {
            lappend matches [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matches]
    }
    return $names
}

proc pin_region {edge first last} {
    return "$edge:[format %.3f $first]-[format %.3f $last]"
}

# Target pins
# Each target pin sits on the die edge straight across the strip from the
# slice pin that drives or receives it, on the same layer.
foreach target [lsort -integer [dict keys $slices]] {
    set inst [dict get $slices $target]
    set edge_y [expr {$target < 4 ? $die_height - 0.15 : 0.15}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match tg_* $pin]} {
            continue
        }
        set port "tg${target}_[string range $pin 3 end]"
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
        set width [micron [$box dx]]
        place_pin -pin_name $port -layer $layer -location [list $x $edge_y] \
            -pin_size [list $width 0.3] -force_to_die_boundary
    }
}

# Clock pin
# core_clk enters on the north edge in the channel between slices 1 and 2,
# on an M5 track at the channel's centre.
set clock_channel [lindex $channels 1]
set clock_x [expr {0.012 + [snap [expr {([lindex $clock_channel 0] + [lindex $clock_channel 2]) / 2.0 - 0.012}] 0.048]}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_height - 0.15}]] -pin_size {0.024 0.3} -force_to_die_boundary

# Cluster pins
# Clusters 0 to 3 enter on the west edge and 4 to 7 on the east edge, each
# in a quarter of the spine band, cluster 0 and cluster 4 to the north.
set quarter [expr {$spine_height / 4.0}]
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set edge [expr {$cluster < 4 ? "left" : "right"}]
    set top [expr {$spine_top - ($cluster % 4) * $quarter}]
    set_io_pin_constraint -region [pin_region $edge [expr {$top - $quarter}] $top] \
        -pin_names [port_names [list cl${cluster}_*]]
}

# Register, reset and scan pins
# The register port, the resets and reg_clk enter on the west edge beside
# slice 0, the scan ports beside slice 4.
set_io_pin_constraint -region [pin_region left $spine_top [expr {$die_height - $core_margin}]] \
    -pin_names [port_names {rp_* core_rst_n reg_rst_n reg_clk}]
set_io_pin_constraint -region [pin_region left $core_margin $spine_bottom] \
    -pin_names [port_names {scan_* test_mode}]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# POWER GRID
source $::env(DESIGN_DIR)/pdn.tcl
