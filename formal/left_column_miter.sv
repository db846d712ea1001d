// Left-column miter of the real and the mutated depth line

module left_column_miter
  import cre_pkg::*;
(
  input  logic rst_n,
  input  logic depth_valid,
  input  logic [63:0] depth_data,
  input  logic ctu_start,
  input  logic header_valid,
  input  logic [191:0] read_data,
  input  logic [5:0] ctu_x,
  input  logic [31:0] luma_word,
  input  logic [15:0] luma_regions,
  input  logic [63:0] depth_word,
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
  input  logic [LAMBDA_WIDTH-1:0] lambda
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

  // Hold rst_n low for the first two edges, and check nothing before the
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

  // Build each copy as a depth line and the context stage that reads it.
  // Both context stages take the same depth-line word, since both SRAMs see
  // the same accesses (checked below) and start with the same contents.
  logic real_ready;
  logic real_returned;
  logic [63:0] real_word;
  logic [4:0] real_entry;
  logic real_neighbours_done;
  logic real_depth_read;
  logic [6:0] real_depth_address;
  logic [4:0] real_left_index;
  logic real_luma_read;
  logic [7:0] real_luma_address;
  logic real_node_enter;
  logic [3:0] real_node_x4;
  logic [4:0] real_node_y2;
  logic [1:0] real_node_width_code;
  logic [2:0] real_node_height_code;
  logic real_node_last;
  logic [6:0] real_node_dm;
  logic [3:0] real_node_dm_equal;
  logic [NUM_CANDIDATES-1:0] real_node_legal;
  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] real_cost_vector;
  logic [NUM_CANDIDATES-1:0] real_candidate_legal;
  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] real_distortion;
  logic [LAMBDA_WIDTH-1:0] real_node_lambda;

  cre_depth_line u_real (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .depth_valid       (depth_valid),
    .depth_data        (depth_data),
    .depth_ready       (real_ready),
    .ctu_start         (ctu_start),
    .neighbours_done   (real_neighbours_done),
    .ctu_x             (ctu_x),
    .previous_returned (real_returned),
    .read              (real_depth_read),
    .read_address      (real_depth_address),
    .read_word         (real_word),
    .left_index        (real_left_index),
    .left_entry        (real_entry)
  );

  cre_context u_real_context (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .header_valid        (header_valid),
    .read_data           (read_data),
    .ctu_x               (ctu_x),
    .luma_read           (real_luma_read),
    .luma_address        (real_luma_address),
    .depth_read          (real_depth_read),
    .depth_address       (real_depth_address),
    .luma_word           (luma_word),
    .luma_regions        (luma_regions),
    .depth_word          (depth_word),
    .left_index          (real_left_index),
    .left_entry          (real_entry),
    .log2_min_qt         (log2_min_qt),
    .log2_max_bt         (log2_max_bt),
    .log2_max_tt         (log2_max_tt),
    .max_mtt_depth       (max_mtt_depth),
    .cclm_enable         (cclm_enable),
    .room_x              (room_x),
    .room_y              (room_y),
    .left_ctu_available  (left_ctu_available),
    .above_ctu_available (above_ctu_available),
    .neighbours_done     (real_neighbours_done),
    .context_costs       (context_costs),
    .lambda              (lambda),
    .node_enter          (real_node_enter),
    .node_x4             (real_node_x4),
    .node_y2             (real_node_y2),
    .node_width_code     (real_node_width_code),
    .node_height_code    (real_node_height_code),
    .node_last           (real_node_last),
    .node_dm             (real_node_dm),
    .node_dm_equal       (real_node_dm_equal),
    .node_legal          (real_node_legal),
    .cost_vector         (real_cost_vector),
    .candidate_legal     (real_candidate_legal),
    .distortion          (real_distortion),
    .node_lambda         (real_node_lambda)
  );

  logic mutant_ready;
  logic mutant_returned;
  logic [63:0] mutant_word;
  logic [4:0] mutant_entry;
  logic mutant_neighbours_done;
  logic mutant_depth_read;
  logic [6:0] mutant_depth_address;
  logic [4:0] mutant_left_index;
  logic mutant_luma_read;
  logic [7:0] mutant_luma_address;
  logic mutant_node_enter;
  logic [3:0] mutant_node_x4;
  logic [4:0] mutant_node_y2;
  logic [1:0] mutant_node_width_code;
  logic [2:0] mutant_node_height_code;
  logic mutant_node_last;
  logic [6:0] mutant_node_dm;
  logic [3:0] mutant_node_dm_equal;
  logic [NUM_CANDIDATES-1:0] mutant_node_legal;
  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] mutant_cost_vector;
  logic [NUM_CANDIDATES-1:0] mutant_candidate_legal;
  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] mutant_distortion;
  logic [LAMBDA_WIDTH-1:0] mutant_node_lambda;

  cre_depth_line_mutant u_mutant (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .depth_valid       (depth_valid),
    .depth_data        (depth_data),
    .depth_ready       (mutant_ready),
    .ctu_start         (ctu_start),
    .neighbours_done   (mutant_neighbours_done),
    .ctu_x             (ctu_x),
    .previous_returned (mutant_returned),
    .read              (mutant_depth_read),
    .read_address      (mutant_depth_address),
    .read_word         (mutant_word),
    .left_index        (mutant_left_index),
    .left_entry        (mutant_entry)
  );

  cre_context u_mutant_context (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .header_valid        (header_valid),
    .read_data           (read_data),
    .ctu_x               (ctu_x),
    .luma_read           (mutant_luma_read),
    .luma_address        (mutant_luma_address),
    .depth_read          (mutant_depth_read),
    .depth_address       (mutant_depth_address),
    .luma_word           (luma_word),
    .luma_regions        (luma_regions),
    .depth_word          (depth_word),
    .left_index          (mutant_left_index),
    .left_entry          (mutant_entry),
    .log2_min_qt         (log2_min_qt),
    .log2_max_bt         (log2_max_bt),
    .log2_max_tt         (log2_max_tt),
    .max_mtt_depth       (max_mtt_depth),
    .cclm_enable         (cclm_enable),
    .room_x              (room_x),
    .room_y              (room_y),
    .left_ctu_available  (left_ctu_available),
    .above_ctu_available (above_ctu_available),
    .neighbours_done     (mutant_neighbours_done),
    .context_costs       (context_costs),
    .lambda              (lambda),
    .node_enter          (mutant_node_enter),
    .node_x4             (mutant_node_x4),
    .node_y2             (mutant_node_y2),
    .node_width_code     (mutant_node_width_code),
    .node_height_code    (mutant_node_height_code),
    .node_last           (mutant_node_last),
    .node_dm             (mutant_node_dm),
    .node_dm_equal       (mutant_node_dm_equal),
    .node_legal          (mutant_node_legal),
    .cost_vector         (mutant_cost_vector),
    .candidate_legal     (mutant_candidate_legal),
    .distortion          (mutant_distortion),
    .node_lambda         (mutant_node_lambda)
  );

  // Follow the right-column writes of the real copy
  logic complete;

  left_column_progress u_progress (
    .clk        (clk),
    .enable     (checking),
    .left_write (u_real.left_write),
    .line_beat  (u_real.line_beat),
    .complete   (complete)
  );

  // Keep both copies in step outside the left column
  always_comb begin
    if (checking) begin
      assert (u_real.queue_count == u_mutant.queue_count);
      assert (u_real.beat == u_mutant.beat);
      assert (u_real.return_done == u_mutant.return_done);
      assert (u_real.unreturned == u_mutant.unreturned);
      assert (u_real.port_valid == u_mutant.port_valid);
      assert (u_real.port_beat == u_mutant.port_beat);
      assert (u_real.port_data == u_mutant.port_data);
      assert (u_real.line_valid == u_mutant.line_valid);
      if (u_real.line_valid) begin
        assert (u_real.line_beat == u_mutant.line_beat);
        assert (u_real.line_data == u_mutant.line_data);
        assert (u_real.line_ctu_x == u_mutant.line_ctu_x);
      end
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < u_real.queue_count) assert (u_real.queue[i] == u_mutant.queue[i]);
      end
      // Entry 30 may differ until beat 5 is written, because the mutant
      // writes it at every beat of the right column
      for (int e = 0; e < 32; e++) begin
        if ((e != 30 || complete) && u_progress.written > 3'(e / 8)) assert (u_real.left_column[e] == u_mutant.left_column[e]);
      end
    end
  end

  // Take the left entry only from a complete right column, as the control
  // proof shows for every sender that keeps the interface rules
  logic header_complete;

  always_ff @(posedge clk) begin
    header_complete <= complete;
  end

  always_comb begin
    if (checking && u_real_context.neighbour_valid && u_real_context.header_x4 == '0 && left_ctu_available) begin
      assume (header_complete);
    end
  end

  // Track whether the registers toward the lanes hold a node. A reset loads
  // them through the forced clock gate, and the lanes take nothing from them
  // until the next node has entered.
  logic lane_inputs_loaded;

  always_ff @(posedge clk) begin
    if (reset) lane_inputs_loaded <= 1'b0;
    else if (real_node_enter) lane_inputs_loaded <= 1'b1;
  end

  // Compare the outputs wherever the design reads them, and the SRAM ports
  // since both arrays start alike
  always_comb begin
    if (checking) begin
      assert (real_ready == mutant_ready);
      assert (real_returned == mutant_returned);
      assert (u_real.u_sram.write_enable == u_mutant.u_sram.write_enable);
      if (u_real.u_sram.write_enable) begin
        assert (u_real.u_sram.write_address == u_mutant.u_sram.write_address);
        assert (u_real.u_sram.write_data == u_mutant.u_sram.write_data);
      end
      assert (real_depth_read == mutant_depth_read);
      assert (real_depth_address == mutant_depth_address);
      assert (real_luma_read == mutant_luma_read);
      assert (real_luma_address == mutant_luma_address);
      assert (real_left_index == mutant_left_index);
      assert (real_neighbours_done == mutant_neighbours_done);
      assert (real_node_enter == mutant_node_enter);
      if (real_node_enter) begin
        assert (real_node_x4 == mutant_node_x4);
        assert (real_node_y2 == mutant_node_y2);
        assert (real_node_width_code == mutant_node_width_code);
        assert (real_node_height_code == mutant_node_height_code);
        assert (real_node_last == mutant_node_last);
        assert (real_node_dm == mutant_node_dm);
        assert (real_node_dm_equal == mutant_node_dm_equal);
        assert (real_node_legal == mutant_node_legal);
      end
      if (lane_inputs_loaded) begin
        assert (real_cost_vector == mutant_cost_vector);
        assert (real_candidate_legal == mutant_candidate_legal);
        assert (real_distortion == mutant_distortion);
        assert (real_node_lambda == mutant_node_lambda);
      end
    end
  end

endmodule
