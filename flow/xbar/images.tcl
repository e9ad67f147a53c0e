# LAYOUT
# Standard cells are too small to draw at this width, so the placement
# density map shows where the spine's cells sit.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -width 1800 $::reports/${::stage}_layout.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# ROUTING CONGESTION
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width 1800 $::reports/${::stage}_congestion.png
gui::dump_heatmap Routing $::reports/${::stage}_congestion.csv
