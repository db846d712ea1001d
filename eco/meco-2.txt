# meco-2: clock four output registers of release 1.4 one level earlier
# The sign-off command's port skew at SS fails on release 1.4 by 0.1 ps: u_select.result_fields[77],
# [68] and [51] are clocked 42.2 ps after the mean arrival (at most 42.085 ps), on the leaf
# clkbuf_4_14__f_u_select.clk_output, whose fifteen registers all lie 42 ps late. The BUFx6f of spare
# cluster c78, 2 um from them, is fed from the root net of the select unit's output branch, one level
# above that leaf's parent, and takes the clock pins of [77], [68], [51] and [150], which keep 15.8 to
# 16.8 ps of hold at FF on the paths they launch. At placement estimates they move 22 ps earlier at
# SS and the leaf's other eleven registers 3 ps. Three others of the leaf would keep only 1.3 to
# 3.2 ps of hold at FF on that feed, so they stay.
spare spare_c78_bufx6f
net meco2_result_clock
disconnect spare_c78_bufx6f/A
connect spare_c78_bufx6f/A clknet_0_u_select.clk_output
connect spare_c78_bufx6f/Y meco2_result_clock

# Move the four clock pins
disconnect u_select.result_fields\[77\]$_SDFF_PN1_/CLK
connect u_select.result_fields\[77\]$_SDFF_PN1_/CLK meco2_result_clock
disconnect u_select.result_fields\[68\]$_SDFF_PN1_/CLK
connect u_select.result_fields\[68\]$_SDFF_PN1_/CLK meco2_result_clock
disconnect u_select.result_fields\[51\]$_DFF_P_/CLK
connect u_select.result_fields\[51\]$_DFF_P_/CLK meco2_result_clock
disconnect u_select.result_fields\[150\]$_DFF_P_/CLK
connect u_select.result_fields\[150\]$_DFF_P_/CLK meco2_result_clock
