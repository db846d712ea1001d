// Lane toggle probes

// Count the toggles of every register bit of one cost lane, by stage
module lane_toggle_probe
  import cre_pkg::*;
(
  input logic clk_bin,
  input logic [LAMBDA_WIDTH-1:0] lambda_bin,
  input logic [RATE_WIDTH-1:0] rate,
  input logic [DISTORTION_WIDTH-1:0] distortion_bin,
  input logic legal_bin,
  input logic [3:0][LAMBDA_WIDTH+3:0] product,
  input logic [DISTORTION_WIDTH-1:0] distortion_multiply_1,
  input logic legal_multiply_1,
  input logic [16:0] rate_cost,
  input logic [DISTORTION_WIDTH-1:0] distortion_multiply_2,
  input logic legal_multiply_2,
  input logic [KEY_WIDTH-1:0] key
);

  localparam int BIN_BITS = LAMBDA_WIDTH + RATE_WIDTH + DISTORTION_WIDTH + 1;
  localparam int MUL1_BITS = 4 * (LAMBDA_WIDTH + 4) + DISTORTION_WIDTH + 1;
  localparam int MUL2_BITS = 17 + DISTORTION_WIDTH + 1;

  logic [BIN_BITS-1:0] bin_now;
  logic [MUL1_BITS-1:0] mul1_now;
  logic [MUL2_BITS-1:0] mul2_now;
  logic [BIN_BITS-1:0] bin_last;
  logic [MUL1_BITS-1:0] mul1_last;
  logic [MUL2_BITS-1:0] mul2_last;
  logic [KEY_WIDTH-1:0] key_last;
  longint bin_toggles [BIN_BITS];
  longint mul1_toggles [MUL1_BITS];
  longint mul2_toggles [MUL2_BITS];
  longint cost_toggles [KEY_WIDTH];
  longint bin_edges = 0;

  assign bin_now = {legal_bin, distortion_bin, rate, lambda_bin};
  assign mul1_now = {legal_multiply_1, distortion_multiply_1, product};
  assign mul2_now = {legal_multiply_2, distortion_multiply_2, rate_cost};

  initial begin
    for (int b = 0; b < BIN_BITS; b++) bin_toggles[b] = 0;
    for (int b = 0; b < MUL1_BITS; b++) mul1_toggles[b] = 0;
    for (int b = 0; b < MUL2_BITS; b++) mul2_toggles[b] = 0;
    for (int b = 0; b < KEY_WIDTH; b++) cost_toggles[b] = 0;
  end

  // Count each stage on any change of its registers
  always @(bin_now) begin
    for (int b = 0; b < BIN_BITS; b++) if (bin_now[b] !== bin_last[b]) bin_toggles[b]++;
    bin_last = bin_now;
  end

  always @(mul1_now) begin
    for (int b = 0; b < MUL1_BITS; b++) if (mul1_now[b] !== mul1_last[b]) mul1_toggles[b]++;
    mul1_last = mul1_now;
  end

  always @(mul2_now) begin
    for (int b = 0; b < MUL2_BITS; b++) if (mul2_now[b] !== mul2_last[b]) mul2_toggles[b]++;
    mul2_last = mul2_now;
  end

  always @(key) begin
    for (int b = 0; b < KEY_WIDTH; b++) if (key[b] !== key_last[b]) cost_toggles[b]++;
    key_last = key;
  end

  always @(posedge clk_bin) bin_edges++;

  // Write one line a bit: lane scope, register, bit, toggles
  final begin
    int file;
    string path;
    if ($value$plusargs("toggles=%s", path)) begin
      file = $fopen(path, "a");
      $fdisplay(file, "edges %m bin %0d", bin_edges);
      for (int b = 0; b < LAMBDA_WIDTH; b++) $fdisplay(file, "bit %m lambda_bin[%0d] %0d", b, bin_toggles[b]);
      for (int b = 0; b < RATE_WIDTH; b++)
        $fdisplay(file, "bit %m rate[%0d] %0d", b, bin_toggles[LAMBDA_WIDTH + b]);
      for (int b = 0; b < DISTORTION_WIDTH; b++)
        $fdisplay(file, "bit %m distortion_bin[%0d] %0d", b, bin_toggles[LAMBDA_WIDTH + RATE_WIDTH + b]);
      $fdisplay(file, "bit %m legal_bin %0d", bin_toggles[BIN_BITS - 1]);
      for (int b = 0; b < 4 * (LAMBDA_WIDTH + 4); b++)
        $fdisplay(file, "bit %m product[%0d][%0d] %0d", b / (LAMBDA_WIDTH + 4), b % (LAMBDA_WIDTH + 4), mul1_toggles[b]);
      for (int b = 0; b < DISTORTION_WIDTH; b++)
        $fdisplay(file, "bit %m distortion_multiply_1[%0d] %0d", b, mul1_toggles[4 * (LAMBDA_WIDTH + 4) + b]);
      $fdisplay(file, "bit %m legal_multiply_1 %0d", mul1_toggles[MUL1_BITS - 1]);
      for (int b = 0; b < 17; b++) $fdisplay(file, "bit %m rate_cost[%0d] %0d", b, mul2_toggles[b]);
      for (int b = 0; b < DISTORTION_WIDTH; b++)
        $fdisplay(file, "bit %m distortion_multiply_2[%0d] %0d", b, mul2_toggles[17 + b]);
      $fdisplay(file, "bit %m legal_multiply_2 %0d", mul2_toggles[MUL2_BITS - 1]);
      for (int b = 0; b < KEY_WIDTH; b++) $fdisplay(file, "bit %m key[%0d] %0d", b, cost_toggles[b]);
      $fclose(file);
    end
  end

endmodule

// Count the enabled cycles of each lane stage by pass, and the comparator
// toggles of the second group
module select_toggle_probe
  import cre_pkg::*;
(
  input logic clk,
  input logic [5:0] stage_valid,
  input logic [5:0][PASS_BITS-1:0] stage_pass,
  input logic [3:0][3:0] beats,
  input logic [3:0] wins,
  input logic [KEY_WIDTH-1:0] winner_key,
  input logic [1:0] winner_index
);

  localparam int COMPARE_BITS = 16 + 4 + KEY_WIDTH + 2;

  logic [COMPARE_BITS-1:0] compare_now;
  logic [COMPARE_BITS-1:0] compare_last;
  longint compare_toggles = 0;
  longint cycles = 0;
  longint valid_cycles [6];
  longint pass_1_cycles [6];

  assign compare_now = {winner_index, winner_key, wins, beats};

  initial begin
    for (int s = 0; s < 6; s++) begin
      valid_cycles[s] = 0;
      pass_1_cycles[s] = 0;
    end
  end

  // Sample the pass tokens ahead of each edge
  always @(posedge clk) begin
    cycles++;
    for (int s = 0; s < 6; s++) begin
      if (stage_valid[s]) valid_cycles[s]++;
      if (stage_valid[s] && stage_pass[s] == PASS_BITS'(1)) pass_1_cycles[s]++;
    end
  end

  // Count the comparator outputs once they have settled at the falling edge
  always @(negedge clk) begin
    compare_toggles += $countones(compare_now ^ compare_last);
    compare_last = compare_now;
  end

  final begin
    int file;
    string path;
    if ($value$plusargs("toggles=%s", path)) begin
      file = $fopen(path, "a");
      $fdisplay(file, "cycles %0d", cycles);
      for (int s = 0; s < 6; s++) $fdisplay(file, "stage %0d %0d %0d", s, valid_cycles[s], pass_1_cycles[s]);
      $fdisplay(file, "compare g_group[1] %0d", compare_toggles);
      $fclose(file);
    end
  end

endmodule

// Write every output after the first reset, one line a cycle
module output_probe (
  input logic clk,
  input logic rst_n,
  input logic result_valid,
  input logic [191:0] result_data,
  input logic node_ready,
  input logic luma_ready,
  input logic depth_ready
);

  int file = 0;
  bit started = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("outputs=%s", path)) file = $fopen(path, "w");
  end

  always @(posedge clk) begin
    if (rst_n) started = 1'b1;
    if (started && file != 0) begin
      $fdisplay(file, "%b %b %b %b %h", node_ready, luma_ready, depth_ready, result_valid, result_data);
    end
  end

  final if (file != 0) $fclose(file);

endmodule

bind cre_cost_lane lane_toggle_probe u_lane_toggle_probe (.*);

bind cre_select select_toggle_probe u_select_toggle_probe (
  .clk          (clk),
  .stage_valid  (stage_valid),
  .stage_pass   (stage_pass),
  .beats        (g_group[1].beats),
  .wins         (g_group[1].wins),
  .winner_key   (g_group[1].winner_key),
  .winner_index (g_group[1].winner_index)
);

bind cabourg_cre output_probe u_output_probe (.*);
