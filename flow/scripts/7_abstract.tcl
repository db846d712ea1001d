# Abstract LEF of the block

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_db $::env(VIEW_DB)

# Cover every layer that the block uses
# The block routes its signals on M1 to M7 and its grid on M8 and M9, so the top must route nothing across
# it. Only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
puts "Wrote $::env(VIEWS)/$design.lef"
