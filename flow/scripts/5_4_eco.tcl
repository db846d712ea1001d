# Repair on the routed database

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_stage_corners 5_3_fill
set_excluded_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(SET_RC_TCL)

# Extract the routed wires and time both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco_start.spef
}
read_constraints_after_tree
report_corner_slack "Slack before the ECO"

# Note where every cell stands and what it is
foreach inst [[block] getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with the fillers out of the way
# Buffer removal, pin swaps and cloning are left out, because they rewire cells in place, which the
# wire clean-up below would not see.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Take the wires off every net of an added, moved or resized cell
set touched [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt

# Route the touched nets and count what the router leaves
detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
set violations 0
if {[file exists $reports/5_4_eco_drc.rpt]} {
  set drc [open $reports/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "Detailed route violations after the ECO: $violations"
puts "Antenna violations after the ECO: [check_antennas -report_file $reports/5_4_eco_antennas.rpt]"

# Fill again and connect the supplies
filler_placement $::env(FILLER_CELLS)
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
report_design_area

write_stage 5_4_eco
