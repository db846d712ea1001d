# Timing model of one corner

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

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

# Read the function-mode SDC with the built tree
# The copy has no set_driving_cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts "Mean clock arrival at the $corner corner: [format %.1f [mean_clock_arrival clk]] ps"

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS)/${design}_$corner.lib
puts "Wrote $::env(VIEWS)/${design}_$corner.lib"
