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

# Count the violations in a detailed-route DRC report, none if the router wrote no report
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set drc [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  return $violations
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

# Find the scan inputs and output ports that a net reaches through buffers
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Trace every chain from its scan input to its scan output
# Returns one list of flops for each chain.
proc scan_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set flops {}
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        error "chain $chain splits or ends without scan_out after [llength $flops] flops"
      }
      if {[string match *dbBTerm [lindex $next 0]]} break
      set flop [[lindex $next 0] getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# Name the clock gate above a register, or "free" for the ungated tree
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq ""} {
      return free
    }
    if {[string match ICG* [[$upper getMaster] getName]]} {
      return [$upper getName]
    }
    set net [[$upper findITerm A] getNet]
  }
  return free
}
