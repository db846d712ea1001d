// Left-column reads against depth returns

module left_column_control
  import cre_pkg::*;
(
  input  logic rst_n,
  input  logic node_valid,
  input  logic [191:0] node_data,
  input  logic depth_valid,
  input  logic [63:0] depth_data,
  input  logic luma_bank_full,
  input  logic [31:0] luma_word,
  input  logic [15:0] luma_regions,
  input  logic [63:0] depth_word
);

  // Clock the design from the solver steps
  logic clk;

  step_clock u_clock (
    .clk (clk)
  );

  // Register the reset as the top does
  logic reset_n_registered;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset = !reset_n_registered;

  // Hold rst_n low for the first two edges, and check nothing before the
  // registered reset has cleared the design
  logic [2:0] edges = '0;
  logic checking;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) edges <= edges + 3'd1;
  end

  always_comb begin
    if (edges < 3'd2) assume (!rst_n);
  end

  assign checking = edges >= 3'd3;

  // Build the node admission, buffer and parameter stages of the top. The
  // buffer's register files are the four-word window model.
  logic node_ready;
  logic node_transfer;
  logic buffer_stored;
  logic buffer_room;
  logic buffer_read;
  logic [191:0] read_data;
  logic header_valid;
  logic param_load;
  logic ctu_start;
  logic conversion_busy;
  logic conversion_read;
  logic conversion_done;
  logic previous_returned;
  logic row_start;

  cre_issue u_issue (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .node_valid        (node_valid),
    .node_type         (node_data[191:190]),
    .node_ready        (node_ready),
    .node_transfer     (node_transfer),
    .buffer_stored     (buffer_stored),
    .buffer_room       (buffer_room),
    .buffer_read       (buffer_read),
    .read_type         (read_data[191:190]),
    .header_valid      (header_valid),
    .param_load        (param_load),
    .ctu_start         (ctu_start),
    .conversion_busy   (conversion_busy),
    .conversion_read   (conversion_read),
    .conversion_done   (conversion_done),
    .luma_bank_full    (luma_bank_full),
    .previous_returned (previous_returned),
    .row_start         (row_start)
  );

  cre_node_buffer u_node_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .node_data     (node_data),
    .node_transfer (node_transfer),
    .read_enable   (buffer_read),
    .read_data     (read_data),
    .stored        (buffer_stored),
    .room          (buffer_room)
  );

  logic [LAMBDA_WIDTH-1:0] lambda;
  logic [2:0] log2_min_qt;
  logic [2:0] log2_max_bt;
  logic [2:0] log2_max_tt;
  logic [2:0] max_mtt_depth;
  logic cclm_enable;
  logic [5:0] ctu_x;
  logic [7:0] room_x;
  logic [7:0] room_y;
  logic left_ctu_available;
  logic above_ctu_available;
  logic [NUM_CONTEXTS-1:0][2*BIN_COST_WIDTH-1:0] context_costs;

  cre_param u_param (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .read_data           (read_data),
    .param_load          (param_load),
    .ctu_start           (ctu_start),
    .conversion_busy     (conversion_busy),
    .conversion_read     (conversion_read),
    .conversion_done     (conversion_done),
    .lambda              (lambda),
    .log2_min_qt         (log2_min_qt),
    .log2_max_bt         (log2_max_bt),
    .log2_max_tt         (log2_max_tt),
    .max_mtt_depth       (max_mtt_depth),
    .cclm_enable         (cclm_enable),
    .ctu_x               (ctu_x),
    .room_x              (room_x),
    .room_y              (room_y),
    .left_ctu_available  (left_ctu_available),
    .above_ctu_available (above_ctu_available),
    .row_start           (row_start),
    .context_costs       (context_costs)
  );

  // Build the depth line
  logic neighbours_done;
  logic depth_read;
  logic [6:0] depth_address;
  logic [4:0] left_index;
  logic depth_ready;
  logic [63:0] depth_line_word;
  logic [4:0] left_entry;

  cre_depth_line u_depth_line (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .depth_valid       (depth_valid),
    .depth_data        (depth_data),
    .depth_ready       (depth_ready),
    .ctu_start         (ctu_start),
    .neighbours_done   (neighbours_done),
    .ctu_x             (ctu_x),
    .previous_returned (previous_returned),
    .read              (depth_read),
    .read_address      (depth_address),
    .read_word         (depth_line_word),
    .left_index        (left_index),
    .left_entry        (left_entry)
  );

  // Build the context stage. Its depth-line word and the luma map's
  // bank_full come from free inputs, which cover any SRAM content and any
  // luma stream.
  logic luma_read;
  logic [7:0] luma_address;
  logic node_enter;
  logic [3:0] node_x4;
  logic [4:0] node_y2;
  logic [1:0] node_width_code;
  logic [2:0] node_height_code;
  logic node_last;
  logic [6:0] node_dm;
  logic [3:0] node_dm_equal;
  logic [NUM_CANDIDATES-1:0] node_legal;
  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] cost_vector;
  logic [NUM_CANDIDATES-1:0] candidate_legal;
  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] distortion;
  logic [LAMBDA_WIDTH-1:0] node_lambda;

  cre_context u_context (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .header_valid        (header_valid),
    .read_data           (read_data),
    .ctu_x               (ctu_x),
    .luma_read           (luma_read),
    .luma_address        (luma_address),
    .depth_read          (depth_read),
    .depth_address       (depth_address),
    .luma_word           (luma_word),
    .luma_regions        (luma_regions),
    .depth_word          (depth_word),
    .left_index          (left_index),
    .left_entry          (left_entry),
    .log2_min_qt         (log2_min_qt),
    .log2_max_bt         (log2_max_bt),
    .log2_max_tt         (log2_max_tt),
    .max_mtt_depth       (max_mtt_depth),
    .cclm_enable         (cclm_enable),
    .room_x              (room_x),
    .room_y              (room_y),
    .left_ctu_available  (left_ctu_available),
    .above_ctu_available (above_ctu_available),
    .neighbours_done     (neighbours_done),
    .context_costs       (context_costs),
    .lambda              (lambda),
    .node_enter          (node_enter),
    .node_x4             (node_x4),
    .node_y2             (node_y2),
    .node_width_code     (node_width_code),
    .node_height_code    (node_height_code),
    .node_last           (node_last),
    .node_dm             (node_dm),
    .node_dm_equal       (node_dm_equal),
    .node_legal          (node_legal),
    .cost_vector         (cost_vector),
    .candidate_legal     (candidate_legal),
    .distortion          (distortion),
    .node_lambda         (node_lambda)
  );

  // Follow the packets at the node port
  logic [1:0] beats_left;
  logic packet_start;
  logic [1:0] packet_type;
  logic param_seen;
  logic ctu_seen;
  logic last_sent;
  logic [5:0] tile_x0;
  logic [5:0] tile_x1;
  logic [5:0] column;
  logic [5:0] next_column;

  assign packet_type = node_data[191:190];
  assign next_column = (column == tile_x1) ? tile_x0 : column + 6'd1;
  assign packet_start = node_valid && node_ready && beats_left == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      param_seen <= 1'b0;
      ctu_seen <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      if (packet_start) begin
        if (packet_type == PACKET_NODE) beats_left <= 2'd1;
        else if (packet_type == PACKET_CTU) beats_left <= 2'd2;
      end else if (node_valid && node_ready) begin
        beats_left <= beats_left - 1'b1;
      end
      if (packet_start && packet_type == PACKET_PARAM) begin
        param_seen <= 1'b1;
        tile_x0 <= node_data[69:64];
        tile_x1 <= node_data[75:70];
      end
      if (packet_start && packet_type == PACKET_CTU) begin
        ctu_seen <= 1'b1;
        column <= node_data[140:135];
        last_sent <= 1'b0;
      end
      if (packet_start && packet_type == PACKET_NODE && node_data[148]) begin
        last_sent <= 1'b1;
      end
    end
  end

  // Remember the last two samples of rst_n
  logic rst_n_last = 1'b0;
  logic rst_n_before = 1'b0;

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
  end

  // Keep the sender rules of the interface
  always_comb begin
    // A reset lasts at least two rising edges
    if (!rst_n_last && rst_n_before) assume (!rst_n);

    // The beats of one packet are sent in consecutive cycles
    if (rst_n && beats_left != '0) assume (node_valid);

    if (rst_n && packet_start) begin
      // A PARAM and then a CTU packet come before the first node after reset
      if (packet_type == PACKET_CTU) assume (param_seen);
      if (packet_type == PACKET_NODE) assume (ctu_seen);

      // The instance codes one tile, so every PARAM packet has the same tile
      // columns
      if (packet_type == PACKET_PARAM && param_seen) assume (node_data[75:64] == {tile_x1, tile_x0});

      // The CTUs come in raster order inside the tile, starting at its first
      // CTU after reset
      if (packet_type == PACKET_CTU) assume (node_data[140:135] == (ctu_seen ? next_column : tile_x0));

      // The nodes of a CTU come before the next CTU packet, and the one with
      // last set is the last of them
      if (packet_type == PACKET_NODE) assume (!last_sent);
      if (packet_type == PACKET_CTU && ctu_seen) assume (last_sent);
    end
  end

  // Follow the right-column writes
  logic complete;

  left_column_progress u_progress (
    .clk        (clk),
    .enable     (checking),
    .left_write (u_depth_line.left_write),
    .line_beat  (u_depth_line.line_beat),
    .complete   (complete)
  );

  // Note the progress at the HDR edge, where the node reads the left entry
  logic header_complete;

  always_ff @(posedge clk) begin
    header_complete <= complete;
  end

  // Check that the four-word buffer window holds every unread word
  always_comb begin
    if (checking) begin
      if (u_node_buffer.port_valid) assert (u_node_buffer.stored_words <= 7'd3);
      if (buffer_read) assert (u_node_buffer.stored_words != '0);
    end
  end

  // Reach a node that reads the left column. A bounded run with REACH
  // defined shows the trace as a failed assertion.
  always_comb begin
`ifdef REACH
    assert (!(checking && u_context.neighbour_valid && u_context.header_x4 == '0 && left_ctu_available));
`else
    cover (checking && u_context.neighbour_valid && u_context.header_x4 == '0 && left_ctu_available);
`endif
  end

  // Check that a node takes the left entry only from a complete right column.
  // The node uses the entry when x4 is 0 and the CTU has a left neighbour.
  always_comb begin
    if (checking && u_context.neighbour_valid && u_context.header_x4 == '0 && left_ctu_available) assert (header_complete);
  end

  // Invariants for the induction. The induction starts from any state, so
  // these state what the sender rules keep true of the words between the
  // port and NBR, the CTU packets and the depth return.

  // Tag each beat at the port, and carry the tag with the word through the
  // port register, the buffer window and the read register
  logic [1:0] beats_next;
  logic port_first;
  logic [1:0] port_left;
  logic port_late;
  logic slot_first [4];
  logic [1:0] slot_left [4];
  logic slot_late [4];
  logic word_first;
  logic [1:0] word_left;
  logic word_late;

  always_comb begin
    beats_next = beats_left;
    if (packet_start) begin
      if (packet_type == PACKET_NODE) beats_next = 2'd1;
      else if (packet_type == PACKET_CTU) beats_next = 2'd2;
      else beats_next = 2'd0;
    end else if (node_valid && node_ready) begin
      beats_next = beats_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (node_transfer) begin
      port_first <= beats_left == '0;
      port_left <= beats_next;
      port_late <= last_sent;
    end
    if (u_node_buffer.port_valid) begin
      slot_first[u_node_buffer.write_pointer[1:0]] <= port_first;
      slot_left[u_node_buffer.write_pointer[1:0]] <= port_left;
      slot_late[u_node_buffer.write_pointer[1:0]] <= port_late;
    end
    if (buffer_read) begin
      word_first <= slot_first[u_node_buffer.read_pointer[1:0]];
      word_left <= slot_left[u_node_buffer.read_pointer[1:0]];
      word_late <= slot_late[u_node_buffer.read_pointer[1:0]];
    end
  end

  function automatic logic [1:0] packet_tail(logic [1:0] kind);
    if (kind == PACKET_NODE) return 2'd1;
    else if (kind == PACKET_CTU) return 2'd2;
    else return 2'd0;
  endfunction

  function automatic logic [5:0] next_of(logic [5:0] x);
    return (x == tile_x1) ? tile_x0 : x + 6'd1;
  endfunction

  // Open a CTU at its first node and close it when its last node leaves NBR
  logic open;

  always_ff @(posedge clk) begin
    if (reset) open <= 1'b0;
    else if (rst_n && packet_start && packet_type == PACKET_NODE) open <= 1'b1;
    else if (neighbours_done) open <= 1'b0;
  end

  // Count the CTUs started and returned since reset, and note whether the
  // PARAM fields have been loaded
  logic [1:0] started;
  logic returned;
  logic active;
  logic tile_loaded;
  logic current_left;
  logic current_row_start;
  logic ctu_start_last;

  always_ff @(posedge clk) begin
    ctu_start_last <= ctu_start;
    if (ctu_start) begin
      current_left <= read_data[140:135] > tile_x0;
      current_row_start <= read_data[140:135] == tile_x0 && tile_x1 > tile_x0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= '0;
      returned <= 1'b0;
      active <= 1'b0;
      tile_loaded <= 1'b0;
    end else begin
      if (ctu_start && started != 2'd3) started <= started + 2'd1;
      if (u_depth_line.return_done) returned <= 1'b1;
      if (ctu_start) active <= 1'b1;
      else if (neighbours_done) active <= 1'b0;
      if (param_load) tile_loaded <= 1'b1;
    end
  end

  // Find the next beat of the depth line that is still to be written
  logic [2:0] unwritten;

  assign unwritten = u_depth_line.line_valid ? u_depth_line.line_beat
                   : u_depth_line.port_valid ? u_depth_line.port_beat
                   : u_depth_line.beat;

  // Walk the words in flight from NBR back to the port
  logic [2:0] slot;
  logic [1:0] kind;
  logic expect_first;
  logic [1:0] expect_left;
  logic last_ahead;
  logic node_in_flight;
  logic packet_waiting;
  logic ctu_in_flight;
  logic param_in_flight;
  logic converting;
  logic [1:0] beats_to_read;

  always_comb begin
    slot = '0;
    kind = '0;
    expect_first = 1'b1;
    expect_left = '0;
    last_ahead = u_context.neighbour_valid && u_context.header_last;
    node_in_flight = u_context.neighbour_valid;
    packet_waiting = 1'b0;
    ctu_in_flight = 1'b0;
    param_in_flight = 1'b0;
    converting = u_param.context_index != '0 || u_param.read_valid || u_param.write_valid;
    beats_to_read = (u_param.context_index == '0) ? 2'd0
                  : (u_param.context_index <= 5'd8) ? 2'd2
                  : (u_param.context_index <= 5'd17) ? 2'd1 : 2'd0;
    if (checking && !reset) begin
      assert (beats_left == u_issue.beats_left);
      assert (u_node_buffer.stored_words <= 7'd3);
      assert (6'(u_node_buffer.write_pointer - u_node_buffer.read_pointer) == u_node_buffer.stored_words[5:0]);

      // Conversion pipeline
      assert (u_param.context_index <= 5'd26);
      assert (32'(u_param.field_index) == 32'(u_param.context_index) % 9);
      if (!u_param.read_valid) assert (u_param.context_index == '0);
      if (u_param.read_valid) begin
        if (u_param.read_index == 5'd26) assert (u_param.context_index == '0);
        else assert (u_param.context_index == u_param.read_index + 5'd1);
      end
      if (u_param.write_valid) begin
        if (u_param.write_index == 5'd26) assert (!u_param.read_valid);
        else assert (u_param.read_valid && u_param.read_index == u_param.write_index + 5'd1);
      end
      if (converting) begin
        if (u_issue.word_valid) assert (!word_first && word_left == beats_to_read);
        else assert (!u_issue.expect_first && u_issue.words_left == beats_to_read || u_issue.expect_first && beats_to_read == '0);
      end

      // Read register
      if (u_issue.word_valid) begin
        kind = read_data[191:190];
        assert (u_issue.expect_first == word_first);
        if (!word_first) assert (u_issue.words_left == word_left + 2'd1);
        if (word_first) assert (word_left == packet_tail(kind));
        if (word_first && (kind == PACKET_PARAM || kind == PACKET_CTU)) packet_waiting = 1'b1;
        if (word_first && kind == PACKET_PARAM) param_in_flight = 1'b1;
        if (word_first && kind == PACKET_PARAM) assert (param_seen && read_data[75:64] == {tile_x1, tile_x0});
        if (word_first && kind == PACKET_CTU) begin
          assert (!open || last_ahead);
          assert (read_data[140:135] == ((started == '0) ? tile_x0 : next_of(u_param.ctu_x)));
          assert (read_data[140:135] == column);
          ctu_in_flight = 1'b1;
        end
        if (word_first && kind == PACKET_NODE) begin
          assert (!word_late);
          assert (!last_ahead);
          node_in_flight = 1'b1;
          if (read_data[148]) last_ahead = 1'b1;
        end
        expect_first = word_left == '0;
        expect_left = word_left - 2'd1;
      end else begin
        expect_first = u_issue.expect_first;
        expect_left = u_issue.words_left - 2'd1;
      end
      assert (expect_first || expect_left <= 2'd1);

      // Buffer window
      for (int k = 0; k < 3; k++) begin
        if (7'(k) < u_node_buffer.stored_words) begin
          slot = 3'(u_node_buffer.read_pointer[1:0]) + 3'(k);
          kind = u_node_buffer.g_sram[2].u_sram.u_macro.mem[slot[1:0]][63:62];
          assert (slot_first[slot[1:0]] == expect_first);
          if (converting || packet_waiting) assert (!slot_first[slot[1:0]]);
          if (slot_first[slot[1:0]] && (kind == PACKET_PARAM || kind == PACKET_CTU)) packet_waiting = 1'b1;
          if (slot_first[slot[1:0]] && kind == PACKET_PARAM) param_in_flight = 1'b1;
          if (slot_first[slot[1:0]] && kind == PACKET_PARAM) assert (param_seen && u_node_buffer.g_sram[1].u_sram.u_macro.mem[slot[1:0]][11:0] == {tile_x1, tile_x0});
          if (slot_first[slot[1:0]] && kind == PACKET_CTU) begin
            assert (!open || last_ahead);
            assert (u_node_buffer.g_sram[2].u_sram.u_macro.mem[slot[1:0]][12:7] == ((started == '0) ? tile_x0 : next_of(u_param.ctu_x)));
            assert (u_node_buffer.g_sram[2].u_sram.u_macro.mem[slot[1:0]][12:7] == column);
            ctu_in_flight = 1'b1;
          end
          if (!expect_first) assert (slot_left[slot[1:0]] == expect_left);
          if (slot_first[slot[1:0]]) assert (slot_left[slot[1:0]] == packet_tail(kind));
          if (slot_first[slot[1:0]] && kind == PACKET_NODE) begin
            assert (!slot_late[slot[1:0]]);
            assert (!last_ahead);
            node_in_flight = 1'b1;
            if (u_node_buffer.g_sram[2].u_sram.u_macro.mem[slot[1:0]][20]) last_ahead = 1'b1;
          end
          expect_first = slot_left[slot[1:0]] == '0;
          expect_left = slot_left[slot[1:0]] - 2'd1;
          assert (expect_first || expect_left <= 2'd1);
        end
      end

      // Port register
      if (u_node_buffer.port_valid) begin
        kind = u_node_buffer.port_data[191:190];
        assert (port_first == expect_first);
        if (converting || packet_waiting) assert (!port_first);
        if (port_first && (kind == PACKET_PARAM || kind == PACKET_CTU)) packet_waiting = 1'b1;
        if (port_first && kind == PACKET_PARAM) param_in_flight = 1'b1;
        if (port_first && kind == PACKET_PARAM) assert (param_seen && u_node_buffer.port_data[75:64] == {tile_x1, tile_x0});
        if (port_first && kind == PACKET_CTU) begin
          assert (!open || last_ahead);
          assert (u_node_buffer.port_data[140:135] == ((started == '0) ? tile_x0 : next_of(u_param.ctu_x)));
          assert (u_node_buffer.port_data[140:135] == column);
          ctu_in_flight = 1'b1;
        end
        if (!expect_first) assert (port_left == expect_left);
        if (port_first) assert (port_left == packet_tail(kind));
        if (port_first && kind == PACKET_NODE) begin
          assert (!port_late);
          assert (!last_ahead);
          node_in_flight = 1'b1;
          if (u_node_buffer.port_data[148]) last_ahead = 1'b1;
        end
        expect_first = port_left == '0;
        expect_left = port_left - 2'd1;
        assert (expect_first || expect_left <= 2'd1);
      end

      // Port
      assert (beats_left == (expect_first ? 2'd0 : expect_left + 2'd1));
      assert (u_issue.pending == (converting || packet_waiting));
      if (last_ahead) assert (last_sent || u_issue.pending);
      if (open && last_sent) assert (last_ahead);
      if (node_in_flight) assert (open);

      // CTU and PARAM state
      assert (ctu_seen == (started != '0 || ctu_in_flight));
      assert (param_seen == (tile_loaded || param_in_flight));
      if (tile_loaded) assert (param_seen && u_param.tile_x0 == tile_x0 && u_param.tile_x1 == tile_x1);
      if (started != '0) begin
        assert (tile_loaded);
        if (!ctu_in_flight) assert (u_param.ctu_x == column);
        if (started == 2'd1) assert (u_param.ctu_x == tile_x0);
        assert (current_left == (u_param.ctu_x > tile_x0));
        assert (current_row_start == (u_param.ctu_x == tile_x0 && tile_x1 > tile_x0));
        if (!ctu_start_last) assert (left_ctu_available == current_left && row_start == current_row_start);
      end
      if (open && !current_row_start) assert (u_depth_line.queue_count == '0);
      if (open && current_row_start) assert (u_depth_line.queue_count <= 2'd1);
      if (u_issue.first_node && current_row_start) assert (u_depth_line.queue_count <= 2'd1);
      if (!active && !current_row_start) assert (u_depth_line.queue_count <= 2'd1);
      assert (active == (open || u_issue.first_node));
      if (active) assert (started != '0);
      assert (u_depth_line.queue_count <= 2'd2);
      assert (!(open && u_issue.first_node));
      if (last_sent || ctu_in_flight) assert (!u_issue.first_node);
      if (!open && !u_issue.first_node) assert (last_sent || ctu_in_flight || !ctu_seen);

      // Depth return pipeline
      assert (u_depth_line.beat <= 3'd5);
      if (u_depth_line.port_valid) assert (u_depth_line.port_beat == ((u_depth_line.beat == '0) ? 3'd5 : u_depth_line.beat - 3'd1));
      assert (u_depth_line.return_done == (u_depth_line.port_valid && u_depth_line.port_beat == 3'd5));
      if (u_depth_line.line_valid) begin
        if (u_depth_line.port_valid) assert (u_depth_line.line_beat == ((u_depth_line.port_beat == '0) ? 3'd5 : u_depth_line.port_beat - 3'd1));
        else assert (u_depth_line.line_beat == ((u_depth_line.beat == '0) ? 3'd5 : u_depth_line.beat - 3'd1));
      end
      if (unwritten >= 3'd3) assert (u_progress.written == unwritten - 3'd2);
      if (returned && unwritten <= 3'd2) assert (complete);
      if (!returned) assert (u_depth_line.unreturned == started);
      assert (u_depth_line.unreturned <= started);
      if (started == '0) assert (!returned);
      assert (u_depth_line.unreturned == u_depth_line.queue_count + 2'(active));
      if (u_depth_line.queue_count == '0) begin
        assert (u_depth_line.beat == '0 && !u_depth_line.return_done && !u_depth_line.port_valid && !u_depth_line.depth_ready);
        if (u_depth_line.line_valid) assert (u_depth_line.line_beat == 3'd5);
      end
      if (node_ready && beats_left == '0 && u_issue.first_node && !row_start) assert (u_depth_line.unreturned <= 2'd1 && !u_depth_line.line_valid);

      // Nodes of a CTU with a left neighbour see a quiet depth line
      if (open && left_ctu_available) begin
        assert (started >= 2'd2 && returned && complete);
        assert (u_depth_line.unreturned == 2'd1 && u_depth_line.queue_count == '0 && !u_depth_line.line_valid);
      end
    end
  end

endmodule
