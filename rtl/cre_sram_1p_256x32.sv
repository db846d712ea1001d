// Single-port 256x32 SRAM

module cre_sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic gated_clk;

  // Clock the macro only in the cycles that it is accessed
  // With its clock stopped the macro holds the last word read, where an idle edge used to leave the
  // read data unknown. The gate stays closed in reset because the array has no reset state.
  cre_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
