source $::env(DESIGN_DIR)/setup.tcl

set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc vt_tag {vt} {
    return [string map {SLVT SL LVT L RVT R} $vt]
}

# PHYSICAL VIEWS
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $kit/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/macros/$master.lef
}

# TIMING VIEWS
# CORNERS names several corners for one session, which the repair stages
# use to fix setup at SS and hold at FF together. The register files have
# one view, which every corner reads.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
    define_corners {*}$corners
    foreach corner_name $corners {
        foreach vt $vt_list {
            foreach file [lsort [glob $kit/lib/asap7sc7p5t_*_${vt}_${corner_name}_nldm_*.lib]] {
                read_liberty -corner $corner_name $file
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner_name $kit/macros/$master.lib
        }
    }
} else {
    set corners [list $corner]
    define_corners $corner
    foreach vt $vt_list {
        foreach file [lsort [glob $kit/lib/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
            read_liberty $file
        }
    }
    foreach master $macro_masters {
        read_liberty $kit/macros/$master.lib
    }
}
proc set_dont_use_cells {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}

proc set_parasitics_model {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, far above M5 (19 ohm/um).
    # Clock trunks run on M5 and M6, so they are estimated on M5.
    set_wire_rc -clock -layer M5
}
