include = "signoff/cabourg_cre.limits.toml"
design = "design.json"

[vars]
results = "build/cabourg_cre/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/cabourg_cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabourg_cre_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after global placement"

[[allow]]
what = "constant_output"
names = ["result_data[175]", "result_data[176]", "result_data[177]", "result_data[178]", "result_data[179]", "result_data[180]", "result_data[181]", "result_data[182]", "result_data[183]", "result_data[184]", "result_data[185]", "result_data[186]", "result_data[187]", "result_data[188]", "result_data[189]", "result_data[190]", "result_data[191]"]
reason = "reserved bits of the result beat, 0 by the interface"
