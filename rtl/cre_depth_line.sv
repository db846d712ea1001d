// Depth line and left column

module cre_depth_line (
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic scan_en,

  // Depth return port
  input  logic depth_valid,
  input  logic [63:0] depth_data,
  output logic depth_ready,

  // CTU tracking
  input  logic ctu_start,
  input  logic neighbours_done,
  input  logic [5:0] ctu_x,
  output logic previous_returned,

  // Border reads
  input  logic read,
  input  logic [6:0] read_address,
  output logic [63:0] read_word,
  input  logic [4:0] left_index,
  output logic [4:0] left_entry
);

  localparam int QUEUE_DEPTH = 3;

  // Queue the CTUs whose return is due, oldest first
  logic [5:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic [2:0] beat;
  logic depth_transfer;
  logic last_transfer;
  logic return_done;
  logic [1:0] unreturned;

  // Pop the queue a cycle after the sixth beat, so that depth_valid drives only
  // the beat counter, the port valid and depth_ready
  assign depth_transfer = depth_valid && depth_ready;
  assign last_transfer = depth_transfer && beat == 3'd5;
  assign queue_count_next = queue_count + 2'(neighbours_done) - 2'(return_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      beat <= '0;
      unreturned <= '0;
      return_done <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      return_done <= last_transfer;
      if (depth_transfer) begin
        beat <= last_transfer ? '0 : beat + 1'b1;
      end
      unreturned <= unreturned + 2'(ctu_start) - 2'(return_done);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (return_done) begin
        if (neighbours_done && queue_count - 1'b1 == 2'(i)) queue[i] <= ctu_x;
        else if (i < QUEUE_DEPTH - 1) queue[i] <= queue[i + 1];
      end else if (neighbours_done && queue_count == 2'(i)) begin
        queue[i] <= ctu_x;
      end
    end
  end

  // Check that only the current CTU may still owe its return
  assign previous_returned = unreturned <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_ready <= 1'b0;
    end else begin
      depth_ready <= queue_count_next - 2'(last_transfer) != '0;
    end
  end

  // Register the beat at the east edge, then once more toward the SRAM
  logic [63:0] port_data;
  logic port_valid;
  logic [2:0] port_beat;
  logic [5:0] port_ctu_x;
  logic [63:0] line_data;
  logic line_valid;
  logic [2:0] line_beat;
  logic [5:0] line_ctu_x;

  always_ff @(posedge clk) begin
    port_data <= depth_data;
    port_beat <= beat;
    port_ctu_x <= return_done ? queue[1] : queue[0];
    if (port_valid) begin
      line_data <= port_data;
      line_beat <= port_beat;
      line_ctu_x <= port_ctu_x;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      port_valid <= depth_transfer;
      line_valid <= port_valid;
    end
  end

  // Write the bottom row to the depth line
  cre_sram_2p_128x64 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_word),
    .write_enable  (line_valid && line_beat < 3'd2),
    .write_address ({line_ctu_x, line_beat[0]}),
    .write_data    (line_data)
  );

  // Write the right column to the left-column register. Only the quadtree
  // depth and the height code are kept, because the split contexts use no more.
  logic clk_left;
  logic left_write;
  logic [4:0] left_column [32];

  assign left_write = line_valid && line_beat >= 3'd2;

  cre_clock_gate u_gate_left (
    .clk       (clk),
    .enable    (left_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_left)
  );

  always_ff @(posedge clk_left) begin
    for (int e = 0; e < 32; e++) begin
      if (left_write && 3'(line_beat - 3'd2) == 3'(e / 8)) begin
        left_column[e] <= {line_data[8*(e % 8) + 5 +: 2], line_data[8*(e % 8) +: 3]};
      end
    end
  end

  assign left_entry = left_column[left_index];

endmodule
