# Hold buffers by cause

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_db $::env(HOLD_ODB)
read_corner_libraries {fast}
read_spef -corner fast $::env(HOLD_SPEF)
read_constraints_after_tree

# List the hold buffers
# Repair names its buffers hold<N>.
set buffers {}
foreach inst [[block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "no hold buffers in $::env(HOLD_ODB)"
}
puts "Hold buffers: [llength $buffers]"
set listing [open $::env(HOLD_OUT)/buffers.txt w]
foreach buffer $buffers {
  set master [$buffer getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([[block] getDbUnitsPerMicron]) ** 2}]
  puts $listing [join [list [$buffer getName] [$master getName] $area] \t]
}
close $listing

# Write the worst fast-corner hold path through each buffer
set paths $::env(HOLD_OUT)/paths.json
file delete $paths
foreach buffer $buffers {
  report_checks -path_delay min -scenes fast -through [get_pins [$buffer getName]/Y] -format json -digits 3 >> $paths
}
puts "Wrote $paths"
