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
