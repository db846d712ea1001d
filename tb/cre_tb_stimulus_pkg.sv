// Cabourg-CRE testbench stimulus

package cre_tb_stimulus_pkg;
  import cre_tb_reference_pkg::*;

  typedef struct {
    int kind;
    int beats;
    logic [2:0][191:0] beat;
    int ctu;
    int serial;
    bit first_of_ctu;
    bit last_of_ctu;
    logic [191:0] expected;
  } packet_t;

  typedef struct {
    int ctu;
    logic [5:0][63:0] word;
  } depth_return_t;

  // Reset triggers
  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_NODE = 1;
  localparam int TRIGGER_LUMA = 2;
  localparam int TRIGGER_DEPTH = 3;
  localparam int TRIGGER_TIME = 4;
  localparam int TRIGGER_DRAINED = 5;

  // Distortion profiles
  localparam int DISTORTION_WIDE = 0;
  localparam int DISTORTION_NARROW = 1;
  localparam int DISTORTION_TIES = 2;

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int log2_of(int value);
    int result;
    result = 0;
    while ((1 << (result + 1)) <= value) result++;
    return result;
  endfunction

  function automatic logic [7:0] depth_byte(int qt_depth, int width, int height);
    return {1'b0, 2'(qt_depth), 2'(log2_of(width) - 2), 3'(log2_of(height) - 1)};
  endfunction

  function automatic logic [7:0] random_depth_byte();
    return depth_byte(pick(0, 3), 4 << pick(0, 3), 2 << pick(0, 4));
  endfunction

  class cre_plan;
    cre_reference model;
    int lanes;

    // Streams of the phase
    packet_t packets [$];
    logic [31:0] luma_words [$];
    depth_return_t returns [$];
    bit must_wait [$];
    logic [191:0] vector_results [$];

    // Position in the stream
    param_t param;
    int probability [27];
    int ctu_count;
    int node_serial;
    int current_ctu_x;
    int current_ctu_y;
    int nodes_in_ctu;
    int model_disagreements;

    // Coverage of the phase
    int nodes_crossing;
    int nodes_split_best;
    int nodes_cclm_on;
    int nodes_no_split_allowed;
    logic [31:0] luma_buffer [257];

    // Traffic shape
    int node_gap;
    int luma_gap;
    int depth_gap;
    int depth_delay_min;
    int depth_delay_max;
    bit measure_ctu_cycles;
    int two_row_percent;

    // Reset that ends the phase
    int trigger;
    int trigger_after;
    int reset_length;
    bit valid_in_reset;

    function new(int lane_count);
      model = new();
      lanes = lane_count;
      node_serial = 0;
      model_disagreements = 0;
      param = default_param();
      for (int c = 0; c < 27; c++) begin
        probability[c] = 16384;
      end
      begin_phase();
    endfunction

    function void begin_phase();
      packets.delete();
      luma_words.delete();
      returns.delete();
      must_wait.delete();
      vector_results.delete();
      ctu_count = 0;
      nodes_crossing = 0;
      nodes_split_best = 0;
      nodes_cclm_on = 0;
      nodes_no_split_allowed = 0;
      node_gap = 0;
      luma_gap = 0;
      depth_gap = 0;
      depth_delay_min = 0;
      depth_delay_max = 0;
      measure_ctu_cycles = 0;
      two_row_percent = 20;
      trigger = TRIGGER_NONE;
      trigger_after = 0;
      reset_length = 2;
      valid_in_reset = 1;
    endfunction

    // Parameters

    static function param_t default_param();
      param_t p;
      p.lambda = 58 * 256;
      p.log2_min_qt = 3;
      p.log2_max_bt = 6;
      p.log2_max_tt = 5;
      p.max_mtt_depth = 3;
      p.cclm_enable = 1;
      p.pic_width = 7680;
      p.pic_height = 4320;
      p.tile_x0 = 0;
      p.tile_x1 = 29;
      p.tile_y0 = 0;
      return p;
    endfunction

    function int random_lambda();
      case (pick(0, 9))
        0: return 0;
        1: return (1 << 18) - 1;
        2: return pick(1, 255);
        default: return pick(4, 400) * 256 + pick(0, 255);
      endcase
    endfunction

    function param_t random_limits(param_t p);
      p.log2_min_qt = pick(2, 6);
      p.log2_max_bt = pick(3, 7);
      p.log2_max_tt = pick(3, 7);
      p.max_mtt_depth = pick(0, 4);
      p.cclm_enable = chance(70);
      return p;
    endfunction

    function void randomize_probabilities();
      for (int c = 0; c < 27; c++) begin
        case (pick(0, 15))
          0: probability[c] = 0;
          1: probability[c] = 32767;
          2: probability[c] = pick(0, 511);
          3: probability[c] = pick(32256, 32767);
          default: probability[c] = pick(1, 32767);
        endcase
      end
    endfunction

    // Node stream packets

    function void send_param(param_t p);
      packet_t packet;
      packet = '{kind: PACKET_PARAM, beats: 1, beat: '0, ctu: ctu_count - 1, serial: -1,
                 first_of_ctu: 0, last_of_ctu: 0, expected: '0};
      packet.beat[0] = pack_param(p);
      packets.push_back(packet);
      model.take_param(packet.beat[0]);
      param = p;
    endfunction

    function void send_reserved();
      packet_t packet;
      packet = '{kind: PACKET_RESERVED, beats: 1, beat: '0, ctu: ctu_count - 1, serial: -1,
                 first_of_ctu: 0, last_of_ctu: 0, expected: '0};
      packet.beat[0] = {2'(PACKET_RESERVED), 30'($urandom), {5{32'($urandom)}}};
      packets.push_back(packet);
    endfunction

    // Take a CTU packet into the model, after its luma words and returns are queued
    function void take_ctu_packet(logic [2:0][191:0] beats);
      packet_t packet;
      if (ctu_count > 0) begin
        model.take_return(returns[ctu_count - 1].word);
      end
      packet = '{kind: PACKET_CTU, beats: 3, beat: beats, ctu: ctu_count, serial: -1,
                 first_of_ctu: 0, last_of_ctu: 0, expected: '0};
      packets.push_back(packet);
      model.take_ctu(beats);
      for (int i = 0; i < 257; i++) begin
        model.take_luma(i, luma_words[257 * ctu_count + i]);
      end
      current_ctu_x = int'(beats[0][140:135]);
      current_ctu_y = int'(beats[0][146:141]);
      must_wait.push_back(ctu_count > 0 &&
                          !(current_ctu_x == model.param.tile_x0 && model.param.tile_x1 > model.param.tile_x0));
      nodes_in_ctu = 0;
      ctu_count++;
    endfunction

    function void take_node_packet(logic [191:0] beat0, logic [191:0] beat1, logic [191:0] expected);
      packet_t packet;
      nodes_crossing += int'(!model.in_picture);
      nodes_split_best += int'(model.best <= SPLIT_TT_VER && model.legal[model.best]);
      nodes_cclm_on += int'(model.cclm_on);
      nodes_no_split_allowed += int'(expected[158:154] == 0);
      packet = '{kind: PACKET_NODE, beats: 2, beat: '0, ctu: ctu_count - 1, serial: node_serial,
                 first_of_ctu: nodes_in_ctu == 0, last_of_ctu: beat0[148], expected: expected};
      packet.beat[0] = beat0;
      packet.beat[1] = beat1;
      packets.push_back(packet);
      node_serial++;
      nodes_in_ctu++;
    endfunction

    // Open a CTU with the current probabilities, given luma and a return
    function void open_ctu_with(int ctu_x, int ctu_y, logic [31:0] luma [257], logic [5:0][63:0] depth_words);
      depth_return_t depth_return;
      for (int i = 0; i < 257; i++) begin
        luma_words.push_back(luma[i]);
      end
      depth_return.ctu = ctu_count;
      depth_return.word = depth_words;
      returns.push_back(depth_return);
      take_ctu_packet(pack_ctu(ctu_x, ctu_y, probability));
    endfunction

    function void open_ctu(int ctu_x, int ctu_y);
      open_ctu_region(ctu_x, ctu_y, random_region_word());
    endfunction

    function void open_ctu_region(int ctu_x, int ctu_y, logic [31:0] region_word);
      make_luma(region_word);
      open_ctu_with(ctu_x, ctu_y, luma_buffer, make_return());
    endfunction

    function logic [191:0] add_node(node_t n);
      logic [191:0] expected;
      expected = model.evaluate(n);
      take_node_packet(pack_node_header(n), pack_node_distortions(n), expected);
      return expected;
    endfunction

    // Luma stream

    function logic [31:0] random_region_word();
      logic [31:0] word;
      word = '0;
      for (int r = 0; r < 4; r++) begin
        word[4 * r +: 3] = 3'(pick(0, 5));
        word[4 * r + 3] = chance(30);
      end
      return word;
    endfunction

    function logic [7:0] random_luma_mode();
      int choice;
      choice = pick(0, 99);
      if (choice < 35) begin
        case (pick(0, 3))
          0: return 8'd0;
          1: return 8'd50;
          2: return 8'd18;
          default: return 8'd1;
        endcase
      end
      if (choice < 45) return {1'b1, 7'(pick(0, 127))};
      return 8'(pick(0, 66));
    endfunction

    function void make_luma(logic [31:0] region_word);
      luma_buffer[0] = region_word;
      for (int m = 1; m < 257; m++) begin
        luma_buffer[m] = {random_luma_mode(), random_luma_mode(), random_luma_mode(), random_luma_mode()};
      end
    endfunction

    // Depth returns describe a plausible partition of the bottom row and right column

    function logic [5:0][63:0] make_return();
      logic [5:0][63:0] words;
      int position, span, qt_depth, width, height;
      words = '0;

      // Bottom row in 4-sample columns
      position = 0;
      while (position < 16) begin
        span = 1 << pick(0, 3);
        while (position % span != 0 || position + span > 16) span = span / 2;
        qt_depth = pick(0, 3);
        height = 2 << pick(0, 4);
        for (int c = position; c < position + span; c++) begin
          words[c / 8][8 * (c % 8) +: 8] = depth_byte(qt_depth, 4 * span, height);
        end
        position += span;
      end

      // Right column in pairs of rows
      position = 0;
      while (position < 32) begin
        width = 4 << pick(0, 3);
        qt_depth = pick(0, 3);
        if (position % 4 == 0 && chance(two_row_percent)) begin
          // Ternary split of an 8x8: 8x2, 8x4 and 8x2
          words[2 + position / 8][8 * (position % 8) +: 8] = depth_byte(qt_depth, 8, 2);
          words[2 + (position + 1) / 8][8 * ((position + 1) % 8) +: 8] = depth_byte(qt_depth, 8, 4);
          words[2 + (position + 2) / 8][8 * ((position + 2) % 8) +: 8] = depth_byte(qt_depth, 8, 4);
          words[2 + (position + 3) / 8][8 * ((position + 3) % 8) +: 8] = depth_byte(qt_depth, 8, 2);
          position += 4;
        end else begin
          span = chance(50) ? 1 << pick(0, 1) : 1 << pick(0, 4);
          while (position % span != 0 || position + span > 32) span = span / 2;
          for (int e = position; e < position + span; e++) begin
            words[2 + e / 8][8 * (e % 8) +: 8] = depth_byte(qt_depth, width, 2 * span);
          end
          position += span;
        end
      end
      return words;
    endfunction

    // Nodes

    function node_t with_distortions(node_t n, int profile);
      int base;
      base = pick(0, 200000);
      for (int k = 0; k < 14; k++) begin
        case (profile)
          DISTORTION_WIDE: n.distortion[k] = chance(5) ? 24'hFFFFFF : $urandom % (1 << 24);
          DISTORTION_NARROW: n.distortion[k] = base + pick(0, 3000);
          default: n.distortion[k] = base + 100 * pick(0, 2);
        endcase
      end
      return n;
    endfunction

    // A node reached by a random walk down the chroma tree
    function node_t tree_node();
      node_t n;
      int root, size, x, y, w, h, qt_depth, mtt_depth, split, part, level;
      int options [$];
      n = '{default: 0};
      root = pick(0, 3);
      qt_depth = pick(0, 3);
      size = 32 >> qt_depth;
      w = size;
      h = size;
      x = 32 * (root % 2) + size * pick(0, 32 / size - 1);
      y = 32 * (root / 2) + size * pick(0, 32 / size - 1);
      n.root_split = qt_depth >= 1 ? SPLIT_QT : SPLIT_NONE;
      n.level2_split = qt_depth >= 2 ? SPLIT_QT : SPLIT_NONE;
      mtt_depth = 0;
      repeat (pick(0, 3)) begin
        options.delete();
        if (h >= 4) options.push_back(SPLIT_BT_HOR);
        if (w >= 8) options.push_back(SPLIT_BT_VER);
        if (h >= 8) options.push_back(SPLIT_TT_HOR);
        if (w >= 16) options.push_back(SPLIT_TT_VER);
        if (options.size() > 0) begin
          split = options[pick(0, options.size() - 1)];
          level = qt_depth + mtt_depth;
          if (level == 0) n.root_split = split;
          if (level == 1) n.level2_split = split;
          n.tt_part = 0;
          part = pick(0, 2);
          case (split)
            SPLIT_BT_HOR: begin
              h = h / 2;
              if (part != 0) y += h;
            end
            SPLIT_BT_VER: begin
              w = w / 2;
              if (part != 0) x += w;
            end
            SPLIT_TT_HOR: begin
              if (part == 1) begin
                y += h / 4;
                h = h / 2;
                n.tt_part = 1;
              end else begin
                if (part == 2) y += 3 * h / 4;
                h = h / 4;
              end
            end
            default: begin
              if (part == 1) begin
                x += w / 4;
                w = w / 2;
                n.tt_part = 2;
              end else begin
                if (part == 2) x += 3 * w / 4;
                w = w / 4;
              end
            end
          endcase
          mtt_depth++;
        end
      end
      n.x4 = x / 4;
      n.y2 = y / 2;
      n.width_code = log2_of(w) - 2;
      n.height_code = log2_of(h) - 1;
      n.qt_depth = qt_depth;
      n.mtt_depth = mtt_depth;
      n.left_depth = random_depth_byte();
      n.above_depth = random_depth_byte();
      n.depth_offset = chance(10) ? pick(1, 3) : 0;
      n = with_distortions(n, DISTORTION_NARROW);
      return n;
    endfunction

    // A node with random field values, inside one 32x32 root
    function node_t free_node();
      node_t n;
      int root, w, h;
      n = '{default: 0};
      root = pick(0, 3);
      n.width_code = pick(0, 3);
      n.height_code = pick(0, 4);
      w = 4 << n.width_code;
      h = 2 << n.height_code;
      n.x4 = (32 * (root % 2) + 4 * pick(0, (32 - w) / 4)) / 4;
      n.y2 = (32 * (root / 2) + 2 * pick(0, (32 - h) / 2)) / 2;
      n.qt_depth = pick(0, 3);
      n.mtt_depth = chance(70) ? pick(0, 3) : pick(0, 7);
      n.root_split = pick(0, 5);
      n.level2_split = pick(0, 5);
      n.left_depth = random_depth_byte();
      n.above_depth = random_depth_byte();
      n.tt_part = pick(0, 2);
      n.depth_offset = pick(0, 3);
      n = with_distortions(n, pick(0, 2));
      return n;
    endfunction

    function bit starts_in_picture(node_t n);
      return 128 * current_ctu_x + 8 * n.x4 < param.pic_width && 128 * current_ctu_y + 4 * n.y2 < param.pic_height;
    endfunction

    function node_t mixed_node(int tree_percent);
      node_t n;
      do begin
        n = chance(tree_percent) ? tree_node() : free_node();
      end while (!starts_in_picture(n));
      return n;
    endfunction

    // A CTU of nodes, with the last flag on its final node
    function void fill_ctu(int count, int tree_percent, int reserved_percent, int param_percent);
      node_t n;
      param_t p;
      for (int i = 0; i < count; i++) begin
        if (chance(reserved_percent)) send_reserved();
        if (i > 0 && chance(param_percent)) begin
          p = param;
          p.lambda = random_lambda();
          if (chance(50)) p = random_limits(p);
          send_param(p);
        end
        n = mixed_node(tree_percent);
        n.last = i == count - 1;
        void'(add_node(n));
      end
    endfunction

    // Walk a tile in raster order from its first CTU
    function void walk_tile(int rows, int nodes_low, int nodes_high, int tree_percent, int reserved_percent,
                            int param_percent);
      for (int y = param.tile_y0; y < param.tile_y0 + rows; y++) begin
        for (int x = param.tile_x0; x <= param.tile_x1; x++) begin
          randomize_probabilities();
          open_ctu(x, y);
          fill_ctu(pick(nodes_low, nodes_high), tree_percent, reserved_percent, param_percent);
        end
      end
    endfunction

    function param_t random_picture(int width_ctus, int rows);
      param_t p;
      p = default_param();
      p.lambda = random_lambda();
      p = random_limits(p);
      p.tile_x0 = pick(0, 59 - width_ctus);
      p.tile_x1 = p.tile_x0 + width_ctus - 1;
      p.tile_y0 = pick(0, 30);
      p.pic_width = 128 * p.tile_x1 + 8 * pick(1, 16);
      p.pic_height = 128 * (p.tile_y0 + rows - 1) + 8 * pick(1, 16);
      return p;
    endfunction

    // Exact J for a rate at the current lambda
    function longint unsigned rate_cost(int unsigned r);
      return cre_reference::scaled_rate(param.lambda, r);
    endfunction

    // Test phases. Each returns 1 when it is the last phase of the run.

    function bit build_workload();
      int nodes;
      param_t p;
      nodes = lanes < 7 ? 6400 : 8192;
      measure_ctu_cycles = 1;
      depth_delay_min = 300;
      depth_delay_max = 300;
      p = default_param();
      send_param(p);
      for (int x = 0; x < 4; x++) begin
        randomize_probabilities();
        open_ctu(x, 0);
        fill_ctu(nodes, 100, 0, 0);
      end
      return 1;
    endfunction

    function bit build_random();
      node_gap = pick(10, 40);
      luma_gap = pick(10, 40);
      depth_gap = pick(10, 40);
      depth_delay_min = 0;
      depth_delay_max = 60;
      for (int picture = 0; picture < 5; picture++) begin
        int width_ctus, rows;
        width_ctus = pick(1, 3);
        rows = pick(1, 3);
        send_param(random_picture(width_ctus, rows));
        walk_tile(rows, 5, 90, 50, 4, 4);
      end
      return 1;
    endfunction

    function bit build_param_behind();
      param_t p;
      node_t n;
      p = default_param();
      p.tile_x0 = 0;
      p.tile_x1 = 1;
      depth_delay_min = 0;
      depth_delay_max = 4;
      send_param(p);
      for (int y = 0; y < 3; y++) begin
        for (int x = 0; x < 2; x++) begin
          randomize_probabilities();
          open_ctu(x, y);
          for (int i = 0; i < 60; i++) begin
            n = mixed_node(60);
            n.last = i == 59;
            void'(add_node(n));

            // New values directly behind a node, and at the CTU's end in front of the next CTU packet
            if ((i % 7 == 3 && i < 59) || (i == 59 && x == 1 && y == 0)) begin
              p = param;
              p.lambda = random_lambda();
              if (i % 21 == 3) p.cclm_enable = !p.cclm_enable;
              if (i % 14 == 10) p = random_limits(p);
              send_param(p);
            end
          end
        end
      end
      return 1;
    endfunction

    function bit build_edges();
      param_t p;
      node_t n;
      depth_delay_min = 0;
      depth_delay_max = 20;
      node_gap = 10;
      luma_gap = 10;

      // 7616x4320: the last CTU column holds 64 luma columns and the last row 96 luma rows
      p = default_param();
      p.pic_width = 7616;
      p.tile_x0 = 58;
      p.tile_x1 = 59;
      p.tile_y0 = 32;
      send_param(p);
      walk_edge_ctus(2, 80);

      // 1000x600 with a larger MinQtSizeC
      p = default_param();
      p.pic_width = 1000;
      p.pic_height = 600;
      p.log2_min_qt = 5;
      p.max_mtt_depth = 2;
      p.tile_x0 = 6;
      p.tile_x1 = 7;
      p.tile_y0 = 3;
      send_param(p);
      walk_edge_ctus(2, 60);

      // One CTU wide at the right edge
      p.log2_min_qt = 4;
      p.log2_max_tt = 6;
      p.tile_x0 = 7;
      p.tile_x1 = 7;
      send_param(p);
      walk_edge_ctus(2, 60);
      return 1;
    endfunction

    function void walk_edge_ctus(int rows, int count);
      node_t n;
      for (int y = param.tile_y0; y < param.tile_y0 + rows; y++) begin
        for (int x = param.tile_x0; x <= param.tile_x1; x++) begin
          randomize_probabilities();
          open_ctu(x, y);

          // Each 32x32 root whole, then nodes of every kind
          for (int root = 0; root < 4; root++) begin
            n = tree_node();
            n.x4 = 8 * (root % 2);
            n.y2 = 16 * (root / 2);
            n.width_code = 3;
            n.height_code = 4;
            n.qt_depth = 0;
            n.mtt_depth = 0;
            n.root_split = SPLIT_NONE;
            n.level2_split = SPLIT_NONE;
            n.tt_part = 0;
            n.depth_offset = 0;
            if (starts_in_picture(n)) void'(add_node(n));
          end
          for (int i = 0; i < count; i++) begin
            n = mixed_node(50);
            if (chance(50)) n.depth_offset = pick(0, 3);
            n.last = i == count - 1;
            void'(add_node(n));
          end
        end
      end
    endfunction

    function bit build_no_split_rate();
      param_t p;
      node_t n;
      logic [191:0] expected;
      depth_delay_min = 0;
      depth_delay_max = 10;
      p = default_param();
      p.log2_max_tt = 6;
      p.tile_x0 = 0;
      p.tile_x1 = 1;
      send_param(p);
      randomize_probabilities();
      for (int c = 0; c < 9; c++) begin
        probability[c] = 26214;
      end
      open_ctu(0, 0);

      // A split beats the leaf only through the leaf's split_cu_flag
      for (int i = 0; i < 24; i++) begin
        int split, mode_candidate;
        longint unsigned split_cost, no_split;
        n = tree_node();
        n.width_code = 2;
        n.height_code = 3;
        n.x4 = 4 * pick(0, 3);
        n.y2 = 8 * pick(0, 3);
        n.qt_depth = 1;
        n.mtt_depth = 0;
        n.tt_part = 0;
        n.depth_offset = 0;
        n.root_split = SPLIT_QT;
        n.level2_split = SPLIT_NONE;
        for (int k = 0; k < 14; k++) begin
          n.distortion[k] = 0;
        end
        void'(model.evaluate(n));
        split = pick(1, 5);
        mode_candidate = pick(6, 13);
        while (!model.legal[mode_candidate]) mode_candidate = pick(6, 10);
        for (int k = 0; k < 14; k++) begin
          n.distortion[k] = 200000 + pick(0, 1000);
        end
        n.distortion[split] = pick(5000, 20000);
        split_cost = n.distortion[split] + rate_cost(model.rate[split]);
        no_split = model.rate[0];
        n.distortion[mode_candidate] = 32'(split_cost - rate_cost(model.rate[mode_candidate] - no_split) - pick(1, 40));
        expected = add_node(n);
        if (!model.legal[split] || int'(expected[3:0]) != split || no_split == 0) begin
          $display("BENCH FAIL: no_split_rate case %0d does not isolate the NO_SPLIT rate (best %0d, split %0d)",
                   i, expected[3:0], split);
          $finish;
        end
      end

      // Equal costs go to the lowest index
      for (int i = 0; i < 24; i++) begin
        longint unsigned target;
        int members [$];
        n = tree_node();
        for (int k = 0; k < 14; k++) begin
          n.distortion[k] = 0;
        end
        void'(model.evaluate(n));
        members.delete();
        for (int k = 1; k < 14; k++) begin
          if (model.legal[k] && chance(40)) members.push_back(k);
        end
        target = 100000 + pick(0, 50000);
        for (int k = 0; k < 14; k++) begin
          n.distortion[k] = 32'(target - (model.legal[k] ? rate_cost(model.rate[k]) : 0)) + pick(1, 500);
        end
        foreach (members[m]) n.distortion[members[m]] = 32'(target - rate_cost(model.rate[members[m]]));
        n.last = 0;
        void'(add_node(n));
      end

      // No split allowed: 4x2 blocks, and nodes at the multi-type depth limit
      for (int i = 0; i < 12; i++) begin
        n = free_node();
        if (i % 2 == 0) begin
          n.width_code = 0;
          n.height_code = 0;
        end else begin
          n.mtt_depth = param.max_mtt_depth;
          n.depth_offset = 0;
          n.width_code = pick(0, 2);
          n.height_code = pick(0, 3);
          n.x4 = 8 * pick(0, 1);
          n.y2 = 16 * pick(0, 1);
        end
        n.last = i == 11;
        expected = add_node(n);
        if (expected[158:154] != 0) begin
          $display("BENCH FAIL: no_split_rate node %0d still has a legal split", i);
          $finish;
        end
      end

      // Every candidate illegal: a narrow picture edge and no split left
      p.pic_width = 136;
      p.max_mtt_depth = 1;
      send_param(p);
      randomize_probabilities();
      open_ctu(1, 0);
      for (int i = 0; i < 8; i++) begin
        n = free_node();
        n.x4 = 0;
        n.y2 = 2 * pick(0, 15);
        n.width_code = 1;
        n.height_code = 0;
        n.mtt_depth = 1;
        n.depth_offset = 0;
        n.tt_part = 0;
        n.last = 0;
        expected = add_node(n);
        if (expected[166:153] != 0) begin
          $display("BENCH FAIL: no_split_rate edge node %0d is not illegal throughout", i);
          $finish;
        end
      end
      for (int i = 0; i < 16; i++) begin
        n = mixed_node(50);
        n.last = i == 15;
        void'(add_node(n));
      end
      return 1;
    endfunction

    function bit build_cclm();
      param_t p;
      node_t n;
      logic [31:0] region_word;
      int combination;
      depth_delay_min = 0;
      depth_delay_max = 10;
      node_gap = 5;
      p = default_param();
      p.tile_x0 = 0;
      p.tile_x1 = 5;
      send_param(p);

      // Every luma split and ISP flag, against every root and level-2 split
      combination = 0;
      for (int x = 0; x < 6; x++) begin
        if (x == 3) begin
          p.cclm_enable = 0;
          send_param(p);
        end
        region_word = '0;
        for (int r = 0; r < 4; r++) begin
          region_word[4 * r +: 4] = {1'((combination % 12) % 2), 3'((combination % 12) / 2)};
          combination++;
        end
        randomize_probabilities();
        open_ctu_region(x, 0, region_word);
        for (int r = 0; r < 4; r++) begin
          for (int root = 0; root < 6; root++) begin
            for (int level2 = 0; level2 < 6; level2++) begin
              n = free_node();
              n.x4 = 8 * (r % 2) + (n.x4 % 8);
              n.y2 = 16 * (r / 2) + (n.y2 % 16);
              n.root_split = root;
              n.level2_split = level2;
              for (int k = 0; k < 14; k++) begin
                n.distortion[k] = pick(50000, 60000);
              end
              n.distortion[pick(11, 13)] = pick(0, 1000);
              n.last = r == 3 && root == 5 && level2 == 5;
              void'(add_node(n));
            end
          end
        end
      end
      return 1;
    endfunction

    function bit build_borders();
      param_t p;

      // Long return delays leave up to three returns outstanding at row starts
      depth_delay_min = 0;
      depth_delay_max = 150;
      two_row_percent = 60;

      // Three CTUs wide from CTU (30, 17)
      p = default_param();
      p.tile_x0 = 30;
      p.tile_x1 = 32;
      p.tile_y0 = 17;
      send_param(p);
      walk_border_ctus(3, 80);

      // One CTU wide, every CTU waits for the return above it
      depth_delay_max = 0;
      p.tile_x0 = 45;
      p.tile_x1 = 45;
      p.tile_y0 = 10;
      send_param(p);
      walk_border_ctus(3, 50);

      // Two CTUs wide at the picture origin
      depth_delay_min = 20;
      depth_delay_max = 300;
      p.tile_x0 = 0;
      p.tile_x1 = 1;
      p.tile_y0 = 0;
      send_param(p);
      walk_border_ctus(2, 40);
      return 1;
    endfunction

    // Nodes on the CTU's left column and top row, of every size that fits their root
    function void walk_border_ctus(int rows, int count);
      node_t n;
      for (int y = param.tile_y0; y < param.tile_y0 + rows; y++) begin
        for (int x = param.tile_x0; x <= param.tile_x1; x++) begin
          randomize_probabilities();
          open_ctu(x, y);
          for (int i = 0; i < count; i++) begin
            n = mixed_node(40);
            case (pick(0, 4))
              0, 1: begin
                n.x4 = 0;
                n.y2 = pick(0, 31);
                n.height_code = pick(0, 4);
                while (2 * n.y2 % 32 + (2 << n.height_code) > 32) n.height_code--;
              end
              2, 3: begin
                n.y2 = 0;
                n.x4 = pick(0, 15);
                n.width_code = pick(0, 3);
                while (4 * n.x4 % 32 + (4 << n.width_code) > 32) n.width_code--;
              end
              default: ;
            endcase
            n.mtt_depth = chance(60) ? 0 : pick(1, 2);
            n.last = i == count - 1;
            void'(add_node(n));
          end
        end
      end
    endfunction

    function bit build_tt_part();
      param_t p;
      node_t n;
      logic [191:0] expected [3];
      depth_delay_min = 0;
      depth_delay_max = 10;
      p = default_param();
      p.log2_max_tt = 6;
      p.max_mtt_depth = 2;
      p.tile_x0 = 0;
      p.tile_x1 = 1;
      send_param(p);
      randomize_probabilities();
      open_ctu(0, 0);

      // Equal geometry and depths, different tt_part
      for (int i = 0; i < 30; i++) begin
        n = free_node();
        n.width_code = pick(1, 3);
        n.height_code = pick(1, 4);
        n.x4 = 8 * pick(0, 1) + (1 << n.width_code) * pick(0, (8 >> n.width_code) - 1);
        n.y2 = 16 * pick(0, 1) + (1 << n.height_code) * pick(0, (16 >> n.height_code) - 1);
        n.mtt_depth = 1;
        n.depth_offset = 0;
        for (int part = 0; part < 3; part++) begin
          n.tt_part = part;
          n.last = 0;
          expected[part] = add_node(n);
        end
        if (expected[0][155] == expected[1][155] || expected[0][156] == expected[2][156]) begin
          $display("BENCH FAIL: tt_part case %0d gives a binary split the same legality in both parts", i);
          $finish;
        end
      end

      // depth_offset lifts the multi-type depth limit
      for (int i = 0; i < 30; i++) begin
        n = free_node();
        n.mtt_depth = p.max_mtt_depth + pick(0, 2);
        n.tt_part = 0;
        n.width_code = pick(1, 3);
        n.height_code = pick(2, 4);
        n.x4 = 8 * pick(0, 1);
        n.y2 = 16 * pick(0, 1);
        for (int offset = 0; offset < 4; offset++) begin
          n.depth_offset = offset;
          n.last = i == 29 && offset == 3;
          void'(add_node(n));
        end
      end

      // Edge nodes whose forced binary splits need the offset
      p.pic_width = 128 + 48;
      p.pic_height = 4320;
      p.max_mtt_depth = 1;
      send_param(p);
      randomize_probabilities();
      open_ctu(1, 0);
      for (int i = 0; i < 40; i++) begin
        n = free_node();
        case (pick(0, 3))
          0: begin
            n.x4 = 0;
            n.width_code = 3;
          end
          1: begin
            n.x4 = 4;
            n.width_code = 2;
          end
          2: begin
            n.x4 = 4;
            n.width_code = 1;
          end
          default: begin
            n.x4 = 5;
            n.width_code = 1;
          end
        endcase
        n.mtt_depth = pick(0, 3);
        n.depth_offset = pick(0, 3);
        n.tt_part = pick(0, 2);
        n.last = i == 39;
        void'(add_node(n));
      end
      return 1;
    endfunction

    // Reset runs: traffic that a reset cuts, then traffic that completes
    function bit build_reset(int phase);
      param_t p;
      p = default_param();
      p.lambda = random_lambda();
      node_gap = 20;
      luma_gap = 20;
      depth_gap = 20;
      depth_delay_min = 0;
      depth_delay_max = 20;
      valid_in_reset = chance(50);
      reset_length = pick(2, 5);
      if (phase % 2 == 0) begin
        p.tile_x0 = 3;
        p.tile_x1 = 4;
        p.tile_y0 = 2;
      end else begin
        p.tile_x0 = 9;
        p.tile_x1 = 9;
        p.tile_y0 = 5;
      end
      send_param(p);
      case (phase)
        0: begin
          trigger = TRIGGER_NODE;
          trigger_after = 60;
          reset_length = 2;
        end
        1: begin
          trigger = TRIGGER_LUMA;
          trigger_after = 300;
        end
        2: begin
          trigger = TRIGGER_DEPTH;
          trigger_after = 6;
          reset_length = 2;
        end
        3: begin
          trigger = TRIGGER_TIME;
          trigger_after = pick(100, 700);
          reset_length = 2;
        end
        4: begin
          trigger = TRIGGER_DRAINED;
          trigger_after = 0;
        end
        default: ;
      endcase
      walk_tile(2, 20, 40, 50, 2, 2);
      return phase >= 5;
    endfunction

    // Full-rate bursts cut by resets of the minimum length at random cycles
    function bit build_reset_burst(int phase);
      param_t p;
      p = default_param();
      p.tile_x0 = 20;
      p.tile_x1 = 21;
      p.tile_y0 = 7;
      luma_gap = 5;
      depth_delay_min = 0;
      depth_delay_max = 3;
      valid_in_reset = chance(50);
      send_param(p);
      if (phase < 6) begin
        trigger = TRIGGER_TIME;
        trigger_after = pick(20, 500);
        reset_length = 2;
      end
      walk_tile(2, 40, 80, 80, 0, 0);
      return phase >= 6;
    endfunction

    // Model vectors: split the node beats into packets and replay them through the model
    function void build_vectors(logic [191:0] beats [$], string name);
      int index, kind, node_index;
      logic [191:0] expected;
      node_t n;
      index = 0;
      node_index = 0;
      while (index < beats.size()) begin
        kind = int'(beats[index][191:190]);
        case (kind)
          PACKET_NODE: begin
            n = unpack_node(beats[index], beats[index + 1]);
            current_ctu_x = model.ctu_x;
            current_ctu_y = model.ctu_y;
            expected = model.evaluate(n);
            if (node_index < vector_results.size() && expected !== vector_results[node_index]) begin
              model_disagreements++;
              if (model_disagreements <= 5) begin
                $display("vector %s node %0d: bench model differs from the vector:%s", name, node_index,
                         describe_result_difference(vector_results[node_index], expected));
              end
            end
            take_node_packet(beats[index], beats[index + 1],
                             node_index < vector_results.size() ? vector_results[node_index] : expected);
            node_index++;
            index += 2;
          end
          PACKET_PARAM: begin
            packets.push_back('{kind: PACKET_PARAM, beats: 1, beat: {{2{192'b0}}, beats[index]}, ctu: ctu_count - 1,
                                serial: -1, first_of_ctu: 0, last_of_ctu: 0, expected: '0});
            model.take_param(beats[index]);
            param = model.param;
            index += 1;
          end
          PACKET_CTU: begin
            take_ctu_packet({beats[index + 2], beats[index + 1], beats[index]});
            index += 3;
          end
          default: begin
            packets.push_back('{kind: PACKET_RESERVED, beats: 1, beat: {{2{192'b0}}, beats[index]}, ctu: ctu_count - 1,
                                serial: -1, first_of_ctu: 0, last_of_ctu: 0, expected: '0});
            index += 1;
          end
        endcase
      end
    endfunction
  endclass

endpackage
