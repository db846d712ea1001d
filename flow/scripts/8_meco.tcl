# Metal-only ECO

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

# Read the release database
set release $::env(MECO_BASE)/6_final.odb
read_db $release
read_corner_libraries
puts "Read $release"

# Record every instance's master and place
proc instance_places {} {
  set places [dict create]
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set release_places [instance_places]
puts "Recorded the master and place of [dict size $release_places] instances"

# Record every signal and clock net's wire
# The wire's encoding stays the same unless the router rewrites the net.
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set release_wires [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set release_wires [$net getName] [wire_data $net]
  }
}
puts "Recorded the wires of [dict size $release_wires] nets"

# Route on the flow's layers with its global-route adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
read_constraints_after_tree

# Spare cells and their tie nets
# Spares are named SPARE_PREFIX_c<cluster>_<kind> and their tie cells SPARE_PREFIX_c<cluster>_tie_low.
proc is_tie_cell {inst} {
  return [string match $::env(SPARE_PREFIX)_c*_tie_low* [$inst getName]]
}

proc is_spare {inst} {
  return [expr {[string match $::env(SPARE_PREFIX)_c* [$inst getName]] && ![is_tie_cell $inst]}]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie_cell [$iterm getInst]]} {
      return 1
    }
  }
  return [string match $::env(SPARE_PREFIX)_c*_tie_low* [$net getName]]
}

# Look up the objects that a line names
proc change_error {text} {
  error "$::change_file line $::line_number: $text"
}

proc find_instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    change_error "there is no instance $name"
  }
  return $inst
}

proc find_pin {text} {
  set slash [string last / $text]
  if {$slash < 1} {
    change_error "$text is not of the form INSTANCE/PIN"
  }
  set inst [find_instance [string range $text 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    change_error "[$inst getName], a [[$inst getMaster] getName], has no pin [string range $text [expr {$slash + 1}] end]"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    change_error "$text is a supply pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    change_error "there is no net $name"
  }
  return $net
}

# Stop on a spare that the file has not released, as the pin's cell or as a driver of the net
proc check_spare_use {iterm net} {
  set insts [list [$iterm getInst]]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend insts [$other getInst]
      }
    }
  }
  foreach inst $insts {
    if {[is_spare $inst] && [lsearch -exact $::released [$inst getName]] < 0} {
      change_error "spare [$inst getName] is used without a spare line"
    }
  }
}

proc check_dont_touch {iterm net} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    change_error "[$inst getName] is dont-touch"
  }
  if {$net ne "NULL" && [$net isDoNotTouch] && ![is_tie_net $net]} {
    change_error "net [$net getName] is dont-touch"
  }
}

# Connect or disconnect a pin, lifting a tie net's dont-touch for the moment
proc set_pin_net {iterm net} {
  set changed [expr {$net eq "NULL" ? [$iterm getNet] : $net}]
  set held [$changed isDoNotTouch]
  $changed setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $changed setDoNotTouch $held
}

# Apply the change file
# Global routing is open for incremental work first, so that it sees every net that the edits touch.
set change_file $::env(MECO_FILE)
set channel [open $change_file]
set lines [split [read $channel] \n]
close $channel
puts "Applying $change_file"

global_route -start_incremental
set released {}
set created {}
set touched_nets [dict create]
set touched_pins [dict create]
set usage [dict create spare "spare INSTANCE" net "net NAME" disconnect "disconnect INSTANCE/PIN" \
  connect "connect INSTANCE/PIN NET"]
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  set verb [lindex $words 0]
  if {![dict exists $usage $verb]} {
    change_error "unknown verb $verb"
  }
  if {[llength $words] != [llength [dict get $usage $verb]]} {
    change_error "expected '[dict get $usage $verb]'"
  }

  switch -- $verb {
    spare {
      set inst [find_instance [lindex $words 1]]
      if {![is_spare $inst]} {
        change_error "[$inst getName] is not a spare cell"
      }
      $inst setDoNotTouch 0
      lappend released [$inst getName]
      puts "  released spare [$inst getName], a [[$inst getMaster] getName]"
    }
    net {
      set name [lindex $words 1]
      if {[[block] findNet $name] ne "NULL"} {
        change_error "net $name exists already"
      }
      odb::dbNet_create [block] $name
      lappend created $name
      dict set touched_nets $name 1
      puts "  created net $name"
    }
    disconnect {
      set iterm [find_pin [lindex $words 1]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        change_error "[lindex $words 1] is not connected"
      }
      check_spare_use $iterm $net
      check_dont_touch $iterm $net
      set_pin_net $iterm NULL
      dict set touched_nets [$net getName] 1
      dict set touched_pins [lindex $words 1] $iterm
      puts "  disconnected [lindex $words 1] from [$net getName]"
    }
    connect {
      set iterm [find_pin [lindex $words 1]]
      set net [find_net [lindex $words 2]]
      if {[$iterm getNet] ne "NULL"} {
        change_error "[lindex $words 1] is still connected to [[$iterm getNet] getName]"
      }
      check_spare_use $iterm $net
      check_dont_touch $iterm $net
      if {[is_tie_net $net] && ![is_spare [$iterm getInst]]} {
        change_error "[[$iterm getInst] getName] is not a spare and cannot take an input from tie net [$net getName]"
      }
      set_pin_net $iterm $net
      dict set touched_nets [$net getName] 1
      dict set touched_pins [lindex $words 1] $iterm
      puts "  connected [lindex $words 1] to [$net getName]"
    }
  }
}
if {![dict size $touched_nets]} {
  error "$change_file changes nothing"
}

# Check the edited nets
# Every input that the file disconnected must be connected again, and every net it touched must have
# one driver for its loads.
dict for {name iterm} $touched_pins {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    error "$change_file leaves input $name unconnected"
  }
}
foreach name [dict keys $touched_nets] {
  set net [[block] findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && $drivers != 1} {
    error "net $name has $drivers drivers for $loads loads"
  }
  if {$name in $created && !$loads} {
    error "new net $name has no loads"
  }
  puts [format "  net %-40s drivers %d, loads %d" $name $drivers $loads]
}

# Destroy the touched nets' wires and route them globally
proc destroy_wires {names} {
  foreach name $names {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires [dict keys $touched_nets]
puts "Destroyed the wires of [dict size $touched_nets] nets"
global_route -end_incremental -congestion_report_file $reports/8_meco_congestion.rpt -verbose

# Locate a wire from its encoding
# The encoding holds the path points as X and Y operations (codes 4 and 5), which bound the wire to
# within a wire width.
proc wire_box {data} {
  set xs {}
  set ys {}
  foreach {opcode value} $data {
    switch [expr {$opcode & 0x1f}] {
      4 {lappend xs $value}
      5 {lappend ys $value}
    }
  }
  if {![llength $xs] || ![llength $ys]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc boxes_meet {first second margin} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x0 - $margin <= $u1 && $u0 <= $x1 + $margin && $y0 - $margin <= $v1 && $v0 <= $y1 + $margin}]
}

# Copy a net's wire from the release database
# The database is read once more into a database of its own, whose via and pin numbers are the same.
proc restore_wire {name} {
  if {![info exists ::release_db]} {
    set ::release_db [odb::dbDatabase_create]
    odb::read_db $::release_db $::release
  }
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $wire append [[[[$::release_db getChip] getBlock] findNet $name] getWire]
  if {[wire_data $net] ne [dict get $::release_wires $name]} {
    error "the wire of $name differs from the release's after the copy"
  }
}

# Route in detail
# On a routed database the router can stop with DRT-1231 (a pin without an access point), or rework the
# pin connection of a net that the change did not touch without a message. On release 1.2 it left the
# clock trunk open that way, and routing the trunk again from scratch made it rip up four neighbours.
# An untouched net whose wire changed therefore gets its release wire back wherever no new wire comes
# within the margin, since its surroundings are then those of the release. Such nets near a new wire,
# and those that DRT-1231 names, lose their wires and the router runs again.
set route_arguments [list -output_drc $reports/8_meco_drc.rpt -output_maze $results/8_meco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
set margin [dbu 1.0]
set rerouted $touched_nets
set restored [dict create]
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set text [utl::teeStringEnd]
  set stuck {}
  if {$failed} {
    set errors [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $text]
    if {![llength $errors]} {
      error "detailed route failed on attempt $attempt: $message"
    }

    # Find the nets that the errors name
    foreach line $errors {
      set detail [string trimright [regsub {^\[ERROR DRT-1231\] } $line ""] .]
      foreach word [regexp -all -inline {[^\s(),:]+} $detail] {
        set net [[block] findNet $word]
        set iterm [[block] findITerm $word]
        if {$net eq "NULL" && $iterm ne "NULL"} {
          set net [$iterm getNet]
        }
        if {$net ne "NULL" && [dict exists $release_wires [$net getName]] \
              && ![dict exists $rerouted [$net getName]]} {
          lappend stuck [$net getName]
        }
      }
    }
    set stuck [lsort -unique $stuck]
    if {![llength $stuck]} {
      error "detailed route stopped with DRT-1231 on no net that can be rerouted:\n[join $errors \n]"
    }
    puts "Attempt $attempt stopped with DRT-1231 on [llength $stuck] nets: [join $stuck { }]"
  } else {

    # Find the untouched nets whose wires changed
    set reworked {}
    dict for {name data} $release_wires {
      if {![dict exists $rerouted $name] && [wire_data [[block] findNet $name]] ne $data} {
        lappend reworked $name
      }
    }
    if {![llength $reworked]} break

    # Restore those that no new wire comes near
    set new_boxes {}
    foreach name [dict keys $rerouted] {
      set box [wire_box [wire_data [[block] findNet $name]]]
      if {$box ne ""} {
        lappend new_boxes $box
      }
    }
    set count 0
    foreach name $reworked {
      set box [wire_box [dict get $release_wires $name]]
      set clear [expr {$box ne ""}]
      foreach other $new_boxes {
        if {$clear && [boxes_meet $box $other $margin]} {
          set clear 0
        }
      }
      if {$clear} {
        restore_wire $name
        dict set restored $name 1
        incr count
      } else {
        lappend stuck $name
        dict unset restored $name
      }
    }
    puts "Attempt $attempt reworked [llength $reworked] nets that the change did not touch:\
      [join [lrange $reworked 0 19] { }]"
    puts "  restored the release wires of $count, routing [llength $stuck] again"
    if {![llength $stuck]} break
  }
  if {$attempt == 4} {
    error "detailed route still reworks or stops on untouched nets after $attempt attempts"
  }
  destroy_wires $stuck
  foreach name $stuck {
    dict set rerouted $name 1
  }
}
puts "Detailed route ended on attempt $attempt after [expr {[clock seconds] - $start}] s, with new wires\
  for [dict size $touched_nets] touched nets and [expr {[dict size $rerouted] - [dict size $touched_nets]}]\
  others, and release wires restored on [dict size $restored] nets"
puts "Nets with new wires: [join [lrange [dict keys $rerouted] 0 49] { }]"

puts "Detailed route violations: [route_violations $reports/8_meco_drc.rpt]"
puts "Antenna violations: [check_antennas -report_file $reports/8_meco_antennas.rpt]"

# Place fill, which must find no gap
set count [llength [[block] getInsts]]
filler_placement $::env(FILLER_CELLS)
set added [expr {[llength [[block] getInsts]] - $count}]
if {$added} {
  error "the filler placement added $added cells, so the rows were not full"
}
puts "Filler placement added no cell"
check_placement -verbose

# Check that every instance kept its master and place
set final_places [instance_places]
set changes {}
dict for {name place} $release_places {
  if {![dict exists $final_places $name]} {
    lappend changes "$name is gone"
  } elseif {[dict get $final_places $name] ne $place} {
    lappend changes "$name was $place and is [dict get $final_places $name]"
  }
}
dict for {name place} $final_places {
  if {![dict exists $release_places $name]} {
    lappend changes "$name is new: $place"
  }
}
if {[llength $changes]} {
  error "the ECO changed [llength $changes] instances:\n[join [lrange $changes 0 49] \n]"
}
puts "Instances: [dict size $final_places], each with its release master and place"

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_stage 8_meco
