// Idle-lane miter against release 1.4

module idle_lanes_miter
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

  // Context outputs toward the lanes and the select unit. The proof script
  // drives these nets of both tops from here, so the context stage and the
  // units before it drop out.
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

  // Clock both tops from the solver steps
  logic clk;

  step_clock u_clock (
    .clk (clk)
  );

  // Build the new top and release 1.4 on the same ports
  logic new_node_ready;
  logic new_luma_ready;
  logic new_depth_ready;
  logic new_result_valid;
  logic [191:0] new_result_data;
  logic [7:0] new_scan_out;

  cabourg_cre u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .node_valid   (node_valid),
    .node_data    (node_data),
    .node_ready   (new_node_ready),
    .luma_valid   (luma_valid),
    .luma_data    (luma_data),
    .luma_ready   (new_luma_ready),
    .depth_valid  (depth_valid),
    .depth_data   (depth_data),
    .depth_ready  (new_depth_ready),
    .result_valid (new_result_valid),
    .result_data  (new_result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (new_scan_out)
  );

  logic release_node_ready;
  logic release_luma_ready;
  logic release_depth_ready;
  logic release_result_valid;
  logic [191:0] release_result_data;
  logic [7:0] release_scan_out;

  release_cabourg_cre u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .node_valid   (node_valid),
    .node_data    (node_data),
    .node_ready   (release_node_ready),
    .luma_valid   (luma_valid),
    .luma_data    (luma_data),
    .luma_ready   (release_luma_ready),
    .depth_valid  (depth_valid),
    .depth_data   (depth_data),
    .depth_ready  (release_depth_ready),
    .result_valid (release_result_valid),
    .result_data  (release_result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (release_scan_out)
  );

  // Hold rst_n low for the first two edges, the reset of the interface, and
  // scan_en at 0 as in function mode
  logic [1:0] edges = '0;
  logic cleared;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges < 2'd2) assume (!rst_n);
    assume (!scan_en);
  end

  // The second edge clears the pipeline, so a valid stage after it is real
  assign cleared = edges >= 2'd2;

  // Note the first result. Before it, result_data holds whatever the
  // registers powered up with, which the interface leaves undefined.
  logic sent = 1'b0;

  always_ff @(posedge clk) begin
    if (edges != 2'd0 && new_result_valid) sent <= 1'b1;
  end

  // Compare the ports that the lanes and the select unit drive
  always_comb begin
    if (edges != 2'd0) begin
      assert (new_result_valid == release_result_valid);
      assert (new_scan_out == release_scan_out);
      if (new_result_valid || sent) assert (new_result_data == release_result_data);
    end
  end

  // Name the stages of the pass tokens
  localparam int STAGE_MULTIPLY_1 = 1;
  localparam int STAGE_MULTIPLY_2 = 2;
  localparam int STAGE_COST = 3;
  localparam int STAGE_MINIMUM = 4;
  localparam int STAGE_RESULT = 5;

  logic [5:0] valid;
  logic [5:0][PASS_BITS-1:0] pass;
  logic [5:0][1:0] slot;

  assign valid = u_new.u_select.stage_valid;
  assign pass = u_new.u_select.stage_pass;
  assign slot = u_new.u_select.stage_slot;

  // Check the running minimum wherever a later pass compares with it
  always_comb begin
    if (cleared && valid[STAGE_RESULT] && pass[STAGE_RESULT] != '0) begin
      assert (u_new.u_select.running_key == u_release.u_select.running_key);
      assert (u_new.u_select.running_index == u_release.u_select.running_index);
    end
  end

  // Never name an idle candidate, and never take the pass when a held lane
  // wins its group
  always_comb begin
    if (cleared && valid[STAGE_RESULT]) begin
      assert (u_new.u_select.best_index < 4'(NUM_CANDIDATES));
      if (pass[STAGE_RESULT] == PASS_BITS'(1) && u_new.u_select.group_index[1] >= 2'd2) begin
        assert (!u_new.u_select.take_pass || !u_new.u_select.second_beats_first);
      end
    end
  end

  // Keep the pass tokens in step. A second pass follows its first one stage
  // behind, in the same slot.
  always_comb begin
    if (cleared) begin
      assert (u_new.u_select.next_slot == u_release.u_select.next_slot);
      for (int s = 0; s < 6; s++) begin
        assert (valid[s] == u_release.u_select.stage_valid[s]);
        if (valid[s]) begin
          assert (pass[s] == u_release.u_select.stage_pass[s]);
          assert (slot[s] == u_release.u_select.stage_slot[s]);
          assert (pass[s] < PASS_BITS'(NUM_PASSES));
        end
        if (s < 5 && valid[s] && pass[s] != '0) begin
          assert (valid[s + 1]);
          assert (pass[s + 1] == '0);
          assert (slot[s + 1] == slot[s]);
        end
      end
    end
  end

  // Keep the slot of every token in flight equal, and its split rates once
  // the node's first pass has left MUL1
  always_comb begin
    if (cleared) begin
      for (int s = 0; s < 6; s++) begin
        if (valid[s]) begin
          assert (u_new.u_select.slot_x4[slot[s]] == u_release.u_select.slot_x4[slot[s]]);
          assert (u_new.u_select.slot_y2[slot[s]] == u_release.u_select.slot_y2[slot[s]]);
          assert (u_new.u_select.slot_width_code[slot[s]] == u_release.u_select.slot_width_code[slot[s]]);
          assert (u_new.u_select.slot_height_code[slot[s]] == u_release.u_select.slot_height_code[slot[s]]);
          assert (u_new.u_select.slot_last[slot[s]] == u_release.u_select.slot_last[slot[s]]);
          assert (u_new.u_select.slot_dm[slot[s]] == u_release.u_select.slot_dm[slot[s]]);
          assert (u_new.u_select.slot_dm_equal[slot[s]] == u_release.u_select.slot_dm_equal[slot[s]]);
          assert (u_new.u_select.slot_legal[slot[s]] == u_release.u_select.slot_legal[slot[s]]);
        end
        if (valid[s] && (s >= STAGE_MULTIPLY_2 || (s == STAGE_MULTIPLY_1 && pass[s] != '0))) begin
          assert (u_new.u_select.slot_split_rate[slot[s]] == u_release.u_select.slot_split_rate[slot[s]]);
        end
      end
    end
  end

  // Keep each lane's registers equal for every token in flight, except the
  // second pass of a lane that holds BIN in it
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_SIZE;
    localparam int INDEX = lane % GROUP_SIZE;
    localparam bit HELD = NUM_PASSES > 1 && NUM_LANES + lane >= NUM_CANDIDATES;

    always_comb begin
      if (cleared) begin
        if (valid[STAGE_MULTIPLY_1] && (!HELD || pass[STAGE_MULTIPLY_1] == '0)) begin
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.lambda_bin == u_release.g_group[GROUP].g_lane[INDEX].u_lane.lambda_bin);
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate == u_release.g_group[GROUP].g_lane[INDEX].u_lane.rate);
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.distortion_bin == u_release.g_group[GROUP].g_lane[INDEX].u_lane.distortion_bin);
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_bin == u_release.g_group[GROUP].g_lane[INDEX].u_lane.legal_bin);
        end
        if (valid[STAGE_MULTIPLY_2] && (!HELD || pass[STAGE_MULTIPLY_2] == '0)) begin
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.product == u_release.g_group[GROUP].g_lane[INDEX].u_lane.product);
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.distortion_multiply_1 == u_release.g_group[GROUP].g_lane[INDEX].u_lane.distortion_multiply_1);
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_1 == u_release.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_1);
        end
        if (valid[STAGE_COST] && (!HELD || pass[STAGE_COST] == '0)) begin
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate_cost == u_release.g_group[GROUP].g_lane[INDEX].u_lane.rate_cost);
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.distortion_multiply_2 == u_release.g_group[GROUP].g_lane[INDEX].u_lane.distortion_multiply_2);
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_2 == u_release.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_2);
        end
        if (valid[STAGE_MINIMUM] && (!HELD || pass[STAGE_MINIMUM] == '0)) begin
          assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.key == u_release.g_group[GROUP].g_lane[INDEX].u_lane.key);
        end
      end
    end

    // Follow a held lane through its second pass. The new lane computes its
    // first key again from the BIN registers it kept, and release 1.4 gives
    // the idle candidate an illegal key.
    if (HELD) begin : g_held
      always_comb begin
        if (cleared) begin
          if (valid[STAGE_MULTIPLY_1] && pass[STAGE_MULTIPLY_1] != '0) begin
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.product[0] == u_new.g_group[GROUP].g_lane[INDEX].u_lane.lambda_bin * u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate[3:0]);
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.product[1] == u_new.g_group[GROUP].g_lane[INDEX].u_lane.lambda_bin * u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate[7:4]);
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.product[2] == u_new.g_group[GROUP].g_lane[INDEX].u_lane.lambda_bin * u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate[11:8]);
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.product[3] == u_new.g_group[GROUP].g_lane[INDEX].u_lane.lambda_bin * u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate[13:12]);
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.distortion_multiply_1 == u_new.g_group[GROUP].g_lane[INDEX].u_lane.distortion_bin);
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_1 == u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_bin);
            assert (!u_release.g_group[GROUP].g_lane[INDEX].u_lane.legal_bin);
          end
          if (valid[STAGE_MULTIPLY_2] && pass[STAGE_MULTIPLY_2] != '0) begin
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate_cost == u_new.g_group[GROUP].g_lane[INDEX].u_lane.rate_cost_sum);
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.distortion_multiply_2 == u_new.g_group[GROUP].g_lane[INDEX].u_lane.distortion_multiply_1);
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_2 == u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_1);
            assert (!u_release.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_1);
          end
          if (valid[STAGE_COST] && pass[STAGE_COST] != '0) begin
            assert (u_new.g_group[GROUP].g_lane[INDEX].u_lane.key == (u_new.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_2 ? {1'b0, u_new.g_group[GROUP].g_lane[INDEX].u_lane.cost_sum} : {KEY_WIDTH{1'b1}}));
            assert (!u_release.g_group[GROUP].g_lane[INDEX].u_lane.legal_multiply_2);
          end
          // The first pass is in RES, and its winner can be no higher than the kept key
          if (valid[STAGE_MINIMUM] && pass[STAGE_MINIMUM] != '0) begin
            assert (u_new.u_select.group_key[1] <= u_new.g_group[GROUP].g_lane[INDEX].u_lane.key);
            assert (u_new.u_select.best_key <= u_new.g_group[GROUP].g_lane[INDEX].u_lane.key);
            assert (u_release.g_group[GROUP].g_lane[INDEX].u_lane.key == {KEY_WIDTH{1'b1}});
          end
        end
      end
    end
  end

  // Compare the group minimums at RES. In a second pass a held lane can win
  // group 1 of the new top, but only with a key no lower than the running
  // minimum and strictly lower than release 1.4's winner.
  always_comb begin
    if (cleared && valid[STAGE_RESULT]) begin
      assert (u_new.u_select.group_key[0] == u_release.u_select.group_key[0]);
      assert (u_new.u_select.group_index[0] == u_release.u_select.group_index[0]);
      if (pass[STAGE_RESULT] == '0) begin
        assert (u_new.u_select.group_key[1] == u_release.u_select.group_key[1]);
        assert (u_new.u_select.group_index[1] == u_release.u_select.group_index[1]);
      end else begin
        assert ((u_new.u_select.group_key[1] == u_release.u_select.group_key[1]
                 && u_new.u_select.group_index[1] == u_release.u_select.group_index[1])
             || (u_new.u_select.group_index[1] >= 2'd2
                 && u_new.u_select.running_key <= u_new.u_select.group_key[1]
                 && u_new.u_select.group_key[1] < u_release.u_select.group_key[1]));
      end
    end
  end

endmodule
