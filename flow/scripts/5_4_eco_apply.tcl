# Vt swaps of the ECO

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_db $results/5_3_fill.odb

# Swap each listed cell
# The list holds the cell, the master it must have now and the master it gets.
set list_file [open $::env(OBJECTS)/5_4_eco_swaps.txt]
set count 0
while {[gets $list_file line] >= 0} {
  lassign $line name original replacement
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "the swap list names $name, which the database does not hold"
  }
  if {[[$inst getMaster] getName] ne $original} {
    error "$name is a [[$inst getMaster] getName], not the $original of the swap list"
  }
  set master [[ord::get_db] findMaster $replacement]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "$replacement does not fit in place of $original"
  }
  $inst swapMaster $master
  incr count
}
close $list_file
puts "Swapped $count cells"

write_stage 5_4_eco
