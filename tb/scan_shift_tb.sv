// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;
  localparam time PERIOD = 10ns;

  logic clk = 1'b0;
  // Hold the synchronous reset inactive, because it reaches the flops only through D, which SE masks
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire node_ready;
  wire luma_ready;
  wire depth_ready;
  wire result_valid;
  wire [191:0] result_data;

  cabourg_cre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .node_valid   (1'b0),
    .node_data    (192'd0),
    .node_ready   (node_ready),
    .luma_valid   (1'b0),
    .luma_data    (32'd0),
    .luma_ready   (luma_ready),
    .depth_valid  (1'b0),
    .depth_data   (64'd0),
    .depth_ready  (depth_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int drive_seed [CHAINS];
  int check_seed [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic expected;
  int value;
  int seed;
  int cycles;
  int failures;
  string name;

  initial begin
    // Read the traced chain lengths and polarities
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN SHIFT FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL no polarity for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value;
      if (length[chain] + MARGIN > cycles)
        cycles = length[chain] + MARGIN;
      drive_seed[chain] = 32'h5eed_0000 + 977 * chain;
      check_seed[chain] = drive_seed[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan_shift_tb: shifting %0d cycles at a %0d ns period", cycles, PERIOD / 1ns);

    // Let the clock gate latches open
    #(PERIOD);

    // Shift, comparing each scan_out with its scan_in a chain length earlier
    // Bits are compared and driven while the clock is low, so scan_out holds the bit of the last edge.
    // The expected stream is a second generator on the same seed, started a chain length later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          seed = check_seed[chain];
          expected = $random(seed) & 1;
          check_seed[chain] = seed;
          if (invert[chain] != 0)
            expected = !expected;
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        seed = drive_seed[chain];
        scan_in[chain] = $random(seed) & 1;
        drive_seed[chain] = seed;
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", chain,
               length[chain], invert[chain] ? "inverted" : "not inverted", checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < MARGIN)
        failures++;
    end
    if (failures) begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
