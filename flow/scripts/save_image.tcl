# Placed layout outline for the picture

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

proc write_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the die, the cells by kind, the macros with their pin edge and the pins
write_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    write_box $out macro [$inst getBBox]
    continue
  }
  switch -glob $name {
    SDF* - DFF* { set kind flop }
    ICG* { set kind gate }
    TAPCELL* { set kind tap }
    BUF* - HB* { set kind buffer }
    default { set kind logic }
  }
  write_box $out $kind [$inst getBBox]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      write_box $out macro_pin [$iterm getBBox]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
      write_box $out $kind $box
    }
  }
}
close $out
