# Scan chain stitching

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_stage 3_2_gplace

# Collect the scan flops with their placed centres
set flops {}
foreach inst [[block] getInsts] {
  if {[string match $::env(SCAN_FLOP)_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set chains $::env(SCAN_CHAINS)
puts "Stitching $flop_count scan flops into $chains chains"

# Order each chain by location
# The flops are cut into vertical stripes of equal count, west to east, one per chain. A chain climbs
# the west half of its stripe from the south edge and comes back down the east half, so both of its
# ports stay on the south edge.
set flops [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($chain * $flop_count) / $chains}]
  set last [expr {(($chain + 1) * $flop_count) / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  lappend orders [concat $up $down]
}

# Take the scan inputs off the tie cell
set tie [[block] findInst scan_tie_low]
set tie_net [[block] findNet scan_tie_low]
$tie_net setDoNotTouch 0

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set report [open $reports/3_3_scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set wire 0
  set last_x 0
  set last_y 0
  foreach flop [lindex $orders $chain] {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    if {$wire || $last_x} {
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  # Drive scan_out from the last flop instead of the RTL's constant
  set scan_output [[block] findBTerm "scan_out\[$chain\]"]
  $scan_output disconnect
  $scan_output connect $previous

  set length [llength [lindex $orders $chain]]
  lappend lengths $length
  set line [format "chain %d: %d flops, %.0f um between flops, %s to %s" $chain $length \
    [microns $wire] [[lindex [lindex $orders $chain] 0 0] getName] [[lindex [lindex $orders $chain] end 0] getName]]
  puts $line
  puts $report $line
}
close $report

# Remove the tie and any constant net left without loads
if {[llength [$tie_net getITerms]] > 1} {
  error "scan_tie_low still drives scan inputs"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Build the scan enable tree along the chains
# Each chain gets a driver off scan_en, and each run of consecutive flops on the chain, which lie
# close together, a leaf buffer at its centre. Detailed placement legalizes the new buffers.
set trunk [[[block] findBTerm scan_en] getNet]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set fanout $::env(SCAN_ENABLE_FANOUT)

# The buffer and its output net need different names, because a Verilog netlist can't hold both
proc add_buffer {master name input x y} {
  set buffer [odb::dbInst_create [block] $master ${name}_driver]
  set output [odb::dbNet_create [block] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

set leaves 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set xs {}
  set ys {}
  foreach flop $order {
    lappend xs [lindex $flop 1]
    lappend ys [lindex $flop 2]
  }
  set chain_net [add_buffer $chain_master scan_enable_$chain $trunk \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  for {set first 0} {$first < [llength $order]} {incr first $fanout} {
    set group [lrange $order $first [expr {$first + $fanout - 1}]]
    set x 0
    set y 0
    foreach flop $group {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set leaf_net [add_buffer $leaf_master scan_enable_${chain}_$leaves $chain_net \
      [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    foreach flop $group {
      set enable [[lindex $flop 0] findITerm SE]
      $enable disconnect
      $enable connect $leaf_net
    }
    incr leaves
  }
}
puts "Scan enable tree: $chains chain buffers, $leaves leaf buffers"
global_connect

# Check the balance
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  error "chain lengths differ by $spread flops"
}
puts "Chain lengths $lengths"

write_stage 3_3_stitch
