// Repeated key of a held lane

module idle_repeat_proof
  import cre_pkg::*;
(
  input  logic free_bin_enable,
  input  logic free_multiply_1_enable,
  input  logic free_multiply_2_enable,
  input  logic free_cost_enable,
  input  logic [PASS_BITS-1:0] pass,
  input  logic [NUM_PASSES-1:0][NUM_TERMS-1:0][BIN_COST_WIDTH-1:0] rate_terms,
  input  logic [NUM_PASSES-1:0][DISTORTION_WIDTH-1:0] distortions,
  input  logic [NUM_PASSES-1:0] legal,
  input  logic [LAMBDA_WIDTH-1:0] lambda
);

  logic clk;

  step_clock u_clock (
    .clk (clk)
  );

  // Count the cycles of the window
  logic [2:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd5) cycle <= cycle + 3'd1;
  end

  // Close BIN in cycle 0 and open MUL1, MUL2 and COST for pass 0 and pass 1.
  // Drive these as constants, not assumptions, because ABC folds only
  // constants when it unrolls the lane.
  logic bin_enable;
  logic multiply_1_enable;
  logic multiply_2_enable;
  logic cost_enable;

  assign bin_enable = cycle == 3'd0 ? 1'b0 : free_bin_enable;
  assign multiply_1_enable = cycle <= 3'd1 ? 1'b1 : free_multiply_1_enable;
  assign multiply_2_enable = cycle == 3'd1 || cycle == 3'd2 ? 1'b1 : free_multiply_2_enable;
  assign cost_enable = cycle == 3'd2 || cycle == 3'd3 ? 1'b1 : free_cost_enable;

  logic clk_bin;
  logic clk_multiply_1;
  logic clk_multiply_2;
  logic clk_cost;

  cre_clock_gate u_gate_bin (
    .clk       (clk),
    .enable    (bin_enable),
    .reset     (1'b0),
    .scan_en   (1'b0),
    .gated_clk (clk_bin)
  );

  cre_clock_gate u_gate_multiply_1 (
    .clk       (clk),
    .enable    (multiply_1_enable),
    .reset     (1'b0),
    .scan_en   (1'b0),
    .gated_clk (clk_multiply_1)
  );

  cre_clock_gate u_gate_multiply_2 (
    .clk       (clk),
    .enable    (multiply_2_enable),
    .reset     (1'b0),
    .scan_en   (1'b0),
    .gated_clk (clk_multiply_2)
  );

  cre_clock_gate u_gate_cost (
    .clk       (clk),
    .enable    (cost_enable),
    .reset     (1'b0),
    .scan_en   (1'b0),
    .gated_clk (clk_cost)
  );

  logic [KEY_WIDTH-1:0] key;

  cre_cost_lane u_lane (
    .clk_bin        (clk_bin),
    .clk_multiply_1 (clk_multiply_1),
    .clk_multiply_2 (clk_multiply_2),
    .clk_cost       (clk_cost),
    .pass           (pass),
    .rate_terms     (rate_terms),
    .distortions    (distortions),
    .legal          (legal),
    .lambda         (lambda),
    .rate           (),
    .key            (key)
  );

  // Record the key one cycle back
  logic [KEY_WIDTH-1:0] previous_key;

  always_ff @(posedge clk) begin
    previous_key <= key;
  end

  // Compare the key of pass 1 with that of pass 0. The lane starts from a free
  // state, and this is the only cycle that asserts, so a BMC that reaches it
  // covers every window in the design.
  always_comb begin
    if (cycle == 3'd4) assert (key == previous_key);
  end

endmodule
