// Luma mode banks

module cre_luma_map (
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic scan_en,

  // Luma port
  input  logic luma_valid,
  input  logic [31:0] luma_data,
  output logic luma_ready,

  // Node side
  input  logic ctu_start,
  input  logic read,
  input  logic [7:0] read_address,
  input  logic release_bank,
  output logic [31:0] luma_word,
  output logic [15:0] luma_regions,
  output logic bank_full
);

  localparam logic [8:0] LAST_BEAT = 9'd256;

  // Bank states
  logic fill_bank;
  logic [8:0] beat;
  logic [1:0] full;
  logic [1:0] full_next;
  logic fill_bank_next;
  logic node_bank;
  logic read_bank;

  // Capture the luma beat
  logic luma_transfer;
  logic [31:0] port_data;
  logic port_valid;
  logic port_bank;
  logic [8:0] port_beat;

  logic at_last_beat;

  assign luma_transfer = luma_valid && luma_ready;

  // Capture every cycle, so that luma_valid drives only the few control flops
  always_ff @(posedge clk) begin
    port_data <= luma_data;
    port_bank <= fill_bank;
  end

  // Count the beats already in the port register, so that the counter never
  // waits for luma_valid. The beat on the port is the last one of the CTU when
  // 256 beats have come before it.
  assign port_beat = beat;
  assign at_last_beat = port_valid ? beat == LAST_BEAT - 1'b1 : beat == LAST_BEAT;

  // Fill and release the banks
  always_comb begin
    full_next = full;
    fill_bank_next = fill_bank;
    if (luma_transfer && at_last_beat) begin
      full_next[fill_bank] = 1'b1;
      fill_bank_next = !fill_bank;
    end
    if (release_bank) begin
      full_next[read_bank] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      fill_bank <= 1'b0;
      beat <= '0;
      full <= '0;
      node_bank <= 1'b1;
    end else begin
      port_valid <= luma_transfer;
      fill_bank <= fill_bank_next;
      full <= full_next;
      if (port_valid) begin
        beat <= (beat == LAST_BEAT) ? '0 : beat + 1'b1;
      end
      if (ctu_start) begin
        node_bank <= !node_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_ready <= 1'b0;
    end else begin
      luma_ready <= !full_next[fill_bank_next];
    end
  end

  assign bank_full = full[node_bank];

  // Store the region beat of each bank
  logic clk_region;
  logic region_write;
  logic [15:0] region [2];

  assign region_write = port_valid && port_beat == '0;

  cre_clock_gate u_gate_region (
    .clk       (clk),
    .enable    (region_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_region)
  );

  always_ff @(posedge clk_region) begin
    if (region_write) begin
      region[port_bank] <= port_data[15:0];
    end
  end

  // Write a bank only while it is free and read it only while it is full
  logic [1:0][31:0] bank_data;
  logic [7:0] write_address;

  assign write_address = 8'(port_beat - 9'd1);

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = port_valid && port_beat != '0 && port_bank == 1'(k);
    assign bank_read = read && node_bank == 1'(k);

    cre_sram_1p_256x32 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (bank_write || bank_read),
      .write_enable (bank_write),
      .address      (bank_write ? write_address : read_address),
      .write_data   (port_data),
      .read_data    (bank_data[k])
    );
  end

  // Return the word and regions of the bank read at HDR
  always_ff @(posedge clk) begin
    read_bank <= node_bank;
  end

  assign luma_word = bank_data[read_bank];
  assign luma_regions = region[read_bank];

endmodule
