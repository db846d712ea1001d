# Abstract LEF of the block

source $::env(PROJECT_DIR)/flow/scripts/flow_utils.tcl

read_db $::env(VIEW_DB)

# Cover every layer that the block uses
# The block routes its signals on M1 to M7 and its grid on M8 and M9, so the top must route nothing across
# it. Only the pins stay open.
# The bloated shapes end at the highest wire, so an obstruction over the whole die on every metal
# layer keeps the empty strip along the north edge closed too. It is not written to the database.
set die [[block] getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
puts "Wrote $::env(VIEWS)/$design.lef"
