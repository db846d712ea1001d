# Placed timing at the slow corner

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_stage 3_4_dplace
read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
set_parasitics_model
estimate_parasitics -placement

proc section {title} {
  puts "\n==== $title"
}

# Report setup, hold and electrical limits
utl::teeFileBegin $reports/3_5_report.rpt
section "Worst setup paths"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1
section "Worst hold paths"
report_checks -path_delay min -group_path_count 5 -digits 1
section "Slack"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
section "Electrical"
report_check_types -max_slew -max_capacitance -max_fanout
section "Area"
report_design_area
section "Cells"
set counts [dict create cells 0 flops 0 gates 0 LVT 0 RVT 0 SLVT 0]
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  dict incr counts cells
  if {[string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  switch -glob $name {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
}
set die [[block] getDieArea]
set core [[block] getCoreArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] \
  [microns [$core dx]] [microns [$core dy]]]
dict for {kind count} $counts {
  puts [format "%-6s %6d  %5.1f%%" $kind $count [expr {100.0 * $count / [dict get $counts cells]}]]
}
utl::teeFileEnd

# Estimate congestion
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $reports/3_5_congestion.rpt -allow_congestion
utl::teeFileAppendBegin $reports/3_5_report.rpt
section "Global routing"
report_wire_length -summary
utl::teeFileEnd
