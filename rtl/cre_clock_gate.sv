// Clock gate

module cre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset so that every register behind it is cleared
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
