# Detailed route

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_stage_corners 5_1_grt

# Route on the global routing's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas and route the changed nets again
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
for {set round 1} {$antennas && $round <= $::env(ANTENNA_ITERATIONS)} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
  set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
}
puts "Antenna violations after detailed route: $antennas"

puts "Detailed route violations: [route_violations $reports/5_2_route_drc.rpt]"
report_design_area

write_stage 5_2_route
