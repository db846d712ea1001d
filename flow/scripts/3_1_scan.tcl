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
