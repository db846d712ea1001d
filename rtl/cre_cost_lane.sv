// Cost lane

module cre_cost_lane
  import cre_pkg::*;
(
  input  logic clk_bin,
  input  logic clk_multiply_1,
  input  logic clk_multiply_2,
  input  logic clk_cost,

  // BIN stage
  input  logic [PASS_BITS-1:0] pass,
  input  logic [NUM_PASSES-1:0][NUM_TERMS-1:0][BIN_COST_WIDTH-1:0] rate_terms,
  input  logic [NUM_PASSES-1:0][DISTORTION_WIDTH-1:0] distortions,
  input  logic [NUM_PASSES-1:0] legal,

  // MUL1 stage
  input  logic [LAMBDA_WIDTH-1:0] lambda,

  output logic [RATE_WIDTH-1:0] rate,
  output logic [KEY_WIDTH-1:0] key
);

  logic [NUM_TERMS-1:0][BIN_COST_WIDTH-1:0] terms;
  logic [DISTORTION_WIDTH-1:0] distortion_selected;
  logic legal_selected;
  logic [RATE_WIDTH-1:0] rate_sum;

  logic [DISTORTION_WIDTH-1:0] distortion_bin;
  logic legal_bin;

  logic [LAMBDA_WIDTH-1:0] lambda_bin;
  logic [3:0][LAMBDA_WIDTH+3:0] product;
  logic [DISTORTION_WIDTH-1:0] distortion_multiply_1;
  logic legal_multiply_1;

  logic [16:0] rate_cost_sum;
  logic [16:0] rate_cost;
  logic [DISTORTION_WIDTH-1:0] distortion_multiply_2;
  logic legal_multiply_2;

  logic [COST_WIDTH-1:0] cost_sum;

  // Select the candidate of this pass
  always_comb begin
    terms = '0;
    distortion_selected = '0;
    legal_selected = 1'b0;
    for (int p = 0; p < NUM_PASSES; p++) begin
      if (pass == PASS_BITS'(p)) begin
        terms = rate_terms[p];
        distortion_selected = distortions[p];
        legal_selected = legal[p];
      end
    end
  end

  // Add the bin costs
  assign rate_sum = RATE_WIDTH'(terms[0]) + RATE_WIDTH'(terms[1])
                  + RATE_WIDTH'(terms[2]) + RATE_WIDTH'(terms[3]);

  // Copy lambda into every lane, because one register per group leaves no
  // time for the fanout into the multipliers
  always_ff @(posedge clk_bin) begin
    lambda_bin <= lambda;
    rate <= rate_sum;
    distortion_bin <= distortion_selected;
    legal_bin <= legal_selected;
  end

  // Multiply lambda by each 4-bit digit of the rate, which never exceeds 14 bits
  always_ff @(posedge clk_multiply_1) begin
    product[0] <= lambda_bin * rate[3:0];
    product[1] <= lambda_bin * rate[7:4];
    product[2] <= lambda_bin * rate[11:8];
    product[3] <= lambda_bin * rate[13:12];
    distortion_multiply_1 <= distortion_bin;
    legal_multiply_1 <= legal_bin;
  end

  // Join the digits and round to whole cost units
  assign rate_cost_sum = 17'((34'(product[0]) + {8'd0, product[1], 4'd0} + {4'd0, product[2], 8'd0}
                              + {product[3], 12'd0} + 34'h8000) >> 16);

  always_ff @(posedge clk_multiply_2) begin
    rate_cost <= rate_cost_sum;
    distortion_multiply_2 <= distortion_multiply_1;
    legal_multiply_2 <= legal_multiply_1;
  end

  // Add the distortion; an illegal candidate ranks above every legal one
  assign cost_sum = COST_WIDTH'(distortion_multiply_2) + COST_WIDTH'(rate_cost);

  always_ff @(posedge clk_cost) begin
    key <= legal_multiply_2 ? {1'b0, cost_sum} : {KEY_WIDTH{1'b1}};
  end

endmodule
