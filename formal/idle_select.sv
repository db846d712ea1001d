// Idle-lane select miter

module idle_select_miter
  import cre_pkg::*;
(
  input  logic rst_n,
  input  logic scan_en,

  input  logic node_enter,
  input  logic [3:0] node_x4,
  input  logic [4:0] node_y2,
  input  logic [1:0] node_width_code,
  input  logic [2:0] node_height_code,
  input  logic node_last,
  input  logic [6:0] node_dm,
  input  logic [3:0] node_dm_equal,
  input  logic [NUM_CANDIDATES-1:0] node_legal,

  // Lane outputs seen by both copies, and the ones that each copy sees alone
  input  logic [NUM_LANES-1:0][RATE_WIDTH-1:0] shared_rate,
  input  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] shared_key,
  input  logic [NUM_LANES-1:0][RATE_WIDTH-1:0] new_free_rate,
  input  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] new_free_key,
  input  logic [NUM_LANES-1:0][RATE_WIDTH-1:0] release_free_rate,
  input  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] release_free_key
);

  localparam int STAGE_MULTIPLY_1 = 1;
  localparam int STAGE_MULTIPLY_2 = 2;
  localparam int STAGE_COST = 3;
  localparam int STAGE_MINIMUM = 4;
  localparam int STAGE_RESULT = 5;
  localparam int FIRST_HELD = NUM_CANDIDATES - NUM_LANES;

  // Clock and reset as in the top
  logic clk;

  step_clock u_clock (
    .clk (clk)
  );

  logic reset_n_registered;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset = !reset_n_registered;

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

  // Read the stage tokens of the release copy
  logic [5:0] valid;
  logic [5:0][PASS_BITS-1:0] pass;
  logic [5:0][1:0] slot;
  logic minimum_pass_0;
  logic minimum_pass_1;
  logic rate_read;

  assign valid = u_release.stage_valid;
  assign pass = u_release.stage_pass;
  assign slot = u_release.stage_slot;
  assign minimum_pass_0 = valid[STAGE_MINIMUM] && pass[STAGE_MINIMUM] == '0;
  assign minimum_pass_1 = valid[STAGE_MINIMUM] && pass[STAGE_MINIMUM] == PASS_BITS'(1);
  assign rate_read = valid[STAGE_MULTIPLY_1] && pass[STAGE_MULTIPLY_1] == '0;

  // Build the lane outputs of each copy. A held lane of the new top repeats
  // its previous key in pass 1 at MIN, and release 1.4 shows an illegal key
  // there. Keys outside a valid MIN stage and rates outside MUL1 of pass 0
  // are free in each copy.
  logic [NUM_LANES-1:0][RATE_WIDTH-1:0] new_rate;
  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] new_key;
  logic [NUM_LANES-1:0][RATE_WIDTH-1:0] release_rate;
  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] release_key;
  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] new_previous_key;

  always_ff @(posedge clk) begin
    new_previous_key <= new_key;
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (rate_read && lane < NUM_SPLITS) begin
        new_rate[lane] = shared_rate[lane];
        release_rate[lane] = shared_rate[lane];
      end else begin
        new_rate[lane] = new_free_rate[lane];
        release_rate[lane] = release_free_rate[lane];
      end

      if (minimum_pass_1 && lane >= FIRST_HELD) begin
        new_key[lane] = new_previous_key[lane];
        release_key[lane] = {KEY_WIDTH{1'b1}};
      end else if (valid[STAGE_MINIMUM]) begin
        new_key[lane] = shared_key[lane];
        release_key[lane] = shared_key[lane];
      end else begin
        new_key[lane] = new_free_key[lane];
        release_key[lane] = release_free_key[lane];
      end
    end
  end

  // Two copies of the select unit
  logic new_result_valid;
  logic [191:0] new_result_data;
  logic release_result_valid;
  logic [191:0] release_result_data;

  cre_select u_new (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .node_enter       (node_enter),
    .node_x4          (node_x4),
    .node_y2          (node_y2),
    .node_width_code  (node_width_code),
    .node_height_code (node_height_code),
    .node_last        (node_last),
    .node_dm          (node_dm),
    .node_dm_equal    (node_dm_equal),
    .node_legal       (node_legal),
    .bin_valid        (),
    .bin_pass         (),
    .multiply_1_valid (),
    .multiply_2_valid (),
    .cost_valid       (),
    .lane_rate        (new_rate),
    .lane_key         (new_key),
    .result_valid     (new_result_valid),
    .result_data      (new_result_data)
  );

  cre_select u_release (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .node_enter       (node_enter),
    .node_x4          (node_x4),
    .node_y2          (node_y2),
    .node_width_code  (node_width_code),
    .node_height_code (node_height_code),
    .node_last        (node_last),
    .node_dm          (node_dm),
    .node_dm_equal    (node_dm_equal),
    .node_legal       (node_legal),
    .bin_valid        (),
    .bin_pass         (),
    .multiply_1_valid (),
    .multiply_2_valid (),
    .cost_valid       (),
    .lane_rate        (release_rate),
    .lane_key         (release_key),
    .result_valid     (release_result_valid),
    .result_data      (release_result_data)
  );

  // Note the first result, before which result_data is undefined
  logic sent = 1'b0;

  always_ff @(posedge clk) begin
    if (edges != 2'd0 && new_result_valid) sent <= 1'b1;
  end

  // Compare the outputs
  always_comb begin
    if (edges != 2'd0) begin
      assert (new_result_valid == release_result_valid);
      if (new_result_valid || sent) assert (new_result_data == release_result_data);
    end
  end

  // Keep the pass tokens in step. A later pass follows its first pass one
  // stage behind, in the same slot.
  always_comb begin
    if (cleared) begin
      assert (u_new.next_slot == u_release.next_slot);
      for (int s = 0; s < 6; s++) begin
        assert (u_new.stage_valid[s] == valid[s]);
        if (valid[s]) begin
          assert (u_new.stage_pass[s] == pass[s]);
          assert (u_new.stage_slot[s] == slot[s]);
          assert (pass[s] < PASS_BITS'(NUM_PASSES));
        end
        if (s < 5 && valid[s] && pass[s] != '0) begin
          assert (valid[s + 1]);
          assert (pass[s + 1] == pass[s] - 1'b1);
          assert (slot[s + 1] == slot[s]);
        end
      end
    end
  end

  // Keep the result fields of every slot in flight equal, and its split
  // rates once its first pass has left MUL1
  logic [NUM_SLOTS-1:0] slot_busy;
  logic [NUM_SLOTS-1:0] slot_rated;

  always_comb begin
    for (int n = 0; n < NUM_SLOTS; n++) begin
      slot_busy[n] = 1'b0;
      slot_rated[n] = 1'b0;
      for (int s = 0; s < 6; s++) begin
        if (valid[s] && slot[s] == 2'(n)) begin
          slot_busy[n] = 1'b1;
          if (s >= STAGE_MULTIPLY_2 || (s == STAGE_MULTIPLY_1 && pass[s] != '0)) slot_rated[n] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (cleared) begin
      for (int n = 0; n < NUM_SLOTS; n++) begin
        if (slot_busy[n]) begin
          assert (u_new.slot_x4[n] == u_release.slot_x4[n]);
          assert (u_new.slot_y2[n] == u_release.slot_y2[n]);
          assert (u_new.slot_width_code[n] == u_release.slot_width_code[n]);
          assert (u_new.slot_height_code[n] == u_release.slot_height_code[n]);
          assert (u_new.slot_last[n] == u_release.slot_last[n]);
          assert (u_new.slot_dm[n] == u_release.slot_dm[n]);
          assert (u_new.slot_dm_equal[n] == u_release.slot_dm_equal[n]);
          assert (u_new.slot_legal[n] == u_release.slot_legal[n]);
        end
        if (slot_rated[n]) begin
          assert (u_new.slot_split_rate[n] == u_release.slot_split_rate[n]);
        end
      end
    end
  end

  // Bound the held keys at MIN of pass 1 by the minimums of pass 0, which
  // RES holds in the same cycle
  always_comb begin
    if (cleared && minimum_pass_1) begin
      for (int lane = FIRST_HELD; lane < NUM_LANES; lane++) begin
        assert (u_new.group_key[1] <= new_key[lane]);
        assert (u_new.best_key <= new_key[lane]);
      end
    end
  end

  // Compare the minimums at RES. In pass 1 a held lane can win group 1 of
  // the new copy, but only with a key no lower than the running minimum and
  // strictly lower than the release copy's winner.
  always_comb begin
    if (cleared && valid[STAGE_RESULT]) begin
      assert (u_new.group_key[0] == u_release.group_key[0]);
      assert (u_new.group_index[0] == u_release.group_index[0]);
      if (pass[STAGE_RESULT] == '0) begin
        assert (u_new.group_key[1] == u_release.group_key[1]);
        assert (u_new.group_index[1] == u_release.group_index[1]);
      end else begin
        assert (u_new.running_key == u_release.running_key);
        assert (u_new.running_index == u_release.running_index);
        assert ((u_new.group_key[1] == u_release.group_key[1]
                 && u_new.group_index[1] == u_release.group_index[1])
             || (u_new.group_index[1] >= 2'(FIRST_HELD - GROUP_SIZE)
                 && u_new.running_key <= u_new.group_key[1]
                 && u_new.group_key[1] < u_release.group_key[1]));
      end
    end
  end

endmodule
