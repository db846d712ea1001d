# Cabourg-CRE back-end settings

# Clock tree
# The tree stage sizes each leaf to the first kind of CTS_SIZES that may drive its load (fF): BUFx6f up
# to the load at which its delay at SS is 5 ps over BUFx16f's, then BUFx12f, which is as fast as
# BUFx16f up to 50 fF for less power (SS Liberty, 25 ps at the input). The buffers above the leaves
# take BUFx12f up to 30 fF, where its output slew at SS stays within 5 ps of BUFx16f's.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_SIZES = BUFx6f_ASAP7_75t_L 20 BUFx12f_ASAP7_75t_L 50 BUFx16f_ASAP7_75t_L 1000
export CTS_TREE_SIZES = BUFx12f_ASAP7_75t_L 30 BUFx16f_ASAP7_75t_L 1000
export CTS_PARENT_LEAVES = 8
export CTS_PARENT_LOAD = 40
export CTS_SINK_CLUSTER_SIZE = 20
export CTS_SINK_CLUSTER_DIAMETER = 40
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_LEAF_DISTANCE = 10
export CTS_BALANCE_TOLERANCE = 10
export CTS_BALANCE_PASSES = 12

# SRAM clocks
# Each SRAM is clocked from a level of the register tree that gives its inputs this hold slack at the
# fast corner, while its inputs keep the setup guard at the slow corner, its outputs the hold guard,
# and the sinks this much room under the skew limit. release-1.1a kept 8 ps at the tree and read
# 92.5 ps of skew once routed, where an SRAM stood 72 ps before the latest register at the tree.
export SRAM_HOLD_TARGET = 10
export SRAM_SETUP_GUARD = 60
export SRAM_OUTPUT_HOLD_GUARD = 20
export SRAM_SKEW_GUARD = 30

# Input-port registers
# The registers within two cells of a data input are clocked from a leaf of their own, fed this many
# levels above their old leaf, where the old leaf's parent stands within the reach (um) of them. The
# port leaves are BUFx12f, the fastest kind for their load. A gated branch of port registers alone
# is balanced to the lead (ps) before the free registers.
export CTS_PORT_INPUTS = node_valid node_data* luma_valid luma_data* depth_valid depth_data*
export CTS_PORT_DEPTH = 2
export CTS_PORT_LEAD_LEVELS = 1
export CTS_PORT_REACH = 20
export CTS_PORT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_PORT_BRANCH_LEAD = 20

# Scan order after the tree
# A scan link longer than this gets its own buffer, so that its wire does not load a function path.
export SCAN_LINK_BUFFER_DISTANCE = 20
export SCAN_LINK_BUFFER = BUFx2_ASAP7_75t_R

export CLOCK_INSERTION_LIMIT = 350
export CLOCK_SKEW_LIMIT = 80
export CLOCK_SLEW_LIMIT = 60

# Timing repair
# A setup margin of 10 ps stopped repair on the tree of route-3 at -15.8 ps, against -1.0 ps with
# none. On release-1.0 the routed hold slack at FF of 1,569 endpoints under 15 ps at global route was
# 0.3 ps worse at the median and 4.9 ps worse at the 5th percentile, so a margin of 5 ps covered 95%
# of them. In trial spares-1 that margin alone called for 392 hold cells on function paths (238 in
# release 1.2) that lacked no delay at sign-off, so the margin is 3 ps and the ECO on the routed
# database swaps Vt on the rest.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 3

# Setup repair may swap the scan flop between its Vt flavours, of one footprint. In gates-1 the worst
# paths at global route (-38.8 ps) started at LVT product flops of the COST stage, which only the
# routed ECO could speed.
export SETUP_FLOP_CELLS = SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL

# Hold repair may use the kit's delay cells, which the platform bars with its other weak cells. At
# the fast corner HB4xp67 gives about 38 ps in 0.102 um2, twice the delay per area of BUFx2.
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# A listed register with at least CLONE_FANOUT loads and a failing path is cloned so that no copy
# drives more than CLONE_LOADS. At 25 or 26 loads over up to 31 x 27 um, an SDFHx1 copy was
# estimated at 289 to 301 ps of slew at SS after placement and read up to 317.9 ps once routed.
export CLONE_REGISTERS = u_select.bin_pass* g_group*.u_lane.lambda_bin*
export CLONE_FANOUT = 48
export CLONE_LOADS = 20

# Slew and capacitance repair aims this many percent under the limit (320 ps at SS, so 272 ps)
# Routed slews of release 1.2 came out up to 6% above the placement estimates on the same nets, and
# repair had left every one of them under the limit alone.
export SLEW_MARGIN = 15

# Hold repair on the routed database
# The ECO times the same extraction as sign-off, which agreed with it to 0.1 ps on route-4. A cell is
# swapped to a slower Vt only while its worst setup slack stays above the guard.
export ECO_HOLD_MARGIN = 2
export ECO_SETUP_GUARD = 30

# The ECO then speeds one cell of each setup path under the margin by one Vt, the launching flop first
# and then the slowest gate, while the hold paths through that cell keep the guard. Hold repair leaves
# a flop's scan path about 8 ps above zero at FF, hence a guard below that. The margin is the setup
# target at SS of release 1.4, which run release-1.4a missed at +6.8 ps with a margin of 2 ps.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_GUARD = 5

# Each setup pass speeds one cell of each late path, so a stage whose endpoint has many launching
# flops needs a pass for each. In the trial of the SRAM port gates all ten passes still swapped a
# product flop of the COST stage, and setup at SS ended at -1.1 ps.
export ECO_SETUP_PASSES = 40

# Global and detailed routing
export ROUTE_ADJUST_M2 = 0.30
export ROUTE_ADJUST_M3 = 0.25
export ROUTE_ADJUST_UPPER = 0.20
export ANTENNA_ITERATIONS = 3
export DETAILED_ROUTE_ITERATIONS = 64

# Filler cells
# The filler placer needs fill for the implant of every Vt flavour (DPL-0050), so all three are
# listed. The Vt mix leaves fill and decap out.
export FILLER_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                      DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                      FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
                      DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
                      FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
                      DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
