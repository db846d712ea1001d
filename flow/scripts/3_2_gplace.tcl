# Global placement

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_stage 3_1_scan
read_constraints $::env(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
set_parasitics_model
set_excluded_cells

# Drop the synthesis buffers, which the placer's own buffering replaces
remove_buffers

# Keep the placer's buffering off the scan enable
# Its timing-driven repair buffers a net along the Steiner tree, which turned the 4,600 loads of
# scan_en into a chain of 40 buffers (1.7 ns). Stitching builds its tree from the chains instead.
set scan_enable [[[block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1

# Place with timing and routability driving the density
source $::env(PLATFORM_DIR)/fastroute.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -force_center_initial_place
$scan_enable setDoNotTouch 0

estimate_parasitics -placement
report_wns
report_tns

write_stage 3_2_gplace
