# Slow and fast corners

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl
source $::env(OBJECTS)/backend_platform.tcl

# Give every corner the SRAM views
# The SRAMs have a typical view only, which the SDC derates by 10%.
set ::env(SLOW_LIB_FILES) [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set ::env(FAST_LIB_FILES) [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]

# Read the Liberty of the slow and fast corners, or of the corners named
proc read_corner_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage_corners {name} {
  read_db $::results/$name.odb
  read_corner_libraries
}

# Read the SDC with the built tree
# The port budgets then count from the registers' mean clock arrival at each corner.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
  set_propagated_clock [all_clocks]
}

proc report_corner_slack {title} {
  puts "\n==== $title"
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
}

# Repair setup with the scan flop's Vt flavours freed
# The platform bars every scan flop, so the repair could not speed a launching flop, and the
# lanes' COST stage, which starts at 80 ps of clock-to-output in LVT, stayed for the routed ECO.
proc repair_setup {args} {
  set flops [get_lib_cells $::env(SETUP_FLOP_CELLS)]
  unset_dont_use $flops
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}$args
  set_dont_use $flops
}

# Repair hold with the delay cells freed
# They stay barred for every other repair.
proc repair_hold {} {
  set cells [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $cells
}
