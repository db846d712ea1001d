# Scan flop replacement

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_stage 2_2_pdn

# Find the scan enable and tie the scan inputs low until the chains are stitched
set scan_enable [[[block] findBTerm scan_en] getNet]
set library [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create [block] $library scan_tie_low]
set tie_net [odb::dbNet_create [block] scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap every DFFHQN for the scan flop of the same Vt flavour
# scan_replace crashes on this platform, so the swap is done in the database. SDFH has the same
# QN = !D as DFFHQN while SE is low, so the logic function is unchanged.
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "Swapped $swapped flops for $::env(SCAN_FLOP)"

# Size the SRAM port gates
# Each gate drives one macro clock pin of about 25 fF, where the project's ICGx1 would give 200 ps
# of clock slew at the typical corner. ICGx8DC gives 28 ps, and 43 ps at the slow corner.
set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
set sized 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $gate_master
      incr sized
      break
    }
  }
}
puts "Sized $sized SRAM port gates to $::env(SRAM_GATE_CELL)"

# Stop on any SRAM clock pin that is not behind its own port gate
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver eq "" || [$driver getName] ne $::env(SRAM_GATE_CELL) || [llength [[$iterm getNet] getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not clocked by a port gate of its own"
    }
  }
}

# Keep the resizer off the tie net, which stitching removes
$tie_net setDoNotTouch 1

# Stop on any register left without a scan twin
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan replacement"
  }
}

global_connect
write_stage 3_1_scan
