# Per-stage worst slack

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

set stage_db $::env(STAGE_ODB)
read_db $stage_db
read_timing_libraries

# Time a routed database with its tree and extracted wires, a placed one with an ideal clock
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_constraints $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(STAGE_SPEF)
} else {
  read_constraints $::env(STAGE_SDC)
  set_parasitics_model
  estimate_parasitics -placement
}

# Name the endpoints that close each stage
# Each stage is judged at the pins that its logic loads, the read address and enable of the node-buffer
# SRAMs for RD and the data pins of the registers for HDR to RES.
set stages {
  RD   {^u_node_buffer\.g_sram\[[0-9]+\]\.u_sram\.u_macro$} {^(raddr_in\[[0-9]+\]|ren_in)$}
  HDR  {^u_context\.header_} {^D$}
  NBR  {^u_context\.(neighbour_|node_)} {^D$}
  CTX  {^u_context\.(cost_vector|candidate_legal|distortion|node_lambda)} {^D$}
  BIN  {\.u_lane\.(rate|distortion_bin|legal_bin|lambda_bin)[\[$]} {^D$}
  MUL1 {\.u_lane\.(product|distortion_multiply_1|legal_multiply_1)[\[$]} {^D$}
  MUL2 {\.u_lane\.(rate_cost|distortion_multiply_2|legal_multiply_2)[\[$]} {^D$}
  COST {\.u_lane\.key[\[$]} {^D$}
  MIN  {^u_select\.g_group\[[0-9]+\]\.minimum_} {^D$}
  RES  {^u_select\.(running_|result_fields)} {^D$}
}
set period [expr {[get_property [get_clocks clk] period]}]
set min_use_pct [expr {[info exists ::env(MIN_USE_PCT)] ? $::env(MIN_USE_PCT) : 60.0}]

# Collect each stage's endpoints
# OpenSTA counts the SRAMs as registers, so their inputs are among the data pins.
foreach {stage instance_pattern pin_pattern} $stages {
  set pins($stage) {}
}
foreach pin [all_registers -data_pins] {
  if {![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> instance port]} continue
  foreach {stage instance_pattern pin_pattern} $stages {
    if {[regexp $instance_pattern $instance] && [regexp $pin_pattern $port]} {
      lappend pins($stage) $pin
      break
    }
  }
}

# Report the worst setup slack of each stage
set table_path $::env(STAGE_TABLE)
set table [open $table_path w]
puts $table "# Worst setup slack of each stage in $stage_db, written by stage_slack.tcl"
set header [format "%-5s %9s %12s %10s %8s  %s" stage endpoints "slack (ps)" "used (ps)" "used %" verdict]
puts $header
puts $table $header
set misses 0
foreach {stage instance_pattern pin_pattern} $stages {
  if {[llength $pins($stage)] == 0} {
    set line "MISS $stage: no pin $pin_pattern on an instance matching $instance_pattern"
    puts $line
    puts $table $line
    incr misses
    continue
  }
  set worst ""
  foreach pin $pins($stage) {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set line "MISS $stage: none of its [llength $pins($stage)] endpoints is timed"
    puts $line
    puts $table $line
    incr misses
    continue
  }
  set used [expr {$period - $worst}]
  set used_pct [expr {100.0 * $used / $period}]
  set verdict ok
  if {$worst < 0} {
    set verdict "negative slack"
    incr misses
  } elseif {$used_pct < $min_use_pct} {
    set verdict "under $min_use_pct% of the period"
    incr misses
  }
  set line [format "%-5s %9d %12.1f %10.1f %8.1f  %s" $stage [llength $pins($stage)] $worst $used $used_pct $verdict]
  puts $line
  puts $table $line
}
close $table
puts "Wrote $table_path"

if {$misses > 0} {
  puts "FAIL: $misses stages miss the rule (no negative slack, at least $min_use_pct% of the period used)"
  exit 1
}
puts "PASS: every stage from RD to RES uses between $min_use_pct% and 100% of the period"
