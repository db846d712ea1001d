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
set_propagated_clock [all_clocks]
puts "Mean clock arrival in $mode mode at the $corner corner: [format %.1f [mean_clock_arrival clk]] ps"

# Check that every endpoint is constrained
# A model leaves out the registers that no clock reaches.
if {![check_setup -unconstrained_endpoints]} {
  error "unconstrained endpoints in $mode mode at the $corner corner"
}
puts "No unconstrained endpoints in $mode mode at the $corner corner"

# Check that scan_en is timed into every SE pin in shift mode
if {$mode eq "shift"} {
  set untimed {}
  foreach kind {gate flop} {
    set count($kind) 0
    foreach check {max min} {
      set worst($kind,$check) 1e30
      set worst_pin($kind,$check) ""
    }
  }
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "SE"} {
      error "scan_en reaches [get_full_name $pin], which is no SE pin"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match ICG* $master] ? "gate" : "flop"}]
    incr count($kind)
    foreach check {max min} {
      set slack [get_property $pin slack_$check]
      if {![string is double -strict $slack] || abs($slack) >= 1e20} {
        lappend untimed "[get_full_name $pin] $check"
        continue
      }
      if {$slack < $worst($kind,$check)} {
        set worst($kind,$check) $slack
        set worst_pin($kind,$check) $pin
      }
    }
  }
  if {[llength $untimed] > 0 || $count(gate) == 0 || $count(flop) == 0} {
    error "scan_en reaches $count(gate) gates and $count(flop) flops, untimed at: [lrange $untimed 0 9]"
  }
  foreach kind {gate flop} {
    puts [format "scan_en reaches %d %s SE pins, worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $count($kind) $kind $worst($kind,max) $worst($kind,min)]
  }

  # Report the worst scan_en paths into a gate
  report_checks -from [get_ports scan_en] -to $worst_pin(gate,max) -path_delay max -format full_clock -digits 1
  report_checks -from [get_ports scan_en] -to $worst_pin(gate,min) -path_delay min -format full_clock -digits 1
}

# Write the model
# write_timing_model leaves out the SDC's port delays, derates and clock uncertainty.
set model ${design}_${mode}_$corner
write_timing_model -library_name $model -cell_name $design $::env(VIEWS)/$model.lib
puts "Wrote $::env(VIEWS)/$model.lib"
