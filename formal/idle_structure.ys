# Idle-lane structure against release 1.4

# Read both tops with the macros and clock gate cells as black boxes
read_verilog -lib fakeram7_256x32.v fakeregfile_64x64.v fakeregfile_128x64.v icg_model.v
read_slang new/*.sv --top cabourg_cre
read_slang release/*.sv --top release_cabourg_cre

# Flatten both into plain registers and gates
proc
setattr -mod -unset top cabourg_cre release_cabourg_cre
flatten
memory_map
opt_clean

# Match the nets by name and prove each match from the matches before it
equiv_make release_cabourg_cre cabourg_cre idle_equiv
hierarchy -top idle_equiv
equiv_struct
equiv_simple -seq 2
tee -o equiv_status.txt equiv_status
