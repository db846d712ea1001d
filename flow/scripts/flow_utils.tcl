# Shared stage procedures

source $::env(PLATFORM_FILE)
set_thread_count $::env(THREADS)
set design cabourg_cre
set results $::env(RESULTS)
set reports $::env(REPORTS)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_timing_libraries
}

proc read_timing_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read a stage database with the slow-corner Liberty
proc read_stage {name} {
  read_db $::results/$name.odb
  read_timing_libraries
}

proc write_stage {name} {
  write_db $::results/$name.odb
  puts "Wrote $::results/$name.odb"
}

# Read the SDC and stop on any name that matches nothing
# OpenSTA only warns when an object is not found, so the output of read_sdc is captured and searched.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set missing [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $text]
  if {[llength $missing]} {
    error "$sdc names objects that do not exist:\n[join $missing \n]"
  }
  puts "Read $sdc: every name matched"
}

# Stop on unconstrained endpoints, unclocked registers and the other faults of check_setup
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    error "check_setup found constraint faults"
  }
  puts "check_setup: every endpoint is constrained"
}

# Keep the platform's excluded cells, and DFFHQx4, which has no scan twin
proc set_excluded_cells {} {
  set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_*]
}

# Set the platform's layer RC, with clock wires estimated on M5
proc set_parasitics_model {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(WIRE_RC_CLOCK_LAYER)
}

proc block {} {
  return [ord::get_db_block]
}

proc masters_named {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
