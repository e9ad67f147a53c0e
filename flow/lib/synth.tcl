yosys -import
source $::env(DESIGN_DIR)/setup.tcl

set kit $::env(KIT_DIR)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

proc vt_tag {vt} {
    return [string map {LVT L RVT R SLVT SL} $vt]
}

proc slow_libraries {kit vts groups} {
    set files {}
    foreach vt $vts {
        foreach group $groups {
            lappend files {*}[glob $kit/lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
        }
    }
    return $files
}

set cell_libraries [slow_libraries $kit $vt_list {AO INVBUF OA SIMPLE SEQ}]
set flop_library [slow_libraries $kit $primary_vt SEQ]
set primary_tag [vt_tag $primary_vt]

# SOURCES
foreach master $macro_masters {
    read_liberty -lib $kit/macros/$master.lib
}
foreach file $cell_libraries {
    read_liberty -lib $file
}
foreach file $::env(VERILOG_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

# COARSE AND FINE SYNTHESIS
synth -top $design -flatten -noabc -run :check
opt -purge

# CLOCK GATES
# SE is tied low here and reconnected to scan_en once the netlist is in
# the database.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE

# FLOPS
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# LOGIC MAPPING
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_${primary_tag}"
puts $channel "set_load 3.9"    ;# four BUFx2 inputs, in fF
close $channel
set liberty_args {}
foreach file $cell_libraries {
    lappend liberty_args -liberty $file
}
setundef -zero
abc -D $clock_period {*}$liberty_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${primary_tag} H -locell TIELOx1_ASAP7_75t_${primary_tag} L
insbuf -buf BUFx2_ASAP7_75t_${primary_tag} A Y

# REPORTS
tee -o $reports/synth_check.rpt check -assert
set stat_args $liberty_args
foreach master $macro_masters {
    lappend stat_args -liberty $kit/macros/$master.lib
}
tee -o $reports/synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# THRESHOLD VOLTAGE SHARES
set totals [dict create L {0 0 0.0} R {0 0 0.0} SL {0 0 0.0}]
set channel [open $reports/synth_stat.rpt r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count area cell tag]} {
        lassign [dict get $totals $tag] cells flops cell_area
        incr cells $count
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr flops $count
        }
        dict set totals $tag [list $cells $flops [expr {$cell_area + $area}]]
    }
}
close $channel
set all_cells 0
dict for {tag figures} $totals {
    incr all_cells [lindex $figures 0]
}
set lines [list [format "%-5s %8s %8s %10s %7s" vt cells flops area_um2 share]]
dict for {tag figures} $totals {
    lassign $figures cells flops cell_area
    lappend lines [format "%-5s %8d %8d %10.1f %6.1f%%" ${tag}VT $cells $flops $cell_area [expr {100.0 * $cells / $all_cells}]]
}
set channel [open $reports/synth_vt.rpt w]
puts $channel [join $lines "\n"]
close $channel
log [join $lines "\n"]
set slvt_share [expr {double([lindex [dict get $totals SL] 0]) / $all_cells}]
if {$slvt_share > $slvt_share_limit} {
    error [format "SLVT holds %.1f%% of the instances" [expr {100 * $slvt_share}]]
}
