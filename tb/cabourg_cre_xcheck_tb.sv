// Cabourg-CRE four-state reset check

`timescale 1ns / 1ps

module cabourg_cre_xcheck_tb;

  reg clk;
  reg rst_n;
  reg node_valid;
  reg [191:0] node_data;
  wire node_ready;
  reg luma_valid;
  reg [31:0] luma_data;
  wire luma_ready;
  reg depth_valid;
  reg [63:0] depth_data;
  wire depth_ready;
  wire result_valid;
  wire [191:0] result_data;
  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  cabourg_cre dut (
    .clk(clk),
    .rst_n(rst_n),
    .node_valid(node_valid),
    .node_data(node_data),
    .node_ready(node_ready),
    .luma_valid(luma_valid),
    .luma_data(luma_data),
    .luma_ready(luma_ready),
    .depth_valid(depth_valid),
    .depth_data(depth_data),
    .depth_ready(depth_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer reset_cycles;
  integer errors;
  integer edges_checked;
  integer nodes_sent;
  integer last_results;
  integer returns_sent;
  integer seed;
  integer cycle;
  reg reset_acted;
  reg scan_out_data;
  integer scan_out_unknown;
  wire [7:0] scan_out_checked = scan_out_data ? 8'd0 : scan_out;

  initial begin
    clk = 1'b0;
    forever #0.421 clk = ~clk;
  end

  // Control outputs must be known at every edge once reset has acted
  // In a netlist scan_out carries the last flop of each chain, which holds data in function mode, so it is
  // only counted there.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (reset_acted) begin
      edges_checked = edges_checked + 1;
      if (scan_out_data && ^scan_out === 1'bx) scan_out_unknown = scan_out_unknown + 1;
      if (^{node_ready, luma_ready, depth_ready, result_valid, scan_out_checked} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("[%0d] unknown control output: node_ready %b luma_ready %b depth_ready %b result_valid %b scan_out %b",
                   cycle, node_ready, luma_ready, depth_ready, result_valid, scan_out);
        end

        // Stop early because traffic cannot flow once a ready stays unknown
        if (errors == 100) begin
          $display("stopped after %0d edges with an unknown control output", errors);
          $display("XCHECK FAIL");
          $finish;
        end
      end
      if (result_valid === 1'b1 && result_data[167] === 1'b1) last_results = last_results + 1;
    end
    if (rst_n === 1'b0) reset_acted <= 1'b1;
  end

  // Offer one beat and wait for its transfer
  task node_beat(input [191:0] beat);
    begin
      node_valid <= 1'b1;
      node_data <= beat;
      @(posedge clk);
      while (node_ready !== 1'b1) @(posedge clk);
      node_valid <= 1'b0;
      node_data <= {192{1'bx}};
    end
  endtask

  task luma_beat(input [31:0] beat);
    begin
      luma_valid <= 1'b1;
      luma_data <= beat;
      @(posedge clk);
      while (luma_ready !== 1'b1) @(posedge clk);
      luma_valid <= 1'b0;
      luma_data <= {32{1'bx}};
    end
  endtask

  task depth_beat(input [63:0] beat);
    begin
      depth_valid <= 1'b1;
      depth_data <= beat;
      @(posedge clk);
      while (depth_ready !== 1'b1) @(posedge clk);
      depth_valid <= 1'b0;
      depth_data <= {64{1'bx}};
    end
  endtask

  // Node stream: a PARAM packet, then CTUs of 8x8 nodes in a one-CTU-wide tile
  task node_stream(input integer ctus, input integer nodes);
    integer c;
    integer i;
    reg [191:0] beat;
    begin
      beat = 192'd0;
      beat[191:190] = 2'd1;
      beat[17:0] = 18'd14848;
      beat[20:18] = 3'd3;
      beat[23:21] = 3'd6;
      beat[26:24] = 3'd5;
      beat[29:27] = 3'd3;
      beat[30] = 1'b1;
      beat[47:32] = 16'd7680;
      beat[63:48] = 16'd4320;
      beat[69:64] = 6'd5;
      beat[75:70] = 6'd5;
      beat[81:76] = 6'd2;
      node_beat(beat);
      for (c = 0; c < ctus; c = c + 1) begin
        beat = {6{$random(seed)}} & {{57{1'b0}}, {135{1'b1}}};
        beat[191:190] = 2'd2;
        beat[140:135] = 6'd5;
        beat[146:141] = 6'd2 + c;
        node_beat(beat);
        node_beat({$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)} &
                  {{57{1'b0}}, {135{1'b1}}});
        node_beat({$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)} &
                  {{57{1'b0}}, {135{1'b1}}});
        for (i = 0; i < nodes; i = i + 1) begin
          beat = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
          beat[191:190] = 2'd0;
          beat[189:186] = (2 * i) % 16;
          beat[185:181] = (4 * i) % 32;
          beat[180:179] = 2'd1;
          beat[178:176] = 3'd2;
          beat[175:174] = 2'd2;
          beat[173:171] = 3'd0;
          beat[170:168] = 3'd1;
          beat[167:165] = 3'd1;
          beat[164:157] = 8'h2a;
          beat[156:149] = 8'h4a;
          beat[148] = i == nodes - 1;
          beat[147:144] = 4'd0;
          node_beat(beat);
          node_beat({$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)});
          nodes_sent = nodes_sent + 1;
        end
      end
    end
  endtask

  task luma_stream(input integer ctus);
    integer c;
    integer m;
    begin
      for (c = 0; c < ctus; c = c + 1) begin
        luma_beat(32'h0000_3131);
        for (m = 0; m < 256; m = m + 1) begin
          luma_beat($random(seed) & 32'h3f3f_3f3f);
        end
      end
    end
  endtask

  // Each return follows the last result of its CTU
  task depth_stream(input integer ctus);
    integer c;
    integer b;
    begin
      for (c = 0; c < ctus; c = c + 1) begin
        while (last_results <= c) @(posedge clk);
        for (b = 0; b < 6; b = b + 1) begin
          depth_beat(64'h2a2a_2a2a_2a2a_2a2a);
        end
        returns_sent = returns_sent + 1;
      end
    end
  endtask

  task apply_reset(input integer cycles);
    begin
      node_valid <= 1'b0;
      luma_valid <= 1'b0;
      depth_valid <= 1'b0;
      if (cycles > 0) begin
        rst_n <= 1'b0;
        repeat (cycles) @(posedge clk);
      end
      rst_n <= 1'b1;
      nodes_sent = 0;
      last_results = 0;
      returns_sent = 0;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    edges_checked = 0;
    nodes_sent = 0;
    last_results = 0;
    returns_sent = 0;
    reset_acted = 1'b0;
    seed = 7;
    scan_out_unknown = 0;
    scan_out_data = $test$plusargs("scan_out_data");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 2;

    // Everything unknown, then the first reset
    rst_n = 1'bx;
    node_valid = 1'bx;
    node_data = {192{1'bx}};
    luma_valid = 1'bx;
    luma_data = {32{1'bx}};
    depth_valid = 1'bx;
    depth_data = {64{1'bx}};
    scan_en = 1'b0;
    scan_in = 8'd0;
    repeat (3) @(posedge clk);
    $display("reset of %0d edges from an unknown state", reset_cycles);
    apply_reset(reset_cycles);
    if (reset_cycles == 0) reset_acted = 1'b1;

    // Traffic cut by a reset between the beats of a node
    $display("traffic, then a reset in mid-traffic");
    fork : cut_traffic
      node_stream(2, 40);
      luma_stream(2);
      depth_stream(2);
      begin
        wait (nodes_sent >= 25);
        @(posedge clk);
        disable cut_traffic;
      end
    join
    apply_reset(reset_cycles);

    // Traffic to the end
    $display("traffic after the reset");
    fork
      node_stream(2, 30);
      luma_stream(2);
      depth_stream(2);
    join
    repeat (40) @(posedge clk);

    $display("%0d edges checked, %0d with an unknown control output, %0d returns", edges_checked, errors,
             returns_sent);
    if (scan_out_data) $display("scan_out not checked, unknown at %0d edges", scan_out_unknown);
    if (errors == 0 && edges_checked > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #10000;
    $display("watchdog: no end after 10 us");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
