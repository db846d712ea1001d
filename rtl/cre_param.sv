// Parameters, CTU position and context costs

module cre_param
  import cre_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Packets at HDR
  input  logic [191:0] read_data,
  input  logic param_load,
  input  logic ctu_start,

  // Conversion of the CTU packet
  output logic conversion_busy,
  output logic conversion_read,
  output logic conversion_done,

  // PARAM fields
  output logic [LAMBDA_WIDTH-1:0] lambda,
  output logic [2:0] log2_min_qt,
  output logic [2:0] log2_max_bt,
  output logic [2:0] log2_max_tt,
  output logic [2:0] max_mtt_depth,
  output logic cclm_enable,

  // CTU position and what follows from it
  output logic [5:0] ctu_x,
  output logic [7:0] room_x,
  output logic [7:0] room_y,
  output logic left_ctu_available,
  output logic above_ctu_available,
  output logic row_start,

  output logic [NUM_CONTEXTS-1:0][2*BIN_COST_WIDTH-1:0] context_costs
);

  // Load the PARAM fields
  logic clk_param;
  logic [15:0] picture_width;
  logic [15:0] picture_height;
  logic [5:0] tile_x0;
  logic [5:0] tile_x1;
  logic [5:0] tile_y0;

  cre_clock_gate u_gate_param (
    .clk       (clk),
    .enable    (param_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_param)
  );

  always_ff @(posedge clk_param) begin
    lambda <= read_data[17:0];
    log2_min_qt <= read_data[20:18];
    log2_max_bt <= read_data[23:21];
    log2_max_tt <= read_data[26:24];
    max_mtt_depth <= read_data[29:27];
    cclm_enable <= read_data[30];
    picture_width <= read_data[47:32];
    picture_height <= read_data[63:48];
    tile_x0 <= read_data[69:64];
    tile_x1 <= read_data[75:70];
    tile_y0 <= read_data[81:76];
  end

  // Load the CTU position from beat 0
  logic [5:0] ctu_y;

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      ctu_x <= read_data[140:135];
      ctu_y <= read_data[146:141];
    end
  end

  // Derive the picture room left in the CTU, in luma samples clamped to 0..255.
  // These registers follow a packet one cycle late, which is before any node
  // behind it can read them.
  logic [16:0] room_x_full;
  logic [16:0] room_y_full;

  assign room_x_full = {1'b0, picture_width} - {4'd0, ctu_x, 7'd0};
  assign room_y_full = {1'b0, picture_height} - {4'd0, ctu_y, 7'd0};

  always_ff @(posedge clk) begin
    room_x <= room_x_full[16] ? 8'd0 : (room_x_full[15:8] != '0) ? 8'hFF : room_x_full[7:0];
    room_y <= room_y_full[16] ? 8'd0 : (room_y_full[15:8] != '0) ? 8'hFF : room_y_full[7:0];
    left_ctu_available <= ctu_x > tile_x0;
    above_ctu_available <= ctu_y > tile_y0;
    row_start <= ctu_x == tile_x0 && tile_x1 > tile_x0;
  end

  // Convert one context a cycle. Each beat stays on the buffer output, which
  // holds while it is not read, for its nine contexts.
  logic [4:0] context_index;
  logic [3:0] field_index;
  logic [4:0] context_now;
  logic [6:0] probability;
  logic [4:0] write_index;
  logic write_valid;
  logic [6:0] selected_probability;
  logic [6:0] probability_read;
  logic [4:0] read_index;
  logic read_valid;

  assign conversion_busy = ctu_start || context_index != '0 || field_index != '0;
  assign context_now = ctu_start ? 5'd0 : context_index;
  assign conversion_read = field_index == 4'(CONTEXTS_PER_BEAT - 1)
                        && context_index != 5'(NUM_CONTEXTS - 1);
  assign conversion_done = write_valid && write_index == 5'(NUM_CONTEXTS - 1);

  always_comb begin
    selected_probability = read_data[14:8];
    for (int j = 1; j < CONTEXTS_PER_BEAT; j++) begin
      if (field_index == 4'(j)) selected_probability = read_data[15*j+8 +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_index <= '0;
      field_index <= '0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= conversion_busy;
      write_valid <= read_valid;
      if (conversion_busy) begin
        context_index <= (context_now == 5'(NUM_CONTEXTS - 1)) ? '0 : context_now + 1'b1;
        field_index <= (field_index == 4'(CONTEXTS_PER_BEAT - 1)
                        || context_now == 5'(NUM_CONTEXTS - 1)) ? '0 : field_index + 1'b1;
      end
    end
  end

  // Register the probability twice, because synthesis folds the second register
  // into the table and the buffer SRAM's output would otherwise reach the table
  always_ff @(posedge clk) begin
    probability_read <= selected_probability;
    read_index <= context_now;
    probability <= probability_read;
    write_index <= read_index;
  end

  // Look up the cost of a 1 and the cost of a 0
  logic [BIN_COST_WIDTH-1:0] cost_one;
  logic [BIN_COST_WIDTH-1:0] cost_zero;

  cre_bin_cost_rom u_rom_one (
    .index (probability),
    .cost  (cost_one)
  );

  cre_bin_cost_rom u_rom_zero (
    .index (~probability),
    .cost  (cost_zero)
  );

  // Write the context cost registers
  logic clk_costs;

  cre_clock_gate u_gate_costs (
    .clk       (clk),
    .enable    (write_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_costs)
  );

  always_ff @(posedge clk_costs) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (write_valid && write_index == 5'(c)) context_costs[c] <= {cost_one, cost_zero};
    end
  end

endmodule
