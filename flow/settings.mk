# Cabourg-CRE physical settings

# Floorplan
# The outline is sized for the cell area expected after routing: synthesized area times the growth,
# plus the spare reserve and the macros, at the target utilization. Run release-1.4a routed
# 5,018.4 um2 of cells, spares and taps included, from 4,191.1 um2 synthesized, and read 52.09% on
# the outline of growth 1.197, which counts the spares twice. Growth 1.175 gives 52.8% for the same
# cells and leaves 1.3% for more. Releases 1.1 to 1.3 used 1.197, release 1.0 1.264.
export CORE_UTILIZATION = 53
export CELL_AREA_GROWTH = 1.175
export OUTLINE_ASPECT = 1.3
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 24.0
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Power grid
# The macros along the west edge drew their current through the M7 and M8 straps, which left 2.6%
# of static drop at 21.6 um on M8 and M9. Halving the M7, M8 and M9 pitch gave 1.3% on the same
# routed layout.
export PDN_PITCH_M5_M6 = 5.4
export PDN_PITCH_M7 = 5.4
export PDN_PITCH_M8_M9 = 10.8
export PDN_PITCH_MACRO = 2.16
export SUPPLY_PIN_LAYER = M9

# Scan
export SCAN_CHAINS = 8
export SCAN_FLOP = SDFHx1
export SCAN_ENABLE_FANOUT = 24

# SRAM port gates
export SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_L

# Spare cells
# Each cluster holds one cell of each kind, in LVT, with a tie cell of its own. The dense pattern
# serves the lanes, select and context, the sparse one the rest, and a cluster is added wherever a
# free place of the core would lie beyond the sparse reach. The outline reserves their area as a
# share of the cell area.
export SPARE_PREFIX = spare
export SPARE_VT = L
export SPARE_CELLS = inv INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 \
                     ao22 AO22x1 bufx2 BUFx2 bufx6f BUFx6f sdfh SDFHx1 icg ICGx2
export SPARE_DENSE_UNITS = g_group u_select u_context
export SPARE_REACH_DENSE = 10.8
export SPARE_REACH_SPARSE = 11.34
export SPARE_BIN = 4.32
export SPARE_AREA_SHARE = 2.5

# Placement
export PLACE_DENSITY = 0.60
export WIRE_RC_CLOCK_LAYER = M5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
