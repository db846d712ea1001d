// Candidate selection and result register

module cre_select
  import cre_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic scan_en,

  // Node leaving the context stage, with its result fields
  input  logic node_enter,
  input  logic [3:0] node_x4,
  input  logic [4:0] node_y2,
  input  logic [1:0] node_width_code,
  input  logic [2:0] node_height_code,
  input  logic node_last,
  input  logic [6:0] node_dm,
  input  logic [3:0] node_dm_equal,
  input  logic [NUM_CANDIDATES-1:0] node_legal,

  // Pass valids toward the lanes
  output logic bin_valid,
  output logic [PASS_BITS-1:0] bin_pass,
  output logic multiply_1_valid,
  output logic multiply_2_valid,
  output logic cost_valid,

  // Lane outputs
  input  logic [NUM_LANES-1:0][RATE_WIDTH-1:0] lane_rate,
  input  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] lane_key,

  output logic result_valid,
  output logic [191:0] result_data
);

  localparam int NUM_STAGES = 6;
  localparam int STAGE_BIN = 0;
  localparam int STAGE_MULTIPLY_1 = 1;
  localparam int STAGE_MULTIPLY_2 = 2;
  localparam int STAGE_COST = 3;
  localparam int STAGE_MINIMUM = 4;
  localparam int STAGE_RESULT = 5;
  localparam int SLOT_BITS = 2;
  localparam int LAST_PASS = NUM_PASSES - 1;

  // Step the pass tokens down the lane stages
  logic [NUM_STAGES-1:0] stage_valid;
  logic [NUM_STAGES-1:0][PASS_BITS-1:0] stage_pass;
  logic [NUM_STAGES-1:0][SLOT_BITS-1:0] stage_slot;
  logic [SLOT_BITS-1:0] next_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      next_slot <= '0;
    end else begin
      stage_valid[NUM_STAGES-1:1] <= stage_valid[NUM_STAGES-2:0];
      if (node_enter) begin
        stage_valid[STAGE_BIN] <= 1'b1;
        next_slot <= (next_slot == SLOT_BITS'(NUM_SLOTS - 1)) ? '0 : next_slot + 1'b1;
      end else if (stage_pass[STAGE_BIN] == PASS_BITS'(LAST_PASS)) begin
        stage_valid[STAGE_BIN] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_pass[NUM_STAGES-1:1] <= stage_pass[NUM_STAGES-2:0];
    stage_slot[NUM_STAGES-1:1] <= stage_slot[NUM_STAGES-2:0];
    if (node_enter) begin
      stage_pass[STAGE_BIN] <= '0;
      stage_slot[STAGE_BIN] <= next_slot;
    end else begin
      stage_pass[STAGE_BIN] <= stage_pass[STAGE_BIN] + 1'b1;
    end
  end

  assign bin_valid = stage_valid[STAGE_BIN];
  assign bin_pass = stage_pass[STAGE_BIN];
  assign multiply_1_valid = stage_valid[STAGE_MULTIPLY_1];
  assign multiply_2_valid = stage_valid[STAGE_MULTIPLY_2];
  assign cost_valid = stage_valid[STAGE_COST];

  // Hold the result fields of the nodes in flight
  logic [3:0] slot_x4 [NUM_SLOTS];
  logic [4:0] slot_y2 [NUM_SLOTS];
  logic [1:0] slot_width_code [NUM_SLOTS];
  logic [2:0] slot_height_code [NUM_SLOTS];
  logic slot_last [NUM_SLOTS];
  logic [6:0] slot_dm [NUM_SLOTS];
  logic [3:0] slot_dm_equal [NUM_SLOTS];
  logic [NUM_CANDIDATES-1:0] slot_legal [NUM_SLOTS];
  logic [NUM_SPLITS-1:0][RATE_WIDTH-1:0] slot_split_rate [NUM_SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (node_enter && next_slot == SLOT_BITS'(s)) begin
        slot_x4[s] <= node_x4;
        slot_y2[s] <= node_y2;
        slot_width_code[s] <= node_width_code;
        slot_height_code[s] <= node_height_code;
        slot_last[s] <= node_last;
        slot_dm[s] <= node_dm;
        slot_dm_equal[s] <= node_dm_equal;
        slot_legal[s] <= node_legal;
      end

      // Capture the split rates from the lanes' rate registers
      for (int k = 0; k < NUM_SPLITS; k++) begin
        if (stage_valid[STAGE_MULTIPLY_1]
            && stage_slot[STAGE_MULTIPLY_1] == SLOT_BITS'(s)
            && stage_pass[STAGE_MULTIPLY_1] == PASS_BITS'(k / NUM_LANES)) begin
          slot_split_rate[s][k] <= lane_rate[k % NUM_LANES];
        end
      end
    end
  end

  // Find the cheapest lane of each group (MIN)
  logic clk_minimum;
  logic [NUM_GROUPS-1:0][KEY_WIDTH-1:0] group_key;
  logic [NUM_GROUPS-1:0][1:0] group_index;

  cre_clock_gate u_gate_minimum (
    .clk       (clk),
    .enable    (stage_valid[STAGE_MINIMUM]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_minimum)
  );

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int SIZE = (NUM_LANES - FIRST < GROUP_SIZE) ? NUM_LANES - FIRST : GROUP_SIZE;

    logic [SIZE-1:0] excluded;
    logic [SIZE-1:0][SIZE-1:0] beats;
    logic [SIZE-1:0] wins;
    logic [KEY_WIDTH-1:0] winner_key;
    logic [1:0] winner_index;

    // Keep NO_SPLIT, candidate 0, out of the ranking
    for (genvar i = 0; i < SIZE; i++) begin : g_exclude
      if (FIRST + i == 0) begin : g_no_split
        assign excluded[i] = stage_pass[STAGE_MINIMUM] == '0;
      end else begin : g_ranked
        assign excluded[i] = 1'b0;
      end
    end

    // Compare every pair at once; a tie goes to the lower lane
    for (genvar i = 0; i < SIZE; i++) begin : g_row
      for (genvar j = 0; j < SIZE; j++) begin : g_column
        if (j < i) begin : g_lower
          assign beats[i][j] = excluded[j]
                             || lane_key[FIRST + i] < lane_key[FIRST + j];
        end else if (j > i) begin : g_higher
          assign beats[i][j] = excluded[j]
                             || !(lane_key[FIRST + j] < lane_key[FIRST + i]);
        end else begin : g_self
          assign beats[i][j] = 1'b1;
        end
      end
      assign wins[i] = !excluded[i] && (&beats[i]);
    end

    always_comb begin
      winner_key = '0;
      winner_index = '0;
      for (int i = 0; i < SIZE; i++) begin
        winner_key = winner_key | ({KEY_WIDTH{wins[i]}} & lane_key[FIRST + i]);
        winner_index = winner_index | ({2{wins[i]}} & 2'(i));
      end
    end

    logic [KEY_WIDTH-1:0] minimum_key;
    logic [1:0] minimum_index;

    always_ff @(posedge clk_minimum) begin
      minimum_key <= winner_key;
      minimum_index <= winner_index;
    end

    assign group_key[g] = minimum_key;
    assign group_index[g] = minimum_index;
  end

  // Compare the pass winner with the running minimum (RES)
  logic clk_result;
  logic [PASS_BITS-1:0] result_pass;
  logic [SLOT_BITS-1:0] result_slot;
  logic first_pass;
  logic last_pass;
  logic second_beats_first;
  logic first_beats_running;
  logic second_beats_running;
  logic take_pass;
  logic [KEY_WIDTH-1:0] running_key;
  logic [3:0] running_index;
  logic [KEY_WIDTH-1:0] best_key;
  logic [3:0] best_index;
  logic [3:0] pass_base;
  logic [3:0] pass_index;

  assign result_pass = stage_pass[STAGE_RESULT];
  assign result_slot = stage_slot[STAGE_RESULT];
  assign first_pass = result_pass == '0;
  assign last_pass = result_pass == PASS_BITS'(LAST_PASS);

  // Later passes hold higher candidates, so only a strictly lower cost wins
  assign second_beats_first = group_key[1] < group_key[0];
  assign first_beats_running = group_key[0] < running_key;
  assign second_beats_running = group_key[1] < running_key;
  assign take_pass = first_pass
                   || (second_beats_first ? second_beats_running : first_beats_running);

  always_comb begin
    pass_base = '0;
    for (int p = 0; p < NUM_PASSES; p++) begin
      if (result_pass == PASS_BITS'(p)) pass_base = 4'(p * NUM_LANES);
    end
  end

  assign pass_index = second_beats_first ? pass_base + 4'(GROUP_SIZE) + 4'(group_index[1])
                                         : pass_base + 4'(group_index[0]);
  assign best_key = take_pass ? (second_beats_first ? group_key[1] : group_key[0]) : running_key;
  assign best_index = take_pass ? pass_index : running_index;

  cre_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (stage_valid[STAGE_RESULT]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk_result) begin
    running_key <= best_key;
    running_index <= best_index;
  end

  // Name the mode of the best candidate
  logic [6:0] best_mode;
  logic [3:0] slot_equal;

  assign slot_equal = slot_dm_equal[result_slot];

  always_comb begin
    case (best_index)
      4'd6: best_mode = slot_equal[0] ? 7'd66 : 7'd0;
      4'd7: best_mode = slot_equal[1] ? 7'd66 : 7'd50;
      4'd8: best_mode = slot_equal[2] ? 7'd66 : 7'd18;
      4'd9: best_mode = slot_equal[3] ? 7'd66 : 7'd1;
      4'd10: best_mode = slot_dm[result_slot];
      4'd11: best_mode = 7'd81;
      4'd12: best_mode = 7'd82;
      4'd13: best_mode = 7'd83;
      default: best_mode = 7'd127;
    endcase
  end

  // Mark the rate of an illegal split 0xFFFF
  logic [NUM_SPLITS-1:0][15:0] split_rate;

  for (genvar k = 0; k < NUM_SPLITS; k++) begin : g_rate
    assign split_rate[k] = slot_legal[result_slot][k] ? 16'(slot_split_rate[result_slot][k])
                                                      : 16'hFFFF;
  end

  // Load the result register at the last pass
  logic clk_output;
  logic result_load;
  logic [174:0] result_fields;

  assign result_load = stage_valid[STAGE_RESULT] && last_pass;

  // Keep this gate shut from the first reset edge, because nothing behind it is
  // reset and result_data must hold. The pipeline's own reset comes an edge later.
  cre_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (result_load && rst_n),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    result_fields <= {best_mode,
                      slot_last[result_slot],
                      slot_legal[result_slot],
                      slot_dm[result_slot],
                      slot_height_code[result_slot],
                      slot_width_code[result_slot],
                      slot_y2[result_slot],
                      slot_x4[result_slot],
                      split_rate,
                      best_key[KEY_WIDTH-1] ? 32'hFFFF_FFFF : 32'(best_key[COST_WIDTH-1:0]),
                      best_index};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  assign result_data = {17'd0, result_fields};

endmodule
