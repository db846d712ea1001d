# Timing repair after the clock tree

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_stage_corners 4_1_cts
set_parasitics_model
set_excluded_cells
estimate_parasitics -placement
read_constraints_after_tree
report_corner_slack "Slack before repair"

# Find a register's loads behind the buffers that placement inserted
# Returns the load pins and the buffers on the way.
proc register_loads {inst} {
  set loads {}
  set buffers {}
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend buffers $load
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc slack_of {inst} {
  return [get_property [get_pins [$inst getName]/QN] slack_max]
}

# List the registers that fan out widest
set registers {}
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set fanout [llength [lindex [register_loads $inst] 0]]
    if {$fanout >= $::env(CLONE_FANOUT)} {
      lappend registers [list $inst $fanout]
    }
  }
}
set registers [lsort -integer -decreasing -index 1 $registers]
puts "Registers with a fanout of $::env(CLONE_FANOUT) or more: [llength $registers]"
foreach entry [lrange $registers 0 39] {
  lassign $entry inst fanout
  puts [format "  %-60s fanout %4d  slack %8.1f ps" [$inst getName] $fanout [slack_of $inst]]
}

# Find the leaf nets of the clock branch that clocks a register
# The clone must stay behind the same clock gate, so the walk climbs to the branch's gate or port.
set clock_check_procedures_only 1
source $::env(PROJECT_DIR)/scripts/clock_check.tcl

proc branch_leaves {register} {
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "" || ![clock_check::is_repeater $upper]} break
    set net [[$upper findITerm A] getNet]
  }
  set leaves {}
  foreach iterm [dict get [clock_check::walk $net] registers] {
    lappend leaves [$iterm getNet]
  }
  return [lsort -unique $leaves]
}

proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Split a register's loads into groups near each other
# The loads are cut along the wider side of their bounding box into as many groups as the limit
# needs, of equal size. Halving until a group was under the limit left 25 or 26 loads on each copy,
# about half the limit, and one such SDFHx1 reached 317.9 ps of slew at SS in release 1.2.
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set first_groups [expr {$groups / 2}]
  set cut [expr {([llength $sorted] * $first_groups) / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

# Clone the registers that placed timing calls for
# A listed register is cloned where it fans out widely and a path from it fails. Placement's
# buffers behind it are removed, each group of loads gets its own copy, and repair_design buffers
# the new nets again. A clone copies the register's D and scan enable, so it holds the same value in
# function mode. Its clock comes from the nearest leaf of the register's own branch of the tree.
set clone_report [open $reports/4_2_clones.txt w]
set clone_insts {}
puts $clone_report [format "%-56s %6s %6s  %s" register before after "clones (fanout)"]
set clone_count 0
foreach entry $registers {
  lassign $entry inst fanout
  if {[slack_of $inst] >= 0} continue
  set matched 0
  foreach pattern $::env(CLONE_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} continue
  lassign [register_loads $inst] loads buffers
  set root [[$inst findITerm QN] getNet]

  # Take the next flop of the chain, or the chain's output port, off the register
  set successors {}
  set functional {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      lappend successors $iterm
    } else {
      lappend functional $iterm
    }
  }
  set ports {}
  foreach net [concat [list $root] [lmap buffer $buffers {[$buffer findITerm Y] getNet}]] {
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      lappend ports $bterm
    }
  }
  set group_count [expr {([llength $functional] + $::env(CLONE_LOADS) - 1) / $::env(CLONE_LOADS)}]
  set groups [split_loads $functional $group_count]
  foreach iterm [lindex $groups 0] {
    $iterm disconnect
    $iterm connect $root
  }
  set leaves [branch_leaves $inst]
  set clones {}
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_clone[llength $clones]]
    foreach pin {D SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] [$clone getName]_qn]
    [$clone findITerm QN] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [$clone findITerm CLK] connect [nearest_net $leaves $x $y]
    lappend clones "[$clone getName] ([llength $group])"
    lappend clone_insts $clone
    incr clone_count
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  # Give the chain back to the register
  if {[llength $successors] + [llength $ports] != 1} {
    error "[$inst getName] drives [llength $successors] scan inputs and [llength $ports] ports"
  }
  foreach iterm $successors {
    $iterm connect $root
  }
  foreach bterm $ports {
    $bterm connect $root
  }
  puts $clone_report [format "%-56s %6d %6d  %s" [$inst getName] $fanout [llength [lindex $groups 0]] [join $clones ", "]]
}
close $clone_report

# Stitch each clone into the shortest chain, after that chain's nearest flop on the same clock branch
# Stitched after their own registers, the clones made one chain 22 flops longer than the rest. A link
# inside one branch needs no hold delay for an offset between gates.
set chains [scan_chains]
foreach clone $clone_insts {
  set shortest 0
  for {set chain 1} {$chain < [llength $chains]} {incr chain} {
    if {[llength [lindex $chains $chain]] < [llength [lindex $chains $shortest]]} {
      set shortest $chain
    }
  }
  lassign [$clone getLocation] x y
  set branch [clock_branch $clone]
  set candidates {}
  foreach flop [lindex $chains $shortest] {
    if {[clock_branch $flop] eq $branch} {
      lappend candidates $flop
    }
  }
  if {![llength $candidates]} {
    puts "Chain $shortest has no flop on the branch of [$clone getName] ($branch), so the clone joins its nearest flop"
    set candidates [lindex $chains $shortest]
  }
  set nearest ""
  foreach flop $candidates {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set successor [lindex [chain_successors [[$nearest findITerm QN] getNet]] 0]
  set successor_net [$successor getNet]
  $successor disconnect
  $successor connect [[$clone findITerm QN] getNet]
  [$clone findITerm SI] connect $successor_net
  set flops [lindex $chains $shortest]
  set position [lsearch -exact $flops $nearest]
  lset chains $shortest [linsert $flops [expr {$position + 1}] $clone]
}
puts "Scan chain lengths after cloning: [lmap flops $chains {llength $flops}]"
puts "Cloned registers: $clone_count clones, listed in $reports/4_2_clones.txt"
if {$clone_count} {
  detailed_placement
  estimate_parasitics -placement
  report_corner_slack "Slack after cloning"
}

# Repair slew and capacitance, then setup at the slow corner
repair_design -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -placement
repair_setup
report_corner_slack "Slack after setup repair"

# Repair hold at both corners
# The SRAM inputs need about 50 ps of hold, and get their buffers here too.
repair_hold

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the repaired design
utl::teeFileBegin $reports/4_2_repair.rpt
report_corner_slack "Slack after repair"
puts "\n==== Worst setup path at the slow corner"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
puts "\n==== Worst hold path at the fast corner"
report_checks -path_delay min -scenes fast -digits 1
puts "\n==== Hold at the SRAM inputs"
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -to [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] -format end -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd

write_stage 4_2_repair
