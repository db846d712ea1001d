# Layout boxes for the pictures

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
puts "save_image: reading [$block getName] from $::env(ODB)"

proc write_box {out record box} {
  puts $out "$record [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set insts [$block getInsts]
source [file join [file dirname [info script]] unit_labels.tcl]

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

# Mark the spares that a change file takes
if {[info exists ::env(MARKED)] && $::env(MARKED) ne ""} {
  set change [open $::env(MARKED)]
  foreach line [split [read $change] "\n"] {
    if {[lindex $line 0] eq "spare"} {
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        error "[lindex $line 1] of $::env(MARKED) is not in the database"
      }
      write_box $out "marked [$inst getName]" [$inst getBBox]
    }
  }
  close $change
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
