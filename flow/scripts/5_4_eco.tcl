# Hold repair on the routed database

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

# Give the next slower Vt of the same cell, or nothing
# The three flavours share one footprint and pin layout, so a swap needs no new routing.
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set name [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]
  set slower [[ord::get_db] findMaster $name]
  if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} {
    return ""
  }
  return $slower
}

proc setup_slack_of {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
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
        if {$inst eq $endpoint || [dict exists $swaps [$inst getName]]} continue
        set slower [slower_master [$inst getMaster]]
        set setup [setup_slack_of $inst]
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
  set setup [setup_slack_of $inst]
  if {$setup ne "" && $setup < 0} {
    lassign [dict get $swaps $name] original slower
    $inst swapMaster [[ord::get_db] findMaster $original]
    dict unset swaps $name
    puts "Kept $name at $original: setup slack [format %.1f $setup] ps after the swap"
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
puts "[dict size $swaps] cells swapped to a slower Vt"
foreach corner {fast typical slow} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
utl::teeFileEnd
close $list_file
