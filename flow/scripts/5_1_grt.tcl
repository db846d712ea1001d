# Global route

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_stage_corners 4_2_repair
set_parasitics_model
set_excluded_cells

# Route signals on M2 to M7 and clocks from M4
# M1 carries only the cell pins and rails, and M8 and M9 the power grid. Each adjustment takes that
# share of a layer's tracks out of the router's capacity, most on M2, whose tracks the pins crowd.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# Take the tree builder's spacing rules off the clock nets
# With them, the incremental route after repair stopped with GRT-0228 (an edge usage of 65535).
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Read the SDC, which also tells the router the clock nets
estimate_parasitics -placement
read_constraints_after_tree

# Route, and stop on any overflow
pin_access
if {[catch {global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  write_db $results/5_1_grt_failed.odb
  error "global route left overflow, see $reports/5_1_congestion.rpt: $message"
}
report_wire_length -summary

# Time with the routed wires
estimate_parasitics -global_routing
report_corner_slack "Slack at global route"

# Repair on the global routes and legalize the new cells
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -global_routing
# Buffer removal in the incremental route stopped the router with GRT-0228 (an edge usage of 65535)
# on the outline of 104.49 x 135.837 um, at 8 threads and again at 4. Without it the repair ran through.
repair_setup -skip_buffer_removal
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Repair hold once more on the rerouted nets
# The clock and hold buffer routes change in the incremental route, which left fast-corner hold
# about 12 ps short of the repair's own figure.
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_hold.rpt
check_placement -verbose

# Repair antennas on the global routes
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
puts "Antenna violations at global route: $antennas"
if {$antennas} {
  repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
  check_placement -verbose
  set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
  puts "Antenna violations after repair: $antennas"
}

# Report the routed design
estimate_parasitics -global_routing
utl::teeFileBegin $reports/5_1_grt.rpt
report_corner_slack "Slack after global route repair"
puts "\n==== Worst setup path at the slow corner"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd

write_stage 5_1_grt
