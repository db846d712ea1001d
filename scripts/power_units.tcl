# Unit and group of every cell, for the power split

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set insts [$block getInsts]
source $::env(PROJECT_DIR)/flow/scripts/unit_labels.tcl

# Find the clock gate of each register, through the tree's repeaters
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [string map {\\ {}} [$driver getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
}

# Write one row a cell, under the name that the power report gives it
set out [open $::env(POWER_LABELS) w]
puts $out "instance\tmaster\tunit\tgroup\tclock"
foreach inst $insts {
  set name [string map {\\ {}} [$inst getName]]
  set cell_unit [expr {[info exists unit($inst)] ? $unit($inst) : "none"}]
  set cell_group [expr {[info exists group($inst)] ? $group($inst) : "none"}]
  set clock ""
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set clock [clock_source $inst]
  }
  puts $out [join [list $name [[$inst getMaster] getName] $cell_unit $cell_group $clock] \t]
}
close $out
puts "power_units: wrote [llength $insts] cells to $::env(POWER_LABELS)"
