// Held depth-word proof

module depth_hold_proof
  import cre_pkg::*;
(
  input  logic rst_n,
  input  logic header_valid,
  input  logic [191:0] read_data,
  input  logic [5:0] ctu_x,
  input  logic [31:0] luma_word,
  input  logic [15:0] luma_regions,
  input  logic [4:0] left_entry,
  input  logic [2:0] log2_min_qt,
  input  logic [2:0] log2_max_bt,
  input  logic [2:0] log2_max_tt,
  input  logic [2:0] max_mtt_depth,
  input  logic cclm_enable,
  input  logic [7:0] room_x,
  input  logic [7:0] room_y,
  input  logic left_ctu_available,
  input  logic above_ctu_available,
  input  logic [NUM_CONTEXTS-1:0][2*BIN_COST_WIDTH-1:0] context_costs,
  input  logic [LAMBDA_WIDTH-1:0] lambda,
  input  logic [63:0] memory_word
);

  // Clock both copies from the solver steps
  logic clk;

  step_clock u_clock (
    .clk (clk)
  );

  // Register the reset as the top does
  logic reset_n_registered;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset = !reset_n_registered;

  // Hold rst_n low for the first two edges, and judge nothing before the
  // registered reset has cleared both copies
  logic [2:0] edges = '0;
  logic checking;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) edges <= edges + 3'd1;
  end

  always_comb begin
    if (edges < 3'd2) assume (!rst_n);
  end

  assign checking = edges >= 3'd3;

  // Model the depth-line read register. Copy held loads only when the
  // context stage reads, as the RTL does, and copy fresh loads in every cycle,
  // as the read enable stuck at 1 does. The memory content is left free, and
  // both copies see the same word in a cycle where both read.
  logic [63:0] word_held;
  logic [63:0] word_fresh;
  logic held_read;

  always_ff @(posedge clk) begin
    if (held_read) word_held <= memory_word;
    word_fresh <= memory_word;
  end

  // Build the two context stages
  logic held_luma_read;
  logic [7:0] held_luma_address;
  logic [6:0] held_depth_address;
  logic [4:0] held_left_index;
  logic held_neighbours_done;
  logic held_node_enter;
  logic [3:0] held_node_x4;
  logic [4:0] held_node_y2;
  logic [1:0] held_node_width_code;
  logic [2:0] held_node_height_code;
  logic held_node_last;
  logic [6:0] held_node_dm;
  logic [3:0] held_node_dm_equal;
  logic [NUM_CANDIDATES-1:0] held_node_legal;
  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] held_cost_vector;
  logic [NUM_CANDIDATES-1:0] held_candidate_legal;
  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] held_distortion;
  logic [LAMBDA_WIDTH-1:0] held_node_lambda;

  cre_context u_held (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .header_valid        (header_valid),
    .read_data           (read_data),
    .ctu_x               (ctu_x),
    .luma_read           (held_luma_read),
    .luma_address        (held_luma_address),
    .depth_read          (held_read),
    .depth_address       (held_depth_address),
    .luma_word           (luma_word),
    .luma_regions        (luma_regions),
    .depth_word          (word_held),
    .left_index          (held_left_index),
    .left_entry          (left_entry),
    .log2_min_qt         (log2_min_qt),
    .log2_max_bt         (log2_max_bt),
    .log2_max_tt         (log2_max_tt),
    .max_mtt_depth       (max_mtt_depth),
    .cclm_enable         (cclm_enable),
    .room_x              (room_x),
    .room_y              (room_y),
    .left_ctu_available  (left_ctu_available),
    .above_ctu_available (above_ctu_available),
    .neighbours_done     (held_neighbours_done),
    .context_costs       (context_costs),
    .lambda              (lambda),
    .node_enter          (held_node_enter),
    .node_x4             (held_node_x4),
    .node_y2             (held_node_y2),
    .node_width_code     (held_node_width_code),
    .node_height_code    (held_node_height_code),
    .node_last           (held_node_last),
    .node_dm             (held_node_dm),
    .node_dm_equal       (held_node_dm_equal),
    .node_legal          (held_node_legal),
    .cost_vector         (held_cost_vector),
    .candidate_legal     (held_candidate_legal),
    .distortion          (held_distortion),
    .node_lambda         (held_node_lambda)
  );

  logic fresh_luma_read;
  logic [7:0] fresh_luma_address;
  logic fresh_read;
  logic [6:0] fresh_depth_address;
  logic [4:0] fresh_left_index;
  logic fresh_neighbours_done;
  logic fresh_node_enter;
  logic [3:0] fresh_node_x4;
  logic [4:0] fresh_node_y2;
  logic [1:0] fresh_node_width_code;
  logic [2:0] fresh_node_height_code;
  logic fresh_node_last;
  logic [6:0] fresh_node_dm;
  logic [3:0] fresh_node_dm_equal;
  logic [NUM_CANDIDATES-1:0] fresh_node_legal;
  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] fresh_cost_vector;
  logic [NUM_CANDIDATES-1:0] fresh_candidate_legal;
  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] fresh_distortion;
  logic [LAMBDA_WIDTH-1:0] fresh_node_lambda;

  cre_context u_fresh (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .header_valid        (header_valid),
    .read_data           (read_data),
    .ctu_x               (ctu_x),
    .luma_read           (fresh_luma_read),
    .luma_address        (fresh_luma_address),
    .depth_read          (fresh_read),
    .depth_address       (fresh_depth_address),
    .luma_word           (luma_word),
    .luma_regions        (luma_regions),
    .depth_word          (word_fresh),
    .left_index          (fresh_left_index),
    .left_entry          (left_entry),
    .log2_min_qt         (log2_min_qt),
    .log2_max_bt         (log2_max_bt),
    .log2_max_tt         (log2_max_tt),
    .max_mtt_depth       (max_mtt_depth),
    .cclm_enable         (cclm_enable),
    .room_x              (room_x),
    .room_y              (room_y),
    .left_ctu_available  (left_ctu_available),
    .above_ctu_available (above_ctu_available),
    .neighbours_done     (fresh_neighbours_done),
    .context_costs       (context_costs),
    .lambda              (lambda),
    .node_enter          (fresh_node_enter),
    .node_x4             (fresh_node_x4),
    .node_y2             (fresh_node_y2),
    .node_width_code     (fresh_node_width_code),
    .node_height_code    (fresh_node_height_code),
    .node_last           (fresh_node_last),
    .node_dm             (fresh_node_dm),
    .node_dm_equal       (fresh_node_dm_equal),
    .node_legal          (fresh_node_legal),
    .cost_vector         (fresh_cost_vector),
    .candidate_legal     (fresh_candidate_legal),
    .distortion          (fresh_distortion),
    .node_lambda         (fresh_node_lambda)
  );

  // Track whether the registers toward the lanes hold a node. A reset loads
  // them through the forced clock gate, and the lanes take nothing from them
  // until the next node has entered.
  logic lane_inputs_loaded;

  always_ff @(posedge clk) begin
    if (reset) lane_inputs_loaded <= 1'b0;
    else if (held_node_enter) lane_inputs_loaded <= 1'b1;
  end

  // Compare the outputs wherever the design reads them
  always_comb begin
    if (checking) begin
      assert (held_luma_read == fresh_luma_read);
      assert (held_luma_address == fresh_luma_address);
      assert (held_read == fresh_read);
      assert (held_depth_address == fresh_depth_address);
      assert (held_left_index == fresh_left_index);
      assert (held_neighbours_done == fresh_neighbours_done);
      assert (held_node_enter == fresh_node_enter);
      if (held_node_enter) begin
        assert (held_node_x4 == fresh_node_x4);
        assert (held_node_y2 == fresh_node_y2);
        assert (held_node_width_code == fresh_node_width_code);
        assert (held_node_height_code == fresh_node_height_code);
        assert (held_node_last == fresh_node_last);
        assert (held_node_dm == fresh_node_dm);
        assert (held_node_dm_equal == fresh_node_dm_equal);
        assert (held_node_legal == fresh_node_legal);
      end
      if (lane_inputs_loaded) begin
        assert (held_cost_vector == fresh_cost_vector);
        assert (held_candidate_legal == fresh_candidate_legal);
        assert (held_distortion == fresh_distortion);
        assert (held_node_lambda == fresh_node_lambda);
      end
    end
  end

endmodule
