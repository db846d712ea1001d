# Clock tree

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

read_stage_corners 3_4_dplace
read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
set_excluded_cells

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) would make the tree builder chain far more buffers.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(WIRE_RC_CLOCK_LAYER)

# Take the SRAM port gates off the clock net
# The tree builder would give the gates and their macros a tree of their own, clocked well before
# the registers. The gates of each SRAM get a buffer of their own on the register tree once that
# is built.
set clock_net [[[block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set sram [[$load getInst] getName]
      lappend sram_pins($sram) $iterm
      lappend sram_sinks($sram) $load
      $gated_net setSigType CLOCK
    }
  }
}
foreach sram [lsort [array names sram_pins]] {
  foreach iterm $sram_pins($sram) {
    $iterm disconnect
    puts "Disconnected [[$iterm getInst] getName]/CLK, the port gate of $sram"
  }
}
if {[array size sram_pins] != 6} {
  error "expected six SRAMs behind port gates, found [array size sram_pins]"
}

# Free the spare flops and gates for the tree builder
# It stops on a don't-touch register (ODB-0370), although their clock pins sit on a tie net.
set spare_registers {}
foreach inst [[block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)_c* [$inst getName]] && [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_registers $inst
  }
}

# Build the tree from the root at the southwest corner
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load

foreach inst $spare_registers {
  $inst setDoNotTouch 1
}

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

# Remove buffers whose output drives nothing, on clock nets or on the others, until none is left,
# and return their number
proc remove_unloaded_buffers {clock} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([$output getSigType] eq "CLOCK") != $clock} continue
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

# Net whose driver's output pin is nearest a point, the first of equals
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [center [driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Move registers off the upper levels of the tree
# The tree builder can hang a register on a net that also drives leaf buffers. In the trial run of
# the SRAM port gates one such register was clocked 24 ps before every other one and alone set the
# skew at 79.6 ps. Each such register moves to the nearest leaf net below that net.
set lifted 0
foreach inst [[block] getInsts] {
  if {![clock_check::is_repeater $inst]} continue
  set output [clock_check::output_net $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set registers {}
  set repeaters 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[clock_check::is_register $load] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[clock_check::is_repeater $load]} {
      incr repeaters
    }
  }
  if {!$repeaters || ![llength $registers]} continue
  set leaf_nets {}
  foreach net [dict get [clock_check::walk $output] nets] {
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && (![clock_check::is_register [$iterm getInst]] ||
                                      [[$iterm getMTerm] getName] ne "CLK")} {
        set leaf 0
        break
      }
    }
    if {$leaf && $net ne $output} {
      lappend leaf_nets $net
    }
  }
  if {![llength $leaf_nets]} continue
  foreach iterm $registers {
    lassign [center $iterm] x y
    set best [nearest_net $leaf_nets $x $y]
    $iterm disconnect
    $iterm connect $best
    puts "Moved [clock_check::pin_name $iterm] from [$output getName] to the leaf net [$best getName]"
    incr lifted
  }
}
puts "Moved $lifted registers from upper tree nets to leaf nets"

# Move each leaf buffer to the centre of its registers
# The tree builder leaves some leaf buffers at the taps of its H-tree, up to 50 um from the registers
# that they drive. In release-1.1a one such leaf, 28 um from its 21 registers, gave 61 ps of
# clock slew at TT against the limit of 60 ps.
set moved 0
foreach inst [[block] getInsts] {
  if {![clock_check::is_repeater $inst]} continue
  set output [clock_check::output_net $inst]
  if {$output eq "NULL"} continue
  set loads 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![clock_check::is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
      set loads 0
      break
    }
    lassign [center $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {!$loads} continue
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  lassign [center [$inst findITerm Y]] buffer_x buffer_y
  if {[microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] > $::env(CTS_LEAF_DISTANCE)} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - $buffer_x}] [expr {$origin_y + $y - $buffer_y}]
    incr moved
  }
}
puts "Moved $moved leaf buffers to the centre of their registers"

# Split the parents of many leaves
# The tree builder's H-tree stops once a branch holds 15 sinks or fewer, so one buffer can drive up to
# 15 leaves. In release 1.3 such a parent drove ten leaves with 38.6 ps of slew, and its leaves were
# clocked 30 ps after their neighbours. Each parent of more than CTS_PARENT_LEAVES leaves, or of more
# load than CTS_PARENT_LOAD, is cut into groups along the longer side of its leaves' spread, and every
# group beyond the first gets a copy of the parent beside it. In trial t14f copies at the centres of
# their groups hung long wires on the feed nets, with up to 104.7 ps of slew at their inputs.
proc leaf_buffer {inst} {
  if {![clock_check::is_repeater $inst]} {
    return 0
  }
  set output [clock_check::output_net $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![clock_check::is_register [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc split_group {leaves limit} {
  if {[llength $leaves] <= $limit} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex [center [$leaf findITerm A]] 0}]
  set ys [lmap leaf $leaves {lindex [center [$leaf findITerm A]] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap leaf $leaves {list $leaf [lindex [center [$leaf findITerm A]] $index]}]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_group $lower $limit] [split_group $upper $limit]]
}

proc split_parents {} {
  estimate_parasitics -placement
  set parents [dict create]
  foreach inst [[block] getInsts] {
    if {![leaf_buffer $inst]} continue
    set upper [[driver [[$inst findITerm A] getNet]] getInst]
    if {[clock_check::is_repeater $upper]} {
      dict lappend parents [$upper getName] $inst
    }
  }
  set split_count 0
  dict for {name leaves} $parents {
    set parent [[block] findInst $name]
    set load [clock_check::net_load [clock_check::output_net $parent]]
    set limit $::env(CTS_PARENT_LEAVES)
    if {$load > $::env(CTS_PARENT_LOAD)} {
      set limit [expr {min($limit, max(1, int([llength $leaves] * $::env(CTS_PARENT_LOAD) / $load)))}]
    }
    if {[llength $leaves] <= $limit} continue
    set feed [[$parent findITerm A] getNet]
    set groups [split_group $leaves $limit]
    set index 0
    foreach group [lrange $groups 1 end] {
      while {[[block] findInst ${name}_split_$index] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create [block] [$parent getMaster] ${name}_split_$index]
      set net [odb::dbNet_create [block] [[clock_check::output_net $parent] getName]_split_$index]
      $net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $net
      foreach leaf $group {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $net
      }
      $copy setLocation {*}[$parent getLocation]
      $copy setPlacementStatus PLACED
      incr index
    }
    puts [format "Split %s: %d leaves, %.1f fF, into groups of %s" $name [llength $leaves] $load [lmap group $groups {llength $group}]]
    incr split_count
  }
  puts "Split $split_count parents of more than $::env(CTS_PARENT_LEAVES) leaves or $::env(CTS_PARENT_LOAD) fF"
}

split_parents

# Size each tree buffer by its load
# The tree builder takes its largest buffer for every level. Each leaf gets the first kind of
# CTS_SIZES that may drive its load, and each buffer above the leaves the first of CTS_TREE_SIZES.
# The upper levels stay on BUFx12f and BUFx16f, because their loads are mostly long wires: in trial
# t14c, sizing them down to BUFx6f put the insertion at 397 ps. The trunk buffer keeps its kind.
proc tree_levels {} {
  set levels [dict create]
  set pending [list [list [[[block] findBTerm clk] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_check::is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" || [clock_check::is_repeater $inst]} {
        set output [clock_check::output_net $inst]
        if {$output eq "NULL" || [dict exists $levels [$inst getName]]} continue
        dict set levels [$inst getName] [expr {$level + 1}]
        lappend pending [list $output [expr {$level + 1}]]
      }
    }
  }
  return $levels
}

proc size_table {sizes} {
  return [lsort -real -index 1 [lmap {master load} $sizes {list $master $load}]]
}

proc size_buffer {inst size_table} {
  set load [clock_check::net_load [clock_check::output_net $inst]]
  set chosen [lindex $size_table end 0]
  foreach size $size_table {
    if {$load <= [lindex $size 1]} {
      set chosen [lindex $size 0]
      break
    }
  }
  if {[[$inst getMaster] getName] ne $chosen} {
    $inst swapMaster [[ord::get_db] findMaster $chosen]
  }
  return $chosen
}

estimate_parasitics -placement
set resized [dict create]
set leaf_sizes [size_table $::env(CTS_SIZES)]
set tree_sizes [size_table $::env(CTS_TREE_SIZES)]
foreach {name level} [lsort -integer -decreasing -stride 2 -index 1 [tree_levels]] {
  set inst [[block] findInst $name]
  if {![clock_check::is_repeater $inst] || $name eq "clkbuf_trunk"} continue
  set role [expr {[leaf_buffer $inst] ? "leaves" : "buffers"}]
  dict incr resized [list $level $role [size_buffer $inst [expr {$role eq "leaves" ? $leaf_sizes : $tree_sizes}]]]
}
foreach key [lsort -index 0 -integer [dict keys $resized]] {
  lassign $key level role master
  puts [format "Level %2d: %4d %s, %s" $level [dict get $resized $key] $role $master]
}

# Clock the input-port registers earlier
# The port budgets count from the mean clock arrival, and the minimum input delay is 0 ps, so a port
# register clocked after the mean needs hold cells for the whole difference. Each group of port
# registers on one leaf moves to a leaf of its own, fed CTS_PORT_LEAD_LEVELS levels above the old one
# and placed beside the old leaf's parent, which the feed net already reaches. In trial t14e leaves at
# their registers hung long wires on the feed nets (69 ps of slew at a parent), and in t14h leaves
# beside the feed net's driver had 133 ps of slew at their registers. A group whose parent stands more
# than CTS_PORT_REACH from the registers' centre keeps its leaf: in trial t14j the depth-line and luma
# port leaves stood 50 to 92 um from their registers and gave 93.3 ps of clock slew at SS. The port
# leaves are not sized by load, since their arrival is the point: in t14j a BUFx6f port leaf took
# 29.4 ps at FF and gave back most of the level that it saved.
# A port register is one whose D pin lies within CTS_PORT_DEPTH cells of a data input. Gated
# registers stay behind their gate, because the climb stops at the first cell that is not a buffer.
set port_registers [dict create]
set pending {}
foreach pattern $::env(CTS_PORT_INPUTS) {
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend pending [list [$bterm getNet] 0]
    }
  }
}
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_check::is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [$inst getName] [$inst findITerm CLK]
      }
    } elseif {![[$inst getMaster] isBlock] && $depth + 1 < $::env(CTS_PORT_DEPTH)} {
      set output [clock_check::output_net $inst]
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$depth + 1}]]
      }
    }
  }
}
set port_groups [dict create]
dict for {name clock_pin} $port_registers {
  dict lappend port_groups [[$clock_pin getNet] getName] $clock_pin
}
set port_index 0
set port_kept 0
dict for {leaf_name clock_pins} $port_groups {
  set leaf_net [[block] findNet $leaf_name]
  set leaf [[driver $leaf_net] getInst]
  if {![clock_check::is_repeater $leaf]} continue
  set beside $leaf
  set feed [[$leaf findITerm A] getNet]
  set climbed 0
  while {$climbed < $::env(CTS_PORT_LEAD_LEVELS)} {
    set upper [[driver $feed] getInst]
    if {![clock_check::is_repeater $upper] || [$upper getName] eq "clkbuf_trunk"} break
    set beside $upper
    set feed [[$upper findITerm A] getNet]
    incr climbed
  }
  set sum_x 0
  set sum_y 0
  foreach clock_pin $clock_pins {
    lassign [center $clock_pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [center [$beside findITerm Y]] beside_x beside_y
  set reach [microns [expr {abs($sum_x / [llength $clock_pins] - $beside_x) + abs($sum_y / [llength $clock_pins] - $beside_y)}]]
  if {$reach > $::env(CTS_PORT_REACH)} {
    puts [format "Kept %d port registers on %s, %.1f um from %s" [llength $clock_pins] $leaf_name $reach [$beside getName]]
    incr port_kept [llength $clock_pins]
    continue
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)] clkbuf_port_$port_index]
  set net [odb::dbNet_create [block] clknet_port_$port_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  incr port_index
}
puts "Moved [expr {[dict size $port_registers] - $port_kept}] of [dict size $port_registers] input-port registers to $port_index leaves of their own"

# Split the parents that took port leaves
# In trial t14e one parent took 16 port leaves (50.7 fF), and the root of the free registers took
# seven with long wires (73.7 fF, 69 ps of slew), which set the skew at 77.9 ps.
split_parents

# Balance the gated branches against the free registers
# The tree builder balances each gated branch on its own, so a branch can end well before or after
# the free registers. An early branch gets a delay buffer ahead of its gate on each pass, and a late
# one moves its gate's clock pin one level up the tree. The port registers count in neither mean, and
# a gate that drives only port registers aims CTS_PORT_BRANCH_LEAD before the free registers. In trial
# t14l, left where the tree builder put it, such a gate clocked its port registers 11.7 ps late.
# A gate whose own step carries it past its target settles on the nearer of its two states, and a
# step that overshot is taken back. In release-1.4 a gate settled when the steps of other gates
# carried it past its target; its own next step, a delay buffer of about 50 ps, was then never
# weighed, and the select's output registers ended 43 ps after the mean (trial t15a). Buffers that a
# step up leaves without loads stay until the last pass, so that the step can be taken back.
proc other_registers {iterms} {
  global port_registers
  return [lmap iterm $iterms {expr {[dict exists $port_registers [[$iterm getInst] getName]] ? [continue] : $iterm}}]
}

# Offset of each gated branch from its target, in ps: gate name -> {gate offset}
proc branch_offsets {} {
  estimate_parasitics -placement
  lassign [clock_check::tree] free branches
  set free_mean [lindex [clock_check::statistics [clock_check::arrivals [other_registers [dict get $free registers]]]] 3]
  set offsets [dict create]
  dict for {gate branch} $branches {
    set registers [other_registers [dict get $branch registers]]
    set target 0.0
    if {![llength $registers]} {
      set registers [dict get $branch registers]
      set target [expr {-$::env(CTS_PORT_BRANCH_LEAD)}]
    }
    set mean [lindex [clock_check::statistics [clock_check::arrivals $registers]] 3]
    dict set offsets [$gate getName] [list $gate [expr {$mean - $free_mean - $target}]]
  }
  return $offsets
}

set_propagated_clock [all_clocks]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set delay_index 0
set balanced 0
for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
  set changed 0
  dict for {name entry} [branch_offsets] {
    lassign $entry gate offset
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {[info exists settled($name)]} continue

    # Weigh the gate's own step of the last pass
    if {[info exists last_step($name)]} {
      lassign $last_step($name) kind from last_offset
      unset last_step($name)
      if {$last_offset * $offset < 0} {
        set settled($name) 1
        if {abs($offset) > abs($last_offset)} {
          $clock_pin disconnect
          $clock_pin connect $from
          if {$kind eq "delay"} {
            set buffer [[driver $net] getInst]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
          }
          puts [format "Pass %d: %s is %.1f ps off after its step, %.1f ps before it; step taken back" \
            $pass $name $offset $last_offset]
          incr changed
        }
        continue
      }
    }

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
      set last_step($name) [list delay $net $offset]
      puts [format "Pass %d: %s is %.1f ps early, one delay buffer added" $pass $name [expr {-$offset}]]
      incr changed
    } elseif {$offset > $tolerance} {
      set upper [[driver $net] getInst]
      if {![clock_check::is_repeater $upper]} continue
      $clock_pin disconnect
      $clock_pin connect [[$upper findITerm A] getNet]
      set last_step($name) [list up $net $offset]
      puts [format "Pass %d: %s is %.1f ps late, moved one level up" $pass $name $offset]
      incr changed
    }
  }
  if {!$changed} {
    set balanced 1
    break
  }
}

# Remove the tree buffers that the steps left without loads
set removed [remove_unloaded_buffers 1]
if {$balanced} {
  puts "Gated branches settled after [expr {$pass - 1}] passes, $removed tree buffers left without loads removed"
} else {
  puts "Gated branches still moving after $::env(CTS_BALANCE_PASSES) passes, $removed tree buffers left without loads removed"
}
dict for {name entry} [branch_offsets] {
  set offset [lindex $entry 1]
  if {abs($offset) > $tolerance} {
    puts [format "Gate %s ends %.1f ps from its target" $name $offset]
  }
}

# Clock each SRAM ahead of the registers by what its inputs' hold needs
# Each SRAM gets a buffer of its own, since a 25 fF pin on a shared leaf would slow the leaf's
# registers. The buffer is first fed from the parent of the nearest free leaf, which clocks the
# SRAM at about the registers' depth. While the inputs' hold slack at the fast corner is under the
# target, it is fed from one level higher, first through two delay buffers and then through one. A step
# is taken only while the inputs keep the setup guard at the slow corner, the outputs keep the hold
# guard, and the SRAM's clock stays within the skew limit, less its guard, of the latest register.
read_constraints_after_tree
lassign [clock_check::tree] free branches
set leaves {}
foreach iterm [dict get $free registers] {
  lappend leaves [$iterm getNet]
}
set leaves [lsearch -all -inline -not -glob [lsort -unique $leaves] clknet_port_*]
puts "Ungated tree: [llength $leaves] leaf nets besides the port leaves"

# Worst slack at an SRAM's pins, with its gates' enables among the inputs
proc sram_slack {sram property direction} {
  global sram_pins
  set pins [get_pins -of_objects [get_cells $sram] -filter "direction == $direction"]
  if {$direction eq "input"} {
    foreach iterm $sram_pins($sram) {
      lappend pins [clock_check::sta_pin [[$iterm getInst] findITerm ENA]]
    }
  }
  set worst ""
  foreach pin $pins {
    if {[regexp {clk$} [get_property $pin lib_pin_name]]} continue
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Latest register clock arrival at the slow corner
proc latest_register {} {
  lassign [clock_check::tree] free branches
  set registers [dict get $free registers]
  dict for {gate branch} $branches {
    lappend registers {*}[dict get $branch registers]
  }
  return [lindex [clock_check::statistics [clock_check::arrivals $registers]] 2]
}

# Hook an SRAM's buffer on a step, a feed net with a number of delay buffers ahead of it
# The delay buffers stand beside the feed net's driver, so that the long wire to the macro hangs on
# them and leaves the register tree's timing alone. The SRAM's own buffer stays at its clock pin.
proc hook_sram {sram step} {
  global sram_input sram_delays
  lassign $step feed count
  lassign [[[driver $feed] getInst] getLocation] x y
  foreach delay $sram_delays($sram) {
    $delay setLocation $x $y
  }
  foreach pin [concat [list $sram_input($sram)] [lmap delay $sram_delays($sram) {$delay findITerm A}]] {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
  }
  set net $feed
  foreach delay [lrange $sram_delays($sram) 0 [expr {$count - 1}]] {
    [$delay findITerm A] connect $net
    set net [[$delay findITerm Y] getNet]
  }
  $sram_input($sram) connect $net
}

# Give each SRAM its buffer, two spare delay buffers and its steps
# Each port gate stands at the clock pin that it drives, and the buffer at the first of them. The steps
# run from the leaf's parent upward, with two and then one delay buffer from each level above.
set sram_index 0
foreach sram [lsort [array names sram_pins]] {
  foreach iterm $sram_pins($sram) sink $sram_sinks($sram) {
    set gate [$iterm getInst]
    lassign [center $sink] x y
    lassign [$gate getLocation] origin_x origin_y
    lassign [center [$gate findITerm GCLK]] output_x output_y
    $gate setLocation [expr {$origin_x + $x - $output_x}] [expr {$origin_y + $y - $output_y}]
    $gate setPlacementStatus PLACED
  }
  lassign [center [lindex $sram_sinks($sram) 0]] pin_x pin_y
  set best [nearest_net $leaves $pin_x $pin_y]
  set leaf_buffer [[driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] clkbuf_sram_$sram_index]
  set net [odb::dbNet_create [block] clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $sram_pins($sram) {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set sram_input($sram) [$buffer findITerm A]
  set sram_delays($sram) {}
  for {set index 0} {$index < 2} {incr index} {
    set delay [odb::dbInst_create [block] $delay_master clkbuf_sram_${sram_index}_delay_$index]
    set delay_net [odb::dbNet_create [block] clknet_sram_${sram_index}_delay_$index]
    $delay_net setSigType CLOCK
    [$delay findITerm Y] connect $delay_net
    $delay setLocation $pin_x $pin_y
    $delay setPlacementStatus PLACED
    lappend sram_delays($sram) $delay
  }
  set steps [list [list $feed 0]]
  set net $feed
  while {1} {
    set upper [[driver $net] getInst]
    if {![clock_check::is_repeater $upper] || [$upper getName] eq "clkbuf_trunk"} break
    set net [[$upper findITerm A] getNet]
    lappend steps [list $net 2] [list $net 1]
  }
  set sram_steps($sram) $steps
  set sram_step($sram) 0
  hook_sram $sram [lindex $steps 0]
  incr sram_index
}

# Step the SRAMs earlier, the one with the least input hold slack first, until each one meets the
# target, runs out of steps or would break a guard
estimate_parasitics -placement
set sram_settled {}
set pass 0
while {1} {
  incr pass
  set ranked {}
  foreach sram [array names sram_pins] {
    if {$sram in $sram_settled} continue
    set hold [sram_slack $sram slack_min input]
    if {$hold >= $::env(SRAM_HOLD_TARGET) || $sram_step($sram) + 1 >= [llength $sram_steps($sram)]} {
      lappend sram_settled $sram
      continue
    }
    lappend ranked [list $sram $hold]
  }
  if {![llength $ranked]} break
  set sram [lindex [lsort -real -index 1 $ranked] 0 0]
  set step [lindex $sram_steps($sram) [expr {$sram_step($sram) + 1}]]
  hook_sram $sram $step
  estimate_parasitics -placement
  set hold [sram_slack $sram slack_min input]
  set setup [sram_slack $sram slack_max input]
  set output_hold [sram_slack $sram slack_min output]
  set lead [expr {[latest_register] - [tcl::mathfunc::min {*}[clock_check::arrivals $sram_sinks($sram)]]}]
  set line [format "Pass %d: %s from %s through %d delay buffers: input hold %.1f ps, input setup %.1f ps, output hold %.1f ps, %.1f ps before the latest register" \
    $pass $sram [[lindex $step 0] getName] [lindex $step 1] $hold $setup $output_hold $lead]
  if {$setup < $::env(SRAM_SETUP_GUARD) || $output_hold < $::env(SRAM_OUTPUT_HOLD_GUARD) ||
      $lead > $::env(CLOCK_SKEW_LIMIT) - $::env(SRAM_SKEW_GUARD)} {
    puts "$line, not taken"
    hook_sram $sram [lindex $sram_steps($sram) $sram_step($sram)]
    lappend sram_settled $sram
    continue
  }
  puts $line
  incr sram_step($sram)
}

# Remove the delay buffers that no SRAM uses
foreach sram [lsort [array names sram_pins]] {
  lassign [lindex $sram_steps($sram) $sram_step($sram)] feed count
  foreach delay [lrange $sram_delays($sram) $count end] {
    set delay_net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  }
  puts [format "Clocked %s from %s through %d delay buffers" $sram [$feed getName] $count]
}

# Order each chain by clock branch
# The stitch orders a chain by place, so neighbours often hang on different clock gates, and each such
# link needs hold delay for the offset and the OCV of the two clock paths. Each chain keeps its flops,
# ports and scan enable buffers. Its flops are taken branch by branch, the latest branch at the fast
# corner first, so that a link between branches runs to an earlier clock. Inside a branch the chain
# goes on to the nearest flop.
estimate_parasitics -placement
set order_report [open $reports/4_1_scan_order.txt w]
set link_master [[ord::get_db] findMaster $::env(SCAN_LINK_BUFFER)]
set link_count 0

proc link_length {from to} {
  return [microns [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]]
}

# Put a buffer on a scan link beside its launching flop, and return the net that it drives
proc buffer_link {net location} {
  global link_master link_count
  set buffer [odb::dbInst_create [block] $link_master scan_link_$link_count]
  set output [odb::dbNet_create [block] scan_link_${link_count}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[lrange $location 0 1]
  $buffer setPlacementStatus PLACED
  incr link_count
  return $output
}

set chain_index 0
foreach flops [scan_chains] {
  set branch_flops [dict create]
  set branch_sum [dict create]
  set old_wire 0
  set last ""
  foreach flop $flops {
    set branch [clock_branch $flop]
    dict lappend branch_flops $branch $flop
    if {![dict exists $branch_sum $branch]} {
      dict set branch_sum $branch 0.0
    }
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    dict set branch_sum $branch [expr {[dict get $branch_sum $branch] + $arrival}]
    lassign [$flop getLocation] x y
    if {$last ne ""} {
      incr old_wire [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  set ranked {}
  dict for {branch members} $branch_flops {
    lappend ranked [list $branch [expr {[dict get $branch_sum $branch] / [llength $members]}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  # Walk each branch from the flop nearest to where the chain stands
  set scan_in [[block] findBTerm "scan_in\[$chain_index\]"]
  set pin_box [$scan_in getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set order {}
  set new_wire 0
  foreach entry $ranked {
    set remaining [dict get $branch_flops [lindex $entry 0]]
    while {[llength $remaining]} {
      set nearest 0
      set nearest_distance ""
      set index 0
      foreach flop $remaining {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set flop [lindex $remaining $nearest]
      set remaining [lreplace $remaining $nearest $nearest]
      if {[llength $order]} {
        incr new_wire $nearest_distance
      }
      lappend order $flop
      lassign [$flop getLocation] x y
    }
  }

  # Stitch the chain again in the new order, behind the ports' own buffers
  # A link longer than the limit gets a buffer beside its launching flop, so that the long scan wire
  # does not load the flop's function path.
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set scan_out [[block] findBTerm "scan_out\[$chain_index\]"]
  set port_buffer [[driver [$scan_out getNet]] getInst]
  set last ""
  foreach flop $order {
    lassign [$flop getLocation] x y
    if {$last ne "" && [link_length $last [list $x $y]] > $::env(SCAN_LINK_BUFFER_DISTANCE)} {
      set previous [buffer_link $previous $last]
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set last [list $x $y]
  }
  if {![clock_check::is_repeater $port_buffer]} {
    error "scan_out\[$chain_index\] has no port buffer"
  }
  lassign [$port_buffer getLocation] x y
  if {[link_length $last [list $x $y]] > $::env(SCAN_LINK_BUFFER_DISTANCE)} {
    set previous [buffer_link $previous $last]
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  set line [format "chain %d: %d flops on %d clock branches, %.0f um between flops (%.0f um by place)" \
    $chain_index [llength $order] [llength $ranked] [microns $new_wire] [microns $old_wire]]
  puts $line
  puts $order_report $line
  foreach entry $ranked {
    puts $order_report [format "  %-44s %4d flops  %6.1f ps" [lindex $entry 0] \
      [llength [dict get $branch_flops [lindex $entry 0]]] [lindex $entry 1]]
  }
  incr chain_index
}
close $order_report

# Remove the buffers that only fed scan inputs of the old order
set removed [remove_unloaded_buffers 0]
puts "Removed $removed buffers left without loads, buffered $link_count links longer than $::env(SCAN_LINK_BUFFER_DISTANCE) um"
set chain_lengths [lmap flops [scan_chains] {llength $flops}]
puts "Scan chain lengths after ordering: $chain_lengths"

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
