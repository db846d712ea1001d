# meco-1: split the worst data slew net of release 1.3
# The copy u_select.bin_pass[0]$_SDFF_PP0__clone1 (SDFHx1) drives 21 loads from 46.7 to 60.8 um in y
# and reads 259.7 ps at SS. Its eleven loads north of the register, all with about 475 ps of setup
# slack, move behind the BUFx6f of spare cluster c11, 2 to 6 um from them.
spare spare_c11_bufx6f
net meco1_bin_pass0_north
disconnect spare_c11_bufx6f/A
connect spare_c11_bufx6f/A u_select.bin_pass\[0\]$_SDFF_PP0__clone1_qn
connect spare_c11_bufx6f/Y meco1_bin_pass0_north

# Move the northern loads
disconnect _41991_/A
connect _41991_/A meco1_bin_pass0_north
disconnect _41934_/A
connect _41934_/A meco1_bin_pass0_north
disconnect _42000_/A
connect _42000_/A meco1_bin_pass0_north
disconnect _41979_/A1
connect _41979_/A1 meco1_bin_pass0_north
disconnect _42009_/A1
connect _42009_/A1 meco1_bin_pass0_north
disconnect _51206_/A1
connect _51206_/A1 meco1_bin_pass0_north
disconnect _41915_/A1
connect _41915_/A1 meco1_bin_pass0_north
disconnect _42008_/A
connect _42008_/A meco1_bin_pass0_north
disconnect _41914_/A
connect _41914_/A meco1_bin_pass0_north
disconnect _41977_/A
connect _41977_/A meco1_bin_pass0_north
disconnect _51205_/A
connect _51205_/A meco1_bin_pass0_north
