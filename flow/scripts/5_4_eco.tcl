# Hold and setup repair on the routed database

source $::env(PROJECT_DIR)/flow/scripts/4_corners.tcl

# Read the filled database at three corners
# Sign-off also judges hold at the typical corner, so the ECO times it too.
read_db $results/5_3_fill.odb
read_corner_libraries {slow typical fast}

# Extract the routed wires
# Extraction drops the router's patches from the database, so this session only chooses the swaps.
# 5_4_eco_apply.tcl makes them on a fresh copy of the filled database.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS)/5_4_eco.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(OBJECTS)/5_4_eco.spef
}
read_constraints_after_tree

proc report_eco_slack {title} {
  puts "\n==== $title"
  foreach corner {slow typical fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner] 0] slack]
    puts [format "Corner %-8s setup %7.1f ps   hold %7.1f ps" $corner $setup $hold]
  }
}
report_eco_slack "Slack before the ECO"

# Give the next slower or faster Vt of the same cell, or nothing
# The three flavours share one footprint and pin layout, so a swap needs no new routing.
proc other_vt {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set next [dict get {slower {SL L L R R ""} faster {R L L SL SL ""}} $direction]
  set flavour [dict get $next $flavour]
  if {$flavour eq ""} {
    return ""
  }
  set other [[ord::get_db] findMaster ${stem}$flavour]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return ""
  }
  return $other
}

proc worst_slack_of {inst property {direction output}} {
  set worst ""
  set filter [expr {$direction eq "any" ? "" : "-filter {direction == $direction}"}]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] {*}$filter] {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slow the cells of each short hold path, launch side first
# A cell is swapped only while its worst setup slack stays above the guard, and each pass times the
# design again before choosing more.
set margin $::env(ECO_HOLD_MARGIN)
set guard $::env(ECO_SETUP_GUARD)
set swaps {}
for {set pass 1} {$pass <= 10} {incr pass} {
  set chosen 0
  set short 0
  foreach corner {fast typical slow} {

    # Read the paths before any swap, which leaves them stale
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
      set cells {}
      foreach point [get_property $path_end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          lappend cells [sta::sta_to_db_inst $cell]
        }
      }
      lappend paths [list $endpoint $cells]
    }
    incr short [llength $paths]

    foreach path $paths {
      lassign $path endpoint cells
      foreach inst $cells {
        if {$inst eq $endpoint || [dict exists $swaps [$inst getName]] || [$inst isDoNotTouch]} continue
        set slower [other_vt [$inst getMaster] slower]
        set setup [worst_slack_of $inst slack_max]
        if {$slower eq "" || $setup eq "" || $setup < $guard} continue
        dict set swaps [$inst getName] [list [[$inst getMaster] getName] [$slower getName]]
        $inst swapMaster $slower
        incr chosen
        break
      }
    }
  }
  puts "Pass $pass: $short short hold paths, $chosen cells swapped"
  if {$chosen == 0} break
}

# Undo a swap that any late path cannot afford
foreach name [dict keys $swaps] {
  set inst [[block] findInst $name]
  set setup [worst_slack_of $inst slack_max]
  if {$setup ne "" && $setup < 0} {
    lassign [dict get $swaps $name] original slower
    $inst swapMaster [[ord::get_db] findMaster $original]
    dict unset swaps $name
    puts "Kept $name at $original: setup slack [format %.1f $setup] ps after the swap"
  }
}

# Speed the slowest cell of each late path at the slow corner
# A cell is swapped to a faster Vt only while the early paths through it keep the hold guard, and
# it is never a cell that the hold passes slowed. A cell can be sped twice, RVT to LVT to SLVT.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_guard $::env(ECO_HOLD_GUARD)
set sped {}
for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
  set chosen 0
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $setup_margin]

  # Read the paths before asking for any slack, which leaves them stale
  set paths {}
  foreach path_end $path_ends {
    set endpoint [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]] getName]
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    lappend paths [list $endpoint $points]
  }

  set choices {}
  foreach path $paths {
    lassign $path endpoint points

    # Rank the cells by their delay on the path
    # The launching flop has no earlier point, so its clock-to-output ranks first. The capturing flop
    # ranks last: a faster one needs less setup time, and its hold is judged at every pin.
    set ranked {}
    set previous ""
    foreach point $points {
      lassign $point pin arrival
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "output"} {
        set delay [expr {$previous eq "" ? 1e6 : $arrival - $previous}]
        lappend ranked [list $inst $delay]
      } elseif {[$inst getName] eq $endpoint} {
        lappend ranked [list $inst 0]
      }
      set previous $arrival
    }
    set best ""
    foreach candidate [lsort -real -decreasing -index 1 $ranked] {
      set inst [lindex $candidate 0]
      set slowed [expr {[dict exists $swaps [$inst getName]] && [$inst getName] ni $sped}]
      if {$slowed || [$inst isDoNotTouch] || [other_vt [$inst getMaster] faster] eq ""} continue
      set hold [worst_slack_of $inst slack_min any]
      if {$hold ne "" && $hold >= $hold_guard} {
        set best $inst
        break
      }
    }
    if {$best ne ""} {
      dict set choices [$best getName] $best
    }
  }
  dict for {name inst} $choices {
    set faster [other_vt [$inst getMaster] faster]
    if {[dict exists $swaps $name]} {
      set original [lindex [dict get $swaps $name] 0]
    } else {
      set original [[$inst getMaster] getName]
      lappend sped $name
    }
    dict set swaps $name [list $original [$faster getName]]
    $inst swapMaster $faster
    incr chosen
  }
  puts "Setup pass $pass: [llength $paths] late paths, $chosen cells swapped"
  if {$chosen == 0} break
}

# Undo a faster swap that leaves an early path short
foreach name $sped {
  set inst [[block] findInst $name]
  set hold [worst_slack_of $inst slack_min any]
  if {$hold ne "" && $hold < $margin} {
    set original [lindex [dict get $swaps $name] 0]
    $inst swapMaster [[ord::get_db] findMaster $original]
    dict unset swaps $name
    puts "Kept $name at $original: hold slack [format %.1f $hold] ps after the swap"
  }
}
report_eco_slack "Slack after the ECO"

# List the swaps
set list_file [open $::env(OBJECTS)/5_4_eco_swaps.txt w]
utl::teeFileBegin $reports/5_4_eco.rpt
puts [format "%-64s %-26s %s" cell from to]
dict for {name masters} $swaps {
  puts $list_file [list $name {*}$masters]
  puts [format "%-64s %-26s %s" $name {*}$masters]
}
puts "[dict size $swaps] cells swapped"
foreach corner {fast typical slow} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
utl::teeFileEnd
close $list_file
