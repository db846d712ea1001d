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

# Hold the SE pins of the chained scan flops in shift mode, not scan_en
# The spare flops' SE pins are tied low.
# With scan_en held at 1, OpenSTA takes the rising clock arc of every ICG for a constant, and the flops
# behind the gates drop out of the model. scan_en opens every gate in shift mode, so it is not timed.
# The port delays, which the SDC computed from the clock arrival without those flops, do not enter the model.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set chained {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    if {![string match $::env(SPARE_PREFIX)_c* [get_full_name $cell]]} {
      lappend chained $cell
    }
  }
  set_case_analysis 1 [get_pins -of_objects $chained -filter "lib_pin_name == SE"]
  set_disable_timing [get_ports scan_en]
}
set_propagated_clock [all_clocks]
puts "Mean clock arrival in $mode mode at the $corner corner: [format %.1f [mean_clock_arrival clk]] ps"

set model ${design}_${mode}_$corner
write_timing_model -library_name $model -cell_name $design $::env(VIEWS)/$model.lib
puts "Wrote $::env(VIEWS)/$model.lib"
