// Node port register and buffer

module cre_node_buffer (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [191:0] node_data,
  input  logic node_transfer,

  input  logic read_enable,
  output logic [191:0] read_data,
  output logic stored,
  output logic room
);

  // Register the beat next to the pins
  logic clk_port;
  logic [191:0] port_data;
  logic port_valid;

  cre_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (node_transfer),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_data <= node_data;
  end

  // Advance the pointers and fill level
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored_words <= '0;
    end else begin
      port_valid <= node_transfer;
      write_pointer <= write_pointer + 6'(port_valid);
      read_pointer <= read_pointer + 6'(read_enable);
      stored_words <= stored_words + 7'(port_valid) - 7'(read_enable);
    end
  end

  assign stored = stored_words != '0;

  // Leave space for the beat in flight and two more
  assign room = stored_words + 7'(port_valid) <= 7'd61;

  // Place three register files side by side
  for (genvar i = 0; i < 3; i++) begin : g_sram
    cre_sram_2p_64x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_pointer),
      .read_data     (read_data[64*i +: 64]),
      .write_enable  (port_valid),
      .write_address (write_pointer),
      .write_data    (port_data[64*i +: 64])
    );
  end

endmodule
