# Detailed placement

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_stage 3_3_stitch
read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
set_parasitics_model
set_excluded_cells
check_constrained

# Buffer the ports, then repair slew and capacitance
estimate_parasitics -placement
buffer_ports
repair_design
report_floating_nets -verbose

# Repair setup on the estimated wires
# Weak drivers left by synthesis (x1 flops on seven loads) cost up to 80 ps on the lane multipliers.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone"

# Turn the read-port keep-outs soft
# The legalizer takes a partial blockage as a full one and fails the end cells inside it. Global
# placement has already spread the cells, and repair buffers may still go there.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    $blockage setSoft
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_design_area

global_connect
write_stage 3_4_dplace
