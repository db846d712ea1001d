# meco-2: unload the select net of release 1.4's worst setup path
# The worst setup path at SS (+10.4 ps) runs from g_group[1].g_lane[2] key[0] to u_select's
# g_group[1] minimum_key[7] through place3351 (BUFx3), which drives 25 loads (20.2 fF) with 79.0 ps
# of slew and reaches the critical loads 15 um south of it with 91.1 ps. Its nine loads north of
# y = 53 um have 33 to 44 ps of setup slack, and they move behind the BUFx6f of spare cluster c37,
# 10 um from place3351, which place3351 drives. At placement estimates this gained the path 8.4 ps;
# fed from the cell ahead of place3351 instead, the spare cost the path 1.9 ps.
spare spare_c37_bufx6f
net meco2_minimum_key_north
disconnect spare_c37_bufx6f/A
connect spare_c37_bufx6f/A net3351
connect spare_c37_bufx6f/Y meco2_minimum_key_north

# Move the northern loads
disconnect _41099_/B
connect _41099_/B meco2_minimum_key_north
disconnect _41095_/B
connect _41095_/B meco2_minimum_key_north
disconnect _41091_/B
connect _41091_/B meco2_minimum_key_north
disconnect _41087_/B
connect _41087_/B meco2_minimum_key_north
disconnect _41082_/B
connect _41082_/B meco2_minimum_key_north
disconnect _41078_/B
connect _41078_/B meco2_minimum_key_north
disconnect _41074_/B
connect _41074_/B meco2_minimum_key_north
disconnect _41070_/B
connect _41070_/B meco2_minimum_key_north
disconnect _41016_/B
connect _41016_/B meco2_minimum_key_north
