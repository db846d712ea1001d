# Unit and group of each cell

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Pass the unit of each cell in front on to its unlabelled drivers or loads, one level at a time
proc spread_units {front direction} {
  global unit
  set labelled 0
  set near [expr {$direction eq "drivers" ? "isInputSignal" : "isOutputSignal"}]
  set far [expr {$direction eq "drivers" ? "isOutputSignal" : "isInputSignal"}]
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm $near] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[$other $far] && ![info exists unit($neighbour)]} {
            set unit($neighbour) $unit($inst)
            lappend next $neighbour
            incr labelled
          }
        }
      }
    }
    set front $next
  }
  return $labelled
}

# Name the units from the registers and macros
# Synthesis flattens the design, so only these keep the instance name of their unit. Synthesized
# logic (_1234_) has none, and cells added by the flow carry the name of the step that added them.
set named {}
foreach inst $insts {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } elseif {[string match $::env(SPARE_PREFIX)_c* $name]} {
    set group($inst) spare_cell
  } elseif {[drives_clock $inst]} {
    set group($inst) clock_tree
    set unit($inst) clock_tree
  } elseif {[regexp {^([A-Za-z]\w*(\\\[\d+\\\])?)[./]} $name -> prefix]} {
    set unit($inst) [string map {\\ {}} $prefix]
    set group($inst) $unit($inst)
    lappend named $inst
  } elseif {[regexp {^hold\d} $name]} {
    set group($inst) hold_buffer
  } elseif {![regexp {^_\d+_$|\$} $name]} {
    set group($inst) added_cell
  }
}
puts "unit_labels: [llength $named] cells named by unit in [llength $insts] instances"

# Give logic the unit of the registers it feeds, or failing that of its drivers
# Buffers added by the flow pass the unit on, so logic behind a hold buffer is still found.
set backward [spread_units $named drivers]
set labelled {}
foreach inst $insts {
  if {[info exists unit($inst)]} {
    lappend labelled $inst
  }
}
set forward [spread_units $labelled loads]
puts "unit_labels: $backward cells labelled from their loads, $forward from their drivers"
foreach inst $insts {
  if {![info exists group($inst)] && [info exists unit($inst)]} {
    set group($inst) $unit($inst)
  }
}
