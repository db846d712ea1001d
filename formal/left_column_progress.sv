// Left-column write progress

module left_column_progress (
  input  logic clk,
  input  logic enable,
  input  logic left_write,
  input  logic [2:0] line_beat,
  output logic complete
);

  // Count the right-column beats written in order. Beats 2 to 5 in a row,
  // with no other left-column write between them, rewrite all 32 entries.
  // Writes before enable rises are not counted.
  logic [2:0] written = '0;

  always_ff @(posedge clk) begin
    if (!enable) written <= '0;
    else if (left_write) begin
      if (line_beat == 3'd2) written <= 3'd1;
      else if (line_beat == 3'd2 + written && written != '0 && written <= 3'd3) written <= written + 3'd1;
      else written <= '0;
    end
  end

  assign complete = written == 3'd4;

endmodule
