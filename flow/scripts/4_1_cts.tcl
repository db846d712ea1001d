# Clock tree

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_stage_corners 3_4_dplace
read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
set_excluded_cells

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) would make the tree builder chain far more buffers.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(WIRE_RC_CLOCK_LAYER)

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# They are hung on the nearest leaf of the register tree once it is built.
set clock_net [[[block] findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
  puts "Disconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Build the tree from the root at the southwest corner
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets -dont_use_dummy_load

# Drive the trunk from a buffer at the clock pin
# The tree builder puts its root buffer at the centre of the sinks, so the port's driver would
# charge the whole wire from the southwest corner.
set pin_box [[[block] findBTerm clk] getBBox]
set trunk_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_trunk]
set trunk_net [odb::dbNet_create [block] clknet_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$trunk_buffer findITerm A] connect $clock_net
[$trunk_buffer findITerm Y] connect $trunk_net
$trunk_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 1.0]}]
$trunk_buffer setPlacementStatus PLACED

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -spacing {*2} -width {*2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# Measure the tree with the clock check's procedures
set clock_check_procedures_only 1
source $::env(PROJECT_DIR)/scripts/clock_check.tcl

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give each SRAM a leaf buffer of its own
# A SRAM clock pin loads 25 fF, so on a shared leaf it would slow the leaf's registers and break
# the clock slew limit. The copy of the nearest leaf buffer is fed from the same net as that leaf,
# so the SRAM is clocked at the registers' depth.
lassign [clock_check::tree] free branches
set leaves {}
foreach iterm [dict get $free registers] {
  lappend leaves [$iterm getNet]
}
set leaves [lsort -unique $leaves]
puts "Ungated tree: [llength $leaves] leaf nets"
foreach iterm $sram_clock_pins {
  lappend sram_pins([[$iterm getInst] getName]) $iterm
}
set sram_index 0
foreach sram [lsort [array names sram_pins]] {
  lassign [center [lindex $sram_pins($sram) 0]] pin_x pin_y
  set best ""
  foreach net $leaves {
    lassign [center [driver $net]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] clkbuf_sram_$sram_index]
  set net [odb::dbNet_create [block] clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $sram_pins($sram) {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clocked %s from %s, a copy of %s fed by %s" $sram [$buffer getName] [$leaf_buffer getName] [$parent getName]]
  incr sram_index
}

# Balance the gated branches against the free registers
# The tree builder balances each gated branch on its own, so a branch can end well before or after
# the free registers. An early branch gets a delay buffer ahead of its gate on each pass, and a late
# one moves its gate's clock pin one level up the tree.
set_propagated_clock [all_clocks]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set delay_index 0
for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
  estimate_parasitics -placement
  lassign [clock_check::tree] free branches
  set free_mean [lindex [clock_check::statistics [clock_check::arrivals [dict get $free registers]]] 3]
  set changed 0
  dict for {gate branch} $branches {
    set mean [lindex [clock_check::statistics [clock_check::arrivals [dict get $branch registers]]] 3]
    set offset [expr {$mean - $free_mean}]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set name [$gate getName]
    if {[info exists settled($name)]} continue

    # Settle a gate that has stepped past the free mean, on the nearer of its last two states
    if {[info exists last_offset($name)] && $last_offset($name) * $offset < 0} {
      set settled($name) 1
      if {abs($offset) <= abs($last_offset($name))} continue
    }
    set last_offset($name) $offset

    if {$offset < -$tolerance} {
      set buffer [odb::dbInst_create [block] $delay_master clkbuf_delay_$delay_index]
      set delayed [odb::dbNet_create [block] clknet_delay_$delay_index]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_pin disconnect
      $clock_pin connect $delayed
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr delay_index
      puts [format "Pass %d: %s is %.1f ps early, one delay buffer added" $pass [$gate getName] [expr {-$offset}]]
      incr changed
    } elseif {$offset > $tolerance} {
      set upper [[driver $net] getInst]
      if {![clock_check::is_repeater $upper]} continue
      $clock_pin disconnect
      $clock_pin connect [[$upper findITerm A] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $upper
        odb::dbNet_destroy $net
      }
      puts [format "Pass %d: %s is %.1f ps late, moved one level up" $pass [$gate getName] $offset]
      incr changed
    }
  }
  if {!$changed} {
    puts "Gated branches within $tolerance ps of the free registers after [expr {$pass - 1}] passes"
    break
  }
}

# Legalize the tree buffers
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# Report the tree before repair
estimate_parasitics -placement
read_constraints_after_tree
utl::teeFileBegin $reports/4_1_cts.rpt
clock_check::report
report_corner_slack "Slack after the tree"
utl::teeFileEnd
report_cts -out_file $reports/4_1_cts_tree.rpt

write_stage 4_1_cts
