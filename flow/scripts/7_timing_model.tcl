# Timing model of one mode and corner

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not $mode"
}
set corner $::env(VIEW_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "VIEW_CORNER must be slow or fast, not $corner" }
}

# Read the hand-off netlist and SPEF
# Timing the views themselves shows that their names agree.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Read the Liberty of this corner alone
# With both corners loaded, the fast model takes the slow corner's clock-to-output, which hides hold
# misses at the top.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(VIEWS)/$design.v
link_design $design
read_spef $::env(VIEWS)/$design.spef

# Read the mode's SDC with the built tree
# The copy has no set_driving_cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

# Time scan_en as a data input in shift mode
# The SDC holds scan_en at 1, with which OpenSTA finds no rising clock arc through any ICG and the flops
# behind the gates drop out of the model. Left free, every gate passes the clock as in function mode, and
# scan_en gets setup and hold arcs from the SE pins of the chained flops and of the gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
puts "Mean clock arrival in $mode mode at the $corner corner: [format %.1f [mean_clock_arrival clk]] ps"

# Count the endpoints of scan_en
if {$mode eq "shift"} {
  set endpoints [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
  set masters [lmap pin $endpoints {get_property [get_cells -of_objects $pin] ref_name}]
  set gates [llength [lsearch -all $masters ICG*]]
  puts "scan_en reaches [llength $endpoints] endpoints, $gates of them on clock gates"
}

# Write the model
# write_timing_model leaves out the SDC's port delays, derates and clock uncertainty.
set model ${design}_${mode}_$corner
write_timing_model -library_name $model -cell_name $design $::env(VIEWS)/$model.lib
puts "Wrote $::env(VIEWS)/$model.lib"
