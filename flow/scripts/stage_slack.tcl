# Per-stage worst slack

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

set stage_db $::env(STAGE_DB)
read_stage $stage_db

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

# Name the registers that close each stage
# A stage is judged at the registers its logic loads, from HDR (launched by the buffer read) to RES.
set stages {
  HDR  {^u_context\.header_}
  NBR  {^u_context\.(neighbour_|node_)}
  CTX  {^u_context\.(cost_vector|candidate_legal|distortion|node_lambda)}
  BIN  {\.u_lane\.(rate|distortion_bin|legal_bin|lambda_bin)[\[$]}
  MUL1 {\.u_lane\.(product|distortion_multiply_1|legal_multiply_1)[\[$]}
  MUL2 {\.u_lane\.(rate_cost|distortion_multiply_2|legal_multiply_2)[\[$]}
  COST {\.u_lane\.key[\[$]}
  MIN  {^u_select\.g_group\[[0-9]+\]\.minimum_}
  RES  {^u_select\.(running_|result_fields)}
}
set period [expr {[get_property [get_clocks clk] period]}]
set min_use_pct [expr {[info exists ::env(MIN_USE_PCT)] ? $::env(MIN_USE_PCT) : 60.0}]

# Collect each stage's data pins
foreach {stage pattern} $stages {
  set pins($stage) {}
}
foreach pin [all_registers -data_pins] {
  if {![regexp {^(.*)/D$} [get_full_name $pin] -> name]} continue
  foreach {stage pattern} $stages {
    if {[regexp $pattern $name]} {
      lappend pins($stage) $pin
      break
    }
  }
}

# Report the worst setup slack of each stage
set table [open $reports/stage_slack_$stage_db.txt w]
set header [format "%-5s %9s %12s %10s %8s  %s" stage endpoints "slack (ps)" "used (ps)" "used %" verdict]
puts $header
puts $table $header
set misses 0
foreach {stage pattern} $stages {
  if {[llength $pins($stage)] == 0} {
    puts "MISS $stage: no register matches $pattern"
    incr misses
    continue
  }
  set worst 1e9
  foreach pin $pins($stage) {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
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

if {$misses > 0} {
  puts "FAIL: $misses stages miss the rule (no negative slack, at least $min_use_pct% of the period used)"
  exit 1
}
puts "PASS: every stage from HDR to RES uses between $min_use_pct% and 100% of the period"
