{
  "top": "cabourg_cre",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_2p_64x64.sv",
    "rtl/cre_sram_2p_128x64.sv",
    "rtl/cre_sram_1p_256x32.sv",
    "rtl/cre_bin_cost_rom.sv",
    "rtl/cre_node_buffer.sv",
    "rtl/cre_issue.sv",
    "rtl/cre_param.sv",
    "rtl/cre_luma_map.sv",
    "rtl/cre_depth_line.sv",
    "rtl/cre_context.sv",
    "rtl/cre_cost_lane.sv",
    "rtl/cre_select.sv",
    "rtl/cabourg_cre.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cabourg_cre_tb",
    "files": ["tb/cre_tb_reference_pkg.sv", "tb/cre_tb_stimulus_pkg.sv", "tb/cabourg_cre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=param_behind +seed=3",
      "+test=edges +seed=4",
      "+test=no_split_rate +seed=5",
      "+test=cclm +seed=6",
      "+test=borders +seed=7",
      "+test=tt_part +seed=8",
      "+test=vectors",
      "+test=reset +seed=10",
      "+test=reset_burst +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cre_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cabourg_cre_func.sdc"]},
  "goal": {"figure": "bench_ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
