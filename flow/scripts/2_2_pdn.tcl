# Power grid

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_stage 2_1_floorplan

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_PITCH_M5_M6) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_PITCH_M5_M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_PITCH_M7) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch $::env(PDN_PITCH_M8_M9) -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.5 -pitch $::env(PDN_PITCH_M8_M9) -offset 3.0

# Connect the core layers
# The default via arrays break the V6 and V8 spacing rules, so those cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap every SRAM down to its M4 supply pins
set sram_masters {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_PITCH_MACRO) -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
# M8 and M9 carry no resistance in the platform's RC file, which stops the grid analysis.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  foreach iterm [[[block] findNet $net] getITerms] {
    incr supply_pins($net)
  }
  if {![check_power_grid -net $net -error_file $reports/2_2_pdn_$net.rpt]} {
    error "the $net grid leaves supply pins unconnected (see $reports/2_2_pdn_$net.rpt)"
  }
  puts "$net: $supply_pins($net) supply pins on one connected grid"
}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[$mterm getName] is not connected"
    }
  }
}

write_stage 2_2_pdn
