// Node admission and buffer read

module cre_issue
  import cre_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic rst_n,

  // Node port
  input  logic node_valid,
  input  logic [1:0] node_type,
  output logic node_ready,
  output logic node_transfer,

  // Node buffer
  input  logic buffer_stored,
  input  logic buffer_room,
  output logic buffer_read,

  // Word from the buffer at HDR
  input  logic [1:0] read_type,
  output logic header_valid,
  output logic param_load,
  output logic ctu_start,

  // CTU packet conversion
  input  logic conversion_busy,
  input  logic conversion_read,
  input  logic conversion_done,

  // First node of a CTU
  input  logic luma_bank_full,
  input  logic previous_returned,
  input  logic row_start
);

  // Read side

  logic word_valid;
  logic expect_first;
  logic [1:0] words_left;
  logic first_word;

  // Hold the buffer output while a CTU packet is converted
  assign buffer_read = conversion_busy ? conversion_read : buffer_stored;

  // Decode the packet type of each beat 0
  assign first_word = word_valid && expect_first;
  assign header_valid = first_word && read_type == PACKET_NODE;
  assign param_load = first_word && read_type == PACKET_PARAM;
  assign ctu_start = first_word && read_type == PACKET_CTU;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      expect_first <= 1'b1;
      words_left <= '0;
    end else begin
      word_valid <= buffer_read;
      if (first_word) begin
        if (read_type == PACKET_NODE) begin
          expect_first <= 1'b0;
          words_left <= 2'd1;
        end else if (read_type == PACKET_CTU) begin
          expect_first <= 1'b0;
          words_left <= 2'd2;
        end
      end else if (word_valid) begin
        words_left <= words_left - 1'b1;
        expect_first <= words_left == 2'd1;
      end
    end
  end

  // Port side

  logic [1:0] beats_left;
  logic [1:0] beats_left_next;
  logic packet_start;
  logic node_start;
  logic pending;
  logic pending_next;
  logic first_node;
  logic first_node_next;
  logic [PASS_BITS-1:0] gap;
  logic [PASS_BITS-1:0] gap_next;
  logic first_node_clear;
  logic admit;

  assign node_transfer = node_valid && node_ready;
  assign packet_start = node_transfer && beats_left == '0;
  assign node_start = packet_start && node_type == PACKET_NODE;

  // Count the remaining beats of the packet at the port
  always_comb begin
    beats_left_next = beats_left;
    if (packet_start) begin
      if (node_type == PACKET_NODE) beats_left_next = 2'd1;
      else if (node_type == PACKET_CTU) beats_left_next = 2'd2;
    end else if (node_transfer) begin
      beats_left_next = beats_left - 1'b1;
    end
  end

  // Hold the port behind a PARAM or CTU packet until it is applied
  assign pending_next = (pending && !param_load && !conversion_done)
                     || (packet_start && (node_type == PACKET_PARAM || node_type == PACKET_CTU));

  // Hold the first node of a CTU for its luma bank and, unless the CTU starts
  // a row, for the depth return of the CTU before it
  assign first_node_next = (first_node || ctu_start) && !node_start;
  assign first_node_clear = luma_bank_full && (row_start || previous_returned);

  // Space consecutive nodes by the number of passes
  assign gap_next = node_start ? PASS_BITS'(1)
                  : (gap == PASS_BITS'(NUM_PASSES)) ? gap : gap + 1'b1;

  assign admit = !pending_next
              && gap_next == PASS_BITS'(NUM_PASSES)
              && buffer_room
              && (!first_node_next || first_node_clear);

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= '0;
      pending <= 1'b0;
      first_node <= 1'b0;
      gap <= PASS_BITS'(NUM_PASSES);
    end else begin
      beats_left <= beats_left_next;
      pending <= pending_next;
      first_node <= first_node_next;
      gap <= gap_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_ready <= 1'b0;
    end else begin
      node_ready <= beats_left_next != '0 || admit;
    end
  end

endmodule
