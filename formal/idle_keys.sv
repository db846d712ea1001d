// Held-lane keys of one top

module idle_keys_proof
  import cre_pkg::*;
(
  input  logic rst_n,
  input  logic node_valid,
  input  logic [191:0] node_data,
  input  logic luma_valid,
  input  logic [31:0] luma_data,
  input  logic depth_valid,
  input  logic [63:0] depth_data,
  input  logic scan_en,
  input  logic [7:0] scan_in,

  // Context outputs toward the lanes and the select unit, which the proof
  // script connects in place of the context stage
  input  logic cut_node_enter,
  input  logic [3:0] cut_node_x4,
  input  logic [4:0] cut_node_y2,
  input  logic [1:0] cut_node_width_code,
  input  logic [2:0] cut_node_height_code,
  input  logic cut_node_last,
  input  logic [6:0] cut_node_dm,
  input  logic [3:0] cut_node_dm_equal,
  input  logic [NUM_CANDIDATES-1:0] cut_node_legal,
  input  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] cut_cost_vector,
  input  logic [NUM_CANDIDATES-1:0] cut_candidate_legal,
  input  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] cut_distortion,
  input  logic [LAMBDA_WIDTH-1:0] cut_node_lambda
);

  localparam int STAGE_BIN = 0;
  localparam int STAGE_MULTIPLY_1 = 1;
  localparam int STAGE_MULTIPLY_2 = 2;
  localparam int STAGE_COST = 3;
  localparam int STAGE_MINIMUM = 4;
  localparam int FIRST_HELD = NUM_CANDIDATES - NUM_LANES;

  logic clk;

  step_clock u_clock (
    .clk (clk)
  );

  // Build one top, release 1.4 or the design under test
`ifdef RELEASE_SIDE
  release_cabourg_cre u_dut (
`else
  cabourg_cre u_dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .node_valid   (node_valid),
    .node_data    (node_data),
    .node_ready   (),
    .luma_valid   (luma_valid),
    .luma_data    (luma_data),
    .luma_ready   (),
    .depth_valid  (depth_valid),
    .depth_data   (depth_data),
    .depth_ready  (),
    .result_valid (),
    .result_data  (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     ()
  );

  // Hold rst_n low for the first two edges, and scan_en at 0
  logic [1:0] edges = '0;
  logic cleared;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges < 2'd2) assume (!rst_n);
    assume (!scan_en);
  end

  assign cleared = edges >= 2'd2;

  // Read the pass tokens of the select unit
  logic [5:0] valid;
  logic [5:0][PASS_BITS-1:0] pass;

  assign valid = u_dut.u_select.stage_valid;
  assign pass = u_dut.u_select.stage_pass;

  // Keep the tokens in order. A later pass follows its first pass one
  // stage behind.
  always_comb begin
    if (cleared) begin
      for (int s = 0; s < 6; s++) begin
        if (valid[s]) assert (pass[s] < PASS_BITS'(NUM_PASSES));
        if (s < 5 && valid[s] && pass[s] != '0) begin
          assert (valid[s + 1]);
          assert (pass[s + 1] == pass[s] - 1'b1);
        end
      end
    end
  end

  // Follow each held lane through pass 1
  for (genvar lane = FIRST_HELD; lane < NUM_LANES; lane++) begin : g_held
    localparam int GROUP = lane / GROUP_SIZE;
    localparam int INDEX = lane % GROUP_SIZE;

    logic [LAMBDA_WIDTH-1:0] lambda_bin;
    logic [RATE_WIDTH-1:0] rate;
    logic [DISTORTION_WIDTH-1:0] distortion_bin;
    logic legal_bin;
    logic legal_multiply_1;
    logic legal_multiply_2;
    logic [KEY_WIDTH-1:0] key;

    assign lambda_bin = u_dut.g_group[GROUP].g_lane[INDEX].u_lane.lambda_bin;
    assign rate = u_dut.g_group[GROUP].g_lane[INDEX].u_lane.rate;
    assign distortion_bin = u_dut.g_group[GROUP].g_lane[INDEX].u_lane.distortion_bin;
    assign legal_bin = u_dut.g_group[GROUP].g_lane[INDEX].u_lane.legal_bin;
    assign legal_multiply_1 = u_dut.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_1;
    assign legal_multiply_2 = u_dut.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_2;
    assign key = u_dut.g_group[GROUP].g_lane[INDEX].u_lane.key;

`ifdef RELEASE_SIDE
    // Carry the idle candidate's illegal flag to the key
    always_comb begin
      if (cleared) begin
        if (valid[STAGE_MULTIPLY_1] && pass[STAGE_MULTIPLY_1] != '0) assert (!legal_bin);
        if (valid[STAGE_MULTIPLY_2] && pass[STAGE_MULTIPLY_2] != '0) assert (!legal_multiply_1);
        if (valid[STAGE_COST] && pass[STAGE_COST] != '0) assert (!legal_multiply_2);
        if (valid[STAGE_MINIMUM] && pass[STAGE_MINIMUM] != '0) assert (key == {KEY_WIDTH{1'b1}});
      end
    end
`else
    // Record the BIN registers one cycle back
    logic [LAMBDA_WIDTH-1:0] previous_lambda_bin;
    logic [RATE_WIDTH-1:0] previous_rate;
    logic [DISTORTION_WIDTH-1:0] previous_distortion_bin;
    logic previous_legal_bin;

    always_ff @(posedge clk) begin
      previous_lambda_bin <= lambda_bin;
      previous_rate <= rate;
      previous_distortion_bin <= distortion_bin;
      previous_legal_bin <= legal_bin;
    end

    // Load BIN in pass 0 and keep it in pass 1
    logic bin_enable;

    assign bin_enable = u_dut.g_group[GROUP].g_lane[INDEX].bin_enable;

    always_comb begin
      if (cleared && valid[STAGE_BIN]) begin
        if (pass[STAGE_BIN] == '0) assert (bin_enable);
        else assert (!bin_enable);
      end
    end

    // Record the gate enables of the last four cycles
    logic [3:0] bin_history;
    logic [3:0] multiply_1_history;
    logic [3:0] multiply_2_history;
    logic [3:0] cost_history;

    always_ff @(posedge clk) begin
      bin_history <= {bin_history[2:0], u_dut.g_group[GROUP].g_lane[INDEX].u_gate_bin.u_icg.ENA};
      multiply_1_history <= {multiply_1_history[2:0], u_dut.g_group[GROUP].u_gate_multiply_1.u_icg.ENA};
      multiply_2_history <= {multiply_2_history[2:0], u_dut.g_group[GROUP].u_gate_multiply_2.u_icg.ENA};
      cost_history <= {cost_history[2:0], u_dut.g_group[GROUP].u_gate_cost.u_icg.ENA};
    end

    // Close BIN four cycles before MIN of pass 1, and open MUL1, MUL2 and
    // COST for both passes, as formal/idle_repeat.sv assumes
    always_comb begin
      if (cleared && valid[STAGE_MINIMUM] && pass[STAGE_MINIMUM] != '0) begin
        assert (!bin_history[3]);
        assert (multiply_1_history[3] && multiply_1_history[2]);
        assert (multiply_2_history[2] && multiply_2_history[1]);
        assert (cost_history[1] && cost_history[0]);
      end
    end

    // Keep the BIN registers through pass 1
    always_comb begin
      if (cleared) begin
        if (valid[STAGE_MULTIPLY_1] && pass[STAGE_MULTIPLY_1] != '0) begin
          assert (lambda_bin == previous_lambda_bin);
          assert (rate == previous_rate);
          assert (distortion_bin == previous_distortion_bin);
          assert (legal_bin == previous_legal_bin);
        end
      end
    end
`endif
  end

endmodule
