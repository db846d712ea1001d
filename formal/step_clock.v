// Clock from the solver steps

module step_clock (
  output reg clk
);

  initial clk = 1'b0;

  // Toggle at every step, so that a rising edge comes every second step
  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
