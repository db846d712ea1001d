// Cabourg-CRE chroma rate estimator

module cabourg_cre
  import cre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic node_valid,
  input  logic [191:0] node_data,
  output logic node_ready,

  input  logic luma_valid,
  input  logic [31:0] luma_data,
  output logic luma_ready,

  input  logic depth_valid,
  input  logic [63:0] depth_data,
  output logic depth_ready,

  output logic result_valid,
  output logic [191:0] result_data,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched after placement.
  input  logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out
);

  assign scan_out = '0;

  // Delay the reset by one cycle for the control logic
  logic reset_n_registered;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset = !reset_n_registered;

  // Node admission and buffer
  logic node_transfer;
  logic buffer_stored;
  logic buffer_room;
  logic buffer_read;
  logic [191:0] read_data;
  logic header_valid;
  logic param_load;
  logic ctu_start;
  logic conversion_busy;
  logic conversion_read;
  logic conversion_done;
  logic luma_bank_full;
  logic previous_returned;
  logic row_start;

  cre_issue u_issue (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .node_valid        (node_valid),
    .node_type         (node_data[191:190]),
    .node_ready        (node_ready),
    .node_transfer     (node_transfer),
    .buffer_stored     (buffer_stored),
    .buffer_room       (buffer_room),
    .buffer_read       (buffer_read),
    .read_type         (read_data[191:190]),
    .header_valid      (header_valid),
    .param_load        (param_load),
    .ctu_start         (ctu_start),
    .conversion_busy   (conversion_busy),
    .conversion_read   (conversion_read),
    .conversion_done   (conversion_done),
    .luma_bank_full    (luma_bank_full),
    .previous_returned (previous_returned),
    .row_start         (row_start)
  );

  cre_node_buffer u_node_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .node_data     (node_data),
    .node_transfer (node_transfer),
    .read_enable   (buffer_read),
    .read_data     (read_data),
    .stored        (buffer_stored),
    .room          (buffer_room)
  );

  // Parameters and context costs
  logic [LAMBDA_WIDTH-1:0] lambda;
  logic [2:0] log2_min_qt;
  logic [2:0] log2_max_bt;
  logic [2:0] log2_max_tt;
  logic [2:0] max_mtt_depth;
  logic cclm_enable;
  logic [5:0] ctu_x;
  logic [7:0] room_x;
  logic [7:0] room_y;
  logic left_ctu_available;
  logic above_ctu_available;
  logic [NUM_CONTEXTS-1:0][2*BIN_COST_WIDTH-1:0] context_costs;

  cre_param u_param (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .read_data           (read_data),
    .param_load          (param_load),
    .ctu_start           (ctu_start),
    .conversion_busy     (conversion_busy),
    .conversion_read     (conversion_read),
    .conversion_done     (conversion_done),
    .lambda              (lambda),
    .log2_min_qt         (log2_min_qt),
    .log2_max_bt         (log2_max_bt),
    .log2_max_tt         (log2_max_tt),
    .max_mtt_depth       (max_mtt_depth),
    .cclm_enable         (cclm_enable),
    .ctu_x               (ctu_x),
    .room_x              (room_x),
    .room_y              (room_y),
    .left_ctu_available  (left_ctu_available),
    .above_ctu_available (above_ctu_available),
    .row_start           (row_start),
    .context_costs       (context_costs)
  );

  // Luma banks and depth line
  logic luma_read;
  logic [7:0] luma_address;
  logic neighbours_done;
  logic [31:0] luma_word;
  logic [15:0] luma_regions;
  logic depth_read;
  logic [6:0] depth_address;
  logic [63:0] depth_word;
  logic [4:0] left_index;
  logic [4:0] left_entry;

  cre_luma_map u_luma_map (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .luma_valid   (luma_valid),
    .luma_data    (luma_data),
    .luma_ready   (luma_ready),
    .ctu_start    (ctu_start),
    .read         (luma_read),
    .read_address (luma_address),
    .release_bank (neighbours_done),
    .luma_word    (luma_word),
    .luma_regions (luma_regions),
    .bank_full    (luma_bank_full)
  );

  cre_depth_line u_depth_line (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .depth_valid       (depth_valid),
    .depth_data        (depth_data),
    .depth_ready       (depth_ready),
    .ctu_start         (ctu_start),
    .neighbours_done   (neighbours_done),
    .ctu_x             (ctu_x),
    .previous_returned (previous_returned),
    .read              (depth_read),
    .read_address      (depth_address),
    .read_word         (depth_word),
    .left_index        (left_index),
    .left_entry        (left_entry)
  );

  // Header, neighbours and contexts
  logic node_enter;
  logic [3:0] node_x4;
  logic [4:0] node_y2;
  logic [1:0] node_width_code;
  logic [2:0] node_height_code;
  logic node_last;
  logic [6:0] node_dm;
  logic [3:0] node_dm_equal;
  logic [NUM_CANDIDATES-1:0] node_legal;
  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] cost_vector;
  logic [NUM_CANDIDATES-1:0] candidate_legal;
  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] distortion;
  logic [LAMBDA_WIDTH-1:0] node_lambda;

  cre_context u_context (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .header_valid        (header_valid),
    .read_data           (read_data),
    .ctu_x               (ctu_x),
    .luma_read           (luma_read),
    .luma_address        (luma_address),
    .depth_read          (depth_read),
    .depth_address       (depth_address),
    .luma_word           (luma_word),
    .luma_regions        (luma_regions),
    .depth_word          (depth_word),
    .left_index          (left_index),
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
    .neighbours_done     (neighbours_done),
    .context_costs       (context_costs),
    .lambda              (lambda),
    .node_enter          (node_enter),
    .node_x4             (node_x4),
    .node_y2             (node_y2),
    .node_width_code     (node_width_code),
    .node_height_code    (node_height_code),
    .node_last           (node_last),
    .node_dm             (node_dm),
    .node_dm_equal       (node_dm_equal),
    .node_legal          (node_legal),
    .cost_vector         (cost_vector),
    .candidate_legal     (candidate_legal),
    .distortion          (distortion),
    .node_lambda         (node_lambda)
  );

  // Build the lanes in groups of four
  logic bin_valid;
  logic [PASS_BITS-1:0] bin_pass;
  logic multiply_1_valid;
  logic multiply_2_valid;
  logic cost_valid;
  logic [NUM_LANES-1:0][RATE_WIDTH-1:0] lane_rate;
  logic [NUM_LANES-1:0][KEY_WIDTH-1:0] lane_key;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int SIZE = (NUM_LANES - FIRST < GROUP_SIZE) ? NUM_LANES - FIRST : GROUP_SIZE;

    logic clk_multiply_1;
    logic clk_multiply_2;
    logic clk_cost;

    cre_clock_gate u_gate_multiply_1 (
      .clk       (clk),
      .enable    (multiply_1_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (clk_multiply_1)
    );

    cre_clock_gate u_gate_multiply_2 (
      .clk       (clk),
      .enable    (multiply_2_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (clk_multiply_2)
    );

    cre_clock_gate u_gate_cost (
      .clk       (clk),
      .enable    (cost_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (clk_cost)
    );

    for (genvar i = 0; i < SIZE; i++) begin : g_lane
      localparam int LANE = FIRST + i;

      logic [NUM_PASSES-1:0][NUM_TERMS-1:0][BIN_COST_WIDTH-1:0] rate_terms;
      logic [NUM_PASSES-1:0][DISTORTION_WIDTH-1:0] distortions;
      logic [NUM_PASSES-1:0] legal;

      // Wire each pass's candidate to the lane
      for (genvar p = 0; p < NUM_PASSES; p++) begin : g_pass
        localparam int CANDIDATE = p * NUM_LANES + LANE;

        for (genvar t = 0; t < NUM_TERMS; t++) begin : g_term
          localparam int SOURCE = rate_term_source(CANDIDATE, t);

          if (SOURCE < VECTOR_SIZE) begin : g_vector
            assign rate_terms[p][t] = cost_vector[SOURCE];
          end else if (SOURCE == TERM_BYPASS_1) begin : g_bypass_1
            assign rate_terms[p][t] = BIN_COST_WIDTH'(256);
          end else if (SOURCE == TERM_BYPASS_2) begin : g_bypass_2
            assign rate_terms[p][t] = BIN_COST_WIDTH'(512);
          end else begin : g_zero
            assign rate_terms[p][t] = '0;
          end
        end

        if (CANDIDATE >= 1 && CANDIDATE < NUM_CANDIDATES) begin : g_candidate
          assign distortions[p] = distortion[CANDIDATE];
          assign legal[p] = candidate_legal[CANDIDATE];
        end else if (CANDIDATE == 0) begin : g_no_split
          assign distortions[p] = '0;
          assign legal[p] = candidate_legal[0];
        end else begin : g_idle
          assign distortions[p] = '0;
          assign legal[p] = 1'b0;
        end
      end

      // Gate BIN for each lane on its own. Lanes on one gated clock would have
      // their lambda copies merged back into one register by synthesis.
      // A lane that has no candidate in some pass stops BIN in that pass. Its
      // BIN registers then keep the candidate of the pass before, so the later
      // stages compute that candidate's key again. The select unit has already
      // ranked that key and replaces the running minimum only with a strictly
      // lower one, so the repeat never wins.
      logic clk_bin;
      logic bin_enable;

      localparam logic [2**PASS_BITS-1:0] IDLE_PASSES = lane_idle_passes(LANE);

      if (IDLE_PASSES != '0) begin : g_stop_idle
        assign bin_enable = bin_valid && !IDLE_PASSES[bin_pass];
      end else begin : g_busy
        assign bin_enable = bin_valid;
      end

      cre_clock_gate u_gate_bin (
        .clk       (clk),
        .enable    (bin_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (clk_bin)
      );

      cre_cost_lane u_lane (
        .clk_bin        (clk_bin),
        .clk_multiply_1 (clk_multiply_1),
        .clk_multiply_2 (clk_multiply_2),
        .clk_cost       (clk_cost),
        .pass           (bin_pass),
        .rate_terms     (rate_terms),
        .distortions    (distortions),
        .legal          (legal),
        .lambda         (node_lambda),
        .rate           (lane_rate[LANE]),
        .key            (lane_key[LANE])
      );
    end
  end

  // Selection and result
  cre_select u_select (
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
    .bin_valid        (bin_valid),
    .bin_pass         (bin_pass),
    .multiply_1_valid (multiply_1_valid),
    .multiply_2_valid (multiply_2_valid),
    .cost_valid       (cost_valid),
    .lane_rate        (lane_rate),
    .lane_key         (lane_key),
    .result_valid     (result_valid),
    .result_data      (result_data)
  );

endmodule
