// Two-port 64x64 register file

module cre_sram_2p_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in the cycles that it is accessed
  // A port with its enable low holds its read data and contents, so a stopped clock changes nothing
  // at the pins. The gates stay closed in reset because the array has no reset state.
  cre_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_enable),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  cre_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (write_enable),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
