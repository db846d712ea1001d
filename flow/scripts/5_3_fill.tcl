# Filler cells

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_stage_corners 5_2_route

filler_placement $::env(FILLER_CELLS)
check_placement -verbose

# Connect the supply pins of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
report_design_area

write_stage 5_3_fill
