# Layout boxes for the pictures

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
puts "save_image: reading [$block getName] from $::env(ODB)"

proc write_box {out record box} {
  puts $out "$record [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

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
set insts [$block getInsts]
set named {}
foreach inst $insts {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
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
puts "save_image: [llength $named] cells named by unit in [llength $insts] instances"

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
puts "save_image: $backward cells labelled from their loads, $forward from their drivers"
foreach inst $insts {
  if {![info exists group($inst)] && [info exists unit($inst)]} {
    set group($inst) $unit($inst)
  }
}

# Write the die, the core, the cells by kind and group, and the macros with their pins
# Fillers and decaps are left out, as they would only hide the empty rows.
puts $out "design [$block getName] [file tail $::env(ODB)]"
write_box $out die [$block getDieArea]
write_box $out core [$block getCoreArea]
foreach inst $insts {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock]} {
    write_box $out "macro [string map {\\ {}} [$inst getName]] [$master getName]" [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        write_box $out macro_pin [$iterm getBBox]
      }
    }
    continue
  }
  switch -glob [$master getName] {
    SDF* - DFF* { set kind flop }
    ICG* { set kind gate }
    TAPCELL* { set kind tap }
    BUF* - HB* { set kind buffer }
    default { set kind logic }
  }
  set cell_group [expr {[info exists group($inst)] ? $group($inst) : "none"}]
  write_box $out "cell $kind $cell_group" [$inst getBBox]
}

# Write the pins and the straps
foreach bterm [$block getBTerms] {
  set role signal
  if {[$bterm getSigType] in {POWER GROUND}} {
    set role supply
  } elseif {[[$bterm getNet] getSigType] eq "CLOCK"} {
    set role clock
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $out "pin [$bterm getName] $role" $box
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"} {
        write_box $out "strap [[$wire getTechLayer] getName] [$net getName]" $wire
      }
    }
  }
}
close $out
puts "save_image: wrote $::env(BOXES)"
