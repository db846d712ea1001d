# Cabourg-CRE back-end settings

# Clock tree
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_SINK_CLUSTER_SIZE = 20
export CTS_SINK_CLUSTER_DIAMETER = 40
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE = 10
export CTS_BALANCE_PASSES = 12
export CLOCK_INSERTION_LIMIT = 350
export CLOCK_SKEW_LIMIT = 80
export CLOCK_SLEW_LIMIT = 60

# Timing repair
# A setup margin of 10 ps stopped repair on the tree of route-3 at -15.8 ps, against -1.0 ps with
# none. Sign-off read hold 2.4 ps worse than the flow at FF in route-3, hence the hold margin of 8 ps.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 8
export CLONE_REGISTERS = u_select.bin_pass* g_group*.u_lane.lambda_bin*
export CLONE_FANOUT = 48

# Hold repair on the routed database
# The ECO times the same extraction as sign-off, which agreed with it to 0.1 ps on route-4. A cell is
# swapped to a slower Vt only while its worst setup slack stays above the guard.
export ECO_HOLD_MARGIN = 2
export ECO_SETUP_GUARD = 30

# The ECO then speeds one cell of each setup path under the margin by one Vt, the launching flop first
# and then the slowest gate, while the hold paths through that cell keep the guard. Hold repair leaves
# a flop's scan path about 8 ps above zero at FF, hence a guard below that.
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_GUARD = 5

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
