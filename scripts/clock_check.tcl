# Clock tree insertion, skew and slew

namespace eval clock_check {
  variable insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
  variable skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
  variable slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]

  proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
  }

  proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
  }

  proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # Walk one branch from its net down to the next gates
  # Returns a dict with the branch's nets, register and SRAM clock pins, and the gates below it.
  proc walk {root} {
    set branch [dict create nets {} registers {} srams {} gates {}]
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      dict lappend branch nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict lappend branch registers $iterm
        } elseif {[[$inst getMaster] isBlock]} {
          dict lappend branch srams $iterm
        } elseif {[is_gate $inst]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend branch gates $inst
          }
        } elseif {[is_repeater $inst]} {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
    return $branch
  }

  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc sta_pin {iterm} {
    return [get_pins [pin_name $iterm]]
  }

  # Late arrival of the rising clock edge at a pin, in ps
  proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
  }

  proc slew {iterm} {
    return [get_property [sta_pin $iterm] slew_max]
  }

  # Capacitance of a net, pins and wire, at the late corner, in fF
  proc net_load {net} {
    return [expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e15}]
  }

  proc worst_slew {iterms} {
    set worst 0.0
    set worst_pin ""
    foreach iterm $iterms {
      set value [slew $iterm]
      if {$value > $worst} {
        set worst $value
        set worst_pin [pin_name $iterm]
      }
    }
    return [list $worst $worst_pin]
  }

  proc statistics {values} {
    set count [llength $values]
    if {!$count} {
      return [list 0 0 0 0]
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count $minimum $maximum $mean]
  }

  proc arrivals {iterms} {
    set values {}
    foreach iterm $iterms {
      lappend values [arrival $iterm]
    }
    return $values
  }

  # Collect the whole tree: the ungated branch, then one branch for each gate
  proc tree {} {
    set root [[[ord::get_db_block] findBTerm clk] getNet]
    set free [walk $root]
    set branches [dict create]
    set pending [dict get $free gates]
    while {[llength $pending]} {
      set gate [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set gated_net [output_net $gate]
      if {$gated_net eq "NULL"} continue
      set branch [walk $gated_net]
      dict set branches $gate $branch
      lappend pending {*}[dict get $branch gates]
    }
    return [list $free $branches]
  }
}

# Print insertion, skew and slew of the loaded design
# Returns the largest insertion delay, the skew and the worst clock-pin slew.
proc clock_check::report {} {
  variable insertion_limit
  variable skew_limit
  variable slew_limit

  lassign [tree] free branches

  # Insertion delay and skew over every register and SRAM clock pin
  set sinks [concat [dict get $free registers] [dict get $free srams]]
  dict for {gate branch} $branches {
    lappend sinks {*}[dict get $branch registers] {*}[dict get $branch srams]
  }
  lassign [statistics [arrivals $sinks]] count minimum maximum mean
  set skew [expr {$maximum - $minimum}]
  puts [format "Sinks: %d clock pins (%d registers and SRAM pins on the free tree, %d gates)" \
    $count [expr {[llength [dict get $free registers]] + [llength [dict get $free srams]]}] [dict size $branches]]
  puts [format "Insertion delay: min %.1f ps, max %.1f ps, mean %.1f ps (limit %.1f ps)" \
    $minimum $maximum $mean $insertion_limit]
  puts [format "Skew: %.1f ps (limit %.1f ps)" $skew $skew_limit]

  # SRAM clock pins, on the free tree or behind their port gates
  set srams [dict get $free srams]
  dict for {gate branch} $branches {
    lappend srams {*}[dict get $branch srams]
  }
  lassign [statistics [arrivals $srams]] count sram_minimum sram_maximum sram_mean
  puts [format "SRAM clock pins: %d, min %.1f ps, max %.1f ps, mean %.1f ps" $count $sram_minimum $sram_maximum $sram_mean]
  foreach iterm $srams {
    puts [format "  %-60s %.1f ps" [pin_name $iterm] [arrival $iterm]]
  }

  # Each gated branch against the free registers
  lassign [statistics [arrivals [dict get $free registers]]] count free_minimum free_maximum free_mean
  puts [format "Free registers: %d, min %.1f ps, max %.1f ps, mean %.1f ps" $count $free_minimum $free_maximum $free_mean]
  puts [format "%-44s %6s %8s %8s %8s %8s %8s" gate sinks "CLK" min max skew offset]
  dict for {gate branch} $branches {
    if {![llength [dict get $branch registers]]} continue
    lassign [statistics [arrivals [dict get $branch registers]]] count branch_minimum branch_maximum branch_mean
    set clock_pin [$gate findITerm CLK]
    puts [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" [$gate getName] $count [arrival $clock_pin] \
      $branch_minimum $branch_maximum [expr {$branch_maximum - $branch_minimum}] [expr {$branch_mean - $free_mean}]]
  }

  # Slew at the clock pins, and at every pin of the tree
  set nets [dict get $free nets]
  set clock_pins $sinks
  dict for {gate branch} $branches {
    lappend nets {*}[dict get $branch nets]
    lappend clock_pins [$gate findITerm CLK]
  }
  set tree_pins {}
  foreach net $nets {
    lappend tree_pins {*}[$net getITerms]
  }
  lassign [worst_slew $clock_pins] clock_slew clock_slew_pin
  lassign [worst_slew $tree_pins] tree_slew tree_slew_pin
  puts [format "Worst clock-pin slew: %.1f ps at %s (limit %.1f ps at the typical corner)" \
    $clock_slew $clock_slew_pin $slew_limit]
  puts [format "Worst slew in the tree: %.1f ps at %s" $tree_slew $tree_slew_pin]
  return [list $maximum $skew $clock_slew]
}

proc clock_check::main {} {
  variable insertion_limit
  variable skew_limit
  variable slew_limit

  set corner [expr {[info exists ::env(CLOCK_CHECK_CORNER)] ? $::env(CLOCK_CHECK_CORNER) : "slow"}]
  set odb $::env(CLOCK_CHECK_ODB)
  puts "Clock check of $odb at the $corner corner"

  # Read the database with one corner's libraries
  source $::env(PLATFORM_FILE)
  source $::env(OBJECTS)/backend_platform.tcl
  set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  if {![file exists $odb]} {
    error "$odb does not exist"
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }

  # Estimate or extract the parasitics
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  source $::env(SET_RC_TCL)
  if {$routed} {
    puts "Parasitics: extracted from the routed wires"
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # Annotate the timer through a SPEF
    # Extraction alone leaves the timer without the wires' parasitics.
    set spef $::env(OBJECTS)/clock_check_$corner.spef
    write_spef $spef
    read_spef $spef
  } else {
    puts "Parasitics: estimated from placement, clock wires on M5"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Read the flow SDC with the built tree
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
  set_propagated_clock [all_clocks]

  lassign [report] maximum skew clock_slew
  set failed 0

  # Judge the limits
  # Insertion and skew are limits at the slow corner, the clock slew at the typical one.
  if {$corner eq "slow"} {
    if {$maximum > $insertion_limit} {
      puts [format "FAIL insertion delay %.1f ps is over %.1f ps" $maximum $insertion_limit]
      set failed 1
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL skew %.1f ps is over %.1f ps" $skew $skew_limit]
      set failed 1
    }
  }
  if {$corner eq "typical" && $clock_slew > $slew_limit} {
    puts [format "FAIL clock-pin slew %.1f ps is over %.1f ps" $clock_slew $slew_limit]
    set failed 1
  }
  if {$failed} {
    puts "Clock check failed"
    exit 1
  }
  puts "Clock check passed"
}

if {![info exists ::clock_check_procedures_only]} {
  if {[catch {clock_check::main} message]} {
    puts "FAIL clock check could not run: $message"
    exit 1
  }
  exit 0
}
