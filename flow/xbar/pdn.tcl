add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails run along the spine's rows and stack up to the M7
# straps, which cross the whole die. An M8 and M9 mesh spreads the supply,
# and the M9 straps are the block's supply pins.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2 - 1.6}] -pitch $m9_pitch -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default V6 arrays in the M2 to M7 stacks put cuts 34 nm apart
# against the 45 nm rule (67,830 V6.S.1-2-3 markers on run t8), so the
# stacks take the slices' cut pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Default M8 to M9 arrays break the cut spacing rule, so cuts are spread
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE CONNECTIONS
# The M7 straps land on the slices' M6 supply pins. pdngen's default
# arrays put V6 cuts 34 nm apart against a 45 nm rule.
define_pdn_grid -name slices -macro -cells xbar_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# STACK THINNING
# pdngen drops an M2-to-M7 via stack, with pads on M3 to M6, at every
# crossing of a row rail and an M7 strap of its net. At 5.4 um M7 straps
# that is twice the stacks of run t9's 10.8 um grid, and run t10's
# detailed route was left with M3 shorts beside them after 35 iterations.
# Outside the slices the stacks are kept under every other M7 strap of
# each supply only, which gives the spine's M3 to M6 run t9's blockage
# while the M7, M8 and M9 straps keep their pitch for the slices' current.
# On run t9's layout with the 5.4/5.4/10.8 um grid, the drop script read
# the same figures with and without the removed stacks (1.67% VDD and
# 1.61% VSS; 0.91% at the worst spine cell). The pads go with their vias:
# a pad left floating fails the drop solver's connectivity check.
proc thin_supply_stacks {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend slices [$inst getBBox] }
  }
  foreach n {VDD VSS} {
    set net [$block findNet $n]
    # M7 straps of this supply, as x ranges sorted by their left edge
    set straps {}
    foreach sw [$net getSWires] {
      foreach b [$sw getWires] {
        if {[$b isVia]} continue
        set tl [$b getTechLayer]
        if {$tl ne "NULL" && [$tl getName] eq "M7"} {
          lappend straps [list [$b xMin] [$b xMax]]
        }
      }
    }
    set straps [lsort -unique -integer -index 0 $straps]
    set lefts {}
    foreach s $straps { lappend lefts [lindex $s 0] }
    set removed 0; set kept 0; set pads 0
    foreach sw [$net getSWires] {
      foreach b [$sw getWires] {
        if {[$b isVia]} {
          set via [$b getTechVia]
          if {$via eq "NULL"} { set via [$b getBlockVia] }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ni {M2 M3 M4 M5 M6}} continue
        } else {
          set tl [$b getTechLayer]
          if {$tl eq "NULL" || [$tl getName] ni {M3 M4 M5 M6}} continue
        }
        set x [expr {([$b xMin] + [$b xMax]) / 2}]
        set y [expr {([$b yMin] + [$b yMax]) / 2}]
        set inside 0
        foreach s $slices {
          if {$x >= [$s xMin] && $x <= [$s xMax] && $y >= [$s yMin] && $y <= [$s yMax]} {
            set inside 1; break
          }
        }
        if {$inside} continue
        set i [lsearch -bisect -integer $lefts $x]
        if {$i < 0 || $x > [lindex $straps $i 1]} continue
        if {$i % 2 == 0} {
          if {[$b isVia]} { incr kept }
          continue
        }
        if {[$b isVia]} { incr removed } else { incr pads }
        odb::dbSBox_destroy $b
      }
    }
    puts "Stack thinning $n: [llength $straps] M7 straps, $removed stack vias\
        and $pads pads removed, $kept stack vias kept"
    if {$removed == 0} {
      error "stack thinning removed no $n via: grid not as expected"
    }
  }
}
thin_supply_stacks
