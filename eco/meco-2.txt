# meco-2: unload the select net of release 1.4's worst setup path
# The worst setup path at SS (+6.8 ps) runs from g_group[1].g_lane[0] key[7] to u_select's
# g_group[1] minimum_key[7] through place3317 (BUFx6f), which drives 26 loads (18.4 fF) with 45.8 ps
# of slew. Its eleven loads north of y = 53 um have 45 to 56 ps of setup slack, and they move behind
# the BUFx6f of spare cluster c38, 8.5 um from place3317, so that place3317 drives the fifteen loads
# of the critical minimum_key bits and the spare's input. Feeding the spare from the NOR3x1 ahead of
# place3317 instead cost the worst path 5.7 ps at placement estimates, against a gain of 4.6 ps here.
spare spare_c38_bufx6f
net meco2_minimum_key_north
disconnect spare_c38_bufx6f/A
connect spare_c38_bufx6f/A net3317
connect spare_c38_bufx6f/Y meco2_minimum_key_north

# Move the northern loads
disconnect _51467_/B
connect _51467_/B meco2_minimum_key_north
disconnect _41110_/B1
connect _41110_/B1 meco2_minimum_key_north
disconnect _41100_/B1
connect _41100_/B1 meco2_minimum_key_north
disconnect _41096_/B1
connect _41096_/B1 meco2_minimum_key_north
disconnect _41092_/B1
connect _41092_/B1 meco2_minimum_key_north
disconnect _41088_/B1
connect _41088_/B1 meco2_minimum_key_north
disconnect _41084_/B1
connect _41084_/B1 meco2_minimum_key_north
disconnect _41079_/B1
connect _41079_/B1 meco2_minimum_key_north
disconnect _41075_/B1
connect _41075_/B1 meco2_minimum_key_north
disconnect _41071_/B1
connect _41071_/B1 meco2_minimum_key_north
disconnect _41066_/B1
connect _41066_/B1 meco2_minimum_key_north
