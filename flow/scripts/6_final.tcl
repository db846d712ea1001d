# Final database, views and timing

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

# Read the last routed stage
# The metal-only ECO names its own stage in FINAL_INPUT_STAGE.
read_stage_corners [expr {[info exists ::env(FINAL_INPUT_STAGE)] ? $::env(FINAL_INPUT_STAGE) : "5_4_eco"}]

# Give M8 and M9 their resistance
# The platform's RC file leaves them out, and the power grid analysis stops on that (PSM-0021).
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Write the layout views before extraction
# Extraction drops the router's patches from the database.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/6_final.v
puts "Wrote 6_final.odb, 6_final.def and 6_final.v"

# Extract once and annotate both corners
# ASAP7 has one set of extraction rules, so the corners share the parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

# Time the routed design and write the SDC that it uses
read_constraints_after_tree
write_sdc -no_timestamp $results/6_final.sdc
utl::teeFileBegin $reports/6_final.rpt
report_corner_slack "Slack of the routed design"
puts "\n==== Worst setup path at the slow corner"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
puts "\n==== Worst hold path at the fast corner"
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $reports/6_final_$net.rpt]} {
    error "the $net grid leaves supply pins unconnected (see $reports/6_final_$net.rpt)"
  }
}
