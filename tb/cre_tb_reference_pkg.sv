// Cabourg-CRE reference model

package cre_tb_reference_pkg;

  // Bin cost in 1/256 bit, T[i] = floor(0.5 - 256 log2((2i + 1) / 256)).
  // Typed in from a Python evaluation of that formula over i = 0 to 127.
  localparam int BIN_COST [128] = '{
    2048, 1642, 1454, 1329, 1236, 1162, 1101, 1048, 1002, 961, 924, 890, 859, 831, 804, 780,
    757, 735, 714, 695, 676, 659, 642, 626, 611, 596, 582, 568, 555, 542, 530, 518,
    506, 495, 484, 474, 463, 453, 444, 434, 425, 416, 407, 399, 390, 382, 374, 366,
    358, 351, 343, 336, 329, 322, 315, 309, 302, 296, 289, 283, 277, 271, 265, 259,
    253, 247, 242, 236, 231, 226, 220, 215, 210, 205, 200, 195, 190, 185, 181, 176,
    171, 167, 162, 158, 153, 149, 145, 140, 136, 132, 128, 124, 120, 116, 112, 108,
    104, 101, 97, 93, 89, 86, 82, 78, 75, 71, 68, 64, 61, 58, 54, 51,
    48, 44, 41, 38, 35, 32, 28, 25, 22, 19, 16, 13, 10, 7, 4, 1
  };

  // Split codes
  localparam int SPLIT_NONE = 0;
  localparam int SPLIT_QT = 1;
  localparam int SPLIT_BT_HOR = 2;
  localparam int SPLIT_BT_VER = 3;
  localparam int SPLIT_TT_HOR = 4;
  localparam int SPLIT_TT_VER = 5;

  // Packet types
  localparam int PACKET_NODE = 0;
  localparam int PACKET_PARAM = 1;
  localparam int PACKET_CTU = 2;
  localparam int PACKET_RESERVED = 3;

  // Context numbers
  localparam int CONTEXT_SPLIT_CU = 0;
  localparam int CONTEXT_SPLIT_QT = 9;
  localparam int CONTEXT_VERTICAL = 15;
  localparam int CONTEXT_BINARY = 20;
  localparam int CONTEXT_CCLM_FLAG = 24;
  localparam int CONTEXT_CCLM_INDEX = 25;
  localparam int CONTEXT_CHROMA_MODE = 26;

  localparam int MODE_SPLIT = 127;
  localparam logic [31:0] COST_ILLEGAL = 32'hFFFF_FFFF;
  localparam logic [15:0] RATE_ILLEGAL = 16'hFFFF;

  typedef struct {
    int unsigned lambda;
    int log2_min_qt;
    int log2_max_bt;
    int log2_max_tt;
    int max_mtt_depth;
    bit cclm_enable;
    int pic_width;
    int pic_height;
    int tile_x0;
    int tile_x1;
    int tile_y0;
  } param_t;

  typedef struct {
    int x4;
    int y2;
    int width_code;
    int height_code;
    int qt_depth;
    int mtt_depth;
    int root_split;
    int level2_split;
    logic [7:0] left_depth;
    logic [7:0] above_depth;
    bit last;
    int tt_part;
    int depth_offset;
    int unsigned distortion [14];
  } node_t;

  // Packet packing
  function automatic logic [191:0] pack_param(param_t p);
    logic [191:0] beat;
    beat = '0;
    beat[191:190] = 2'(PACKET_PARAM);
    beat[17:0] = 18'(p.lambda);
    beat[20:18] = 3'(p.log2_min_qt);
    beat[23:21] = 3'(p.log2_max_bt);
    beat[26:24] = 3'(p.log2_max_tt);
    beat[29:27] = 3'(p.max_mtt_depth);
    beat[30] = p.cclm_enable;
    beat[47:32] = 16'(p.pic_width);
    beat[63:48] = 16'(p.pic_height);
    beat[69:64] = 6'(p.tile_x0);
    beat[75:70] = 6'(p.tile_x1);
    beat[81:76] = 6'(p.tile_y0);
    return beat;
  endfunction

  function automatic param_t unpack_param(logic [191:0] beat);
    param_t p;
    p.lambda = int'(beat[17:0]);
    p.log2_min_qt = int'(beat[20:18]);
    p.log2_max_bt = int'(beat[23:21]);
    p.log2_max_tt = int'(beat[26:24]);
    p.max_mtt_depth = int'(beat[29:27]);
    p.cclm_enable = beat[30];
    p.pic_width = int'(beat[47:32]);
    p.pic_height = int'(beat[63:48]);
    p.tile_x0 = int'(beat[69:64]);
    p.tile_x1 = int'(beat[75:70]);
    p.tile_y0 = int'(beat[81:76]);
    return p;
  endfunction

  function automatic logic [2:0][191:0] pack_ctu(int ctu_x, int ctu_y, int probability [27]);
    logic [2:0][191:0] beats;
    beats = '0;
    for (int c = 0; c < 27; c++) begin
      beats[c / 9][15 * (c % 9) +: 15] = 15'(probability[c]);
    end
    beats[0][191:190] = 2'(PACKET_CTU);
    beats[0][140:135] = 6'(ctu_x);
    beats[0][146:141] = 6'(ctu_y);
    return beats;
  endfunction

  function automatic logic [191:0] pack_node_header(node_t n);
    logic [191:0] beat;
    beat = '0;
    beat[191:190] = 2'(PACKET_NODE);
    beat[189:186] = 4'(n.x4);
    beat[185:181] = 5'(n.y2);
    beat[180:179] = 2'(n.width_code);
    beat[178:176] = 3'(n.height_code);
    beat[175:174] = 2'(n.qt_depth);
    beat[173:171] = 3'(n.mtt_depth);
    beat[170:168] = 3'(n.root_split);
    beat[167:165] = 3'(n.level2_split);
    beat[164:157] = n.left_depth;
    beat[156:149] = n.above_depth;
    beat[148] = n.last;
    beat[147:146] = 2'(n.tt_part);
    beat[145:144] = 2'(n.depth_offset);
    for (int k = 0; k < 6; k++) begin
      beat[24 * k +: 24] = 24'(n.distortion[k]);
    end
    return beat;
  endfunction

  function automatic logic [191:0] pack_node_distortions(node_t n);
    logic [191:0] beat;
    for (int k = 0; k < 8; k++) begin
      beat[24 * k +: 24] = 24'(n.distortion[6 + k]);
    end
    return beat;
  endfunction

  function automatic node_t unpack_node(logic [191:0] beat0, logic [191:0] beat1);
    node_t n;
    n.x4 = int'(beat0[189:186]);
    n.y2 = int'(beat0[185:181]);
    n.width_code = int'(beat0[180:179]);
    n.height_code = int'(beat0[178:176]);
    n.qt_depth = int'(beat0[175:174]);
    n.mtt_depth = int'(beat0[173:171]);
    n.root_split = int'(beat0[170:168]);
    n.level2_split = int'(beat0[167:165]);
    n.left_depth = beat0[164:157];
    n.above_depth = beat0[156:149];
    n.last = beat0[148];
    n.tt_part = int'(beat0[147:146]);
    n.depth_offset = int'(beat0[145:144]);
    for (int k = 0; k < 6; k++) begin
      n.distortion[k] = int'(beat0[24 * k +: 24]);
    end
    for (int k = 0; k < 8; k++) begin
      n.distortion[6 + k] = int'(beat1[24 * k +: 24]);
    end
    return n;
  endfunction

  // Result comparison
  function automatic string describe_result_difference(logic [191:0] expected, logic [191:0] actual);
    string text;
    text = "";
    if (expected[3:0] !== actual[3:0]) begin
      text = {text, $sformatf(" best expected %0d actual %0d;", expected[3:0], actual[3:0])};
    end
    if (expected[35:4] !== actual[35:4]) begin
      text = {text, $sformatf(" best_cost expected 0x%08h actual 0x%08h;", expected[35:4], actual[35:4])};
    end
    for (int k = 0; k < 6; k++) begin
      if (expected[16 * k + 36 +: 16] !== actual[16 * k + 36 +: 16]) begin
        text = {text, $sformatf(" split_rate[%0d] expected 0x%04h actual 0x%04h;", k,
                                expected[16 * k + 36 +: 16], actual[16 * k + 36 +: 16])};
      end
    end
    if (expected[135:132] !== actual[135:132]) begin
      text = {text, $sformatf(" x4 expected %0d actual %0d;", expected[135:132], actual[135:132])};
    end
    if (expected[140:136] !== actual[140:136]) begin
      text = {text, $sformatf(" y2 expected %0d actual %0d;", expected[140:136], actual[140:136])};
    end
    if (expected[142:141] !== actual[142:141]) begin
      text = {text, $sformatf(" width_code expected %0d actual %0d;", expected[142:141], actual[142:141])};
    end
    if (expected[145:143] !== actual[145:143]) begin
      text = {text, $sformatf(" height_code expected %0d actual %0d;", expected[145:143], actual[145:143])};
    end
    if (expected[152:146] !== actual[152:146]) begin
      text = {text, $sformatf(" dm expected %0d actual %0d;", expected[152:146], actual[152:146])};
    end
    if (expected[166:153] !== actual[166:153]) begin
      text = {text, $sformatf(" legal expected 0b%014b actual 0b%014b;", expected[166:153], actual[166:153])};
    end
    if (expected[167] !== actual[167]) begin
      text = {text, $sformatf(" last expected %0d actual %0d;", expected[167], actual[167])};
    end
    if (expected[174:168] !== actual[174:168]) begin
      text = {text, $sformatf(" mode expected %0d actual %0d;", expected[174:168], actual[174:168])};
    end
    if (expected[191:175] !== actual[191:175]) begin
      text = {text, $sformatf(" reserved expected 0x%05h actual 0x%05h;", expected[191:175], actual[191:175])};
    end
    return text;
  endfunction

  class cre_reference;
    param_t param;
    int probability [27];
    int ctu_x;
    int ctu_y;
    logic [7:0] depth_line [1024];
    logic [7:0] left_column [32];
    logic [31:0] luma [257];

    // Figures of the last evaluated node
    bit legal [14];
    int unsigned rate [14];
    longint unsigned cost [14];
    int mode [14];
    int dm;
    bit cclm_on;
    bit in_picture;
    int best;

    function new();
      param = '{default: 0};
      for (int c = 0; c < 27; c++) begin
        probability[c] = 16384;
      end
      ctu_x = 0;
      ctu_y = 0;
      for (int i = 0; i < 1024; i++) begin
        depth_line[i] = '0;
      end
      for (int i = 0; i < 32; i++) begin
        left_column[i] = '0;
      end
      for (int i = 0; i < 257; i++) begin
        luma[i] = '0;
      end
    endfunction

    function void take_param(logic [191:0] beat);
      param = unpack_param(beat);
    endfunction

    function void take_ctu(logic [2:0][191:0] beats);
      for (int c = 0; c < 27; c++) begin
        probability[c] = int'(beats[c / 9][15 * (c % 9) +: 15]);
      end
      ctu_x = int'(beats[0][140:135]);
      ctu_y = int'(beats[0][146:141]);
    endfunction

    function void take_luma(int index, logic [31:0] word);
      luma[index] = word;
    endfunction

    // Apply the return of the current CTU, before the next CTU packet
    function void take_return(logic [5:0][63:0] words);
      for (int c = 0; c < 16; c++) begin
        depth_line[16 * ctu_x + c] = words[c / 8][8 * (c % 8) +: 8];
      end
      for (int e = 0; e < 32; e++) begin
        left_column[e] = words[2 + e / 8][8 * (e % 8) +: 8];
      end
    endfunction

    function int bin_cost(int number, bit value);
      int index;
      index = probability[number] >> 8;
      return value ? BIN_COST[index] : BIN_COST[127 - index];
    endfunction

    static function longint unsigned scaled_rate(int unsigned lambda, int unsigned r);
      longint unsigned product;
      product = longint'(lambda) * longint'(r) + 64'd32768;
      return product >> 16;
    endfunction

    function logic [191:0] evaluate(node_t n);
      int w, h, xc, yc, cb_width, cb_height;
      int x0, y0;
      bit right, bottom;
      int min_qt, max_bt, max_tt_size, max_mtt;
      bit allow [6];
      int allowed_count;
      bit left_available, above_available;
      logic [7:0] left_byte, above_byte;
      int left_height, above_width, left_qt, above_qt;
      bit split_cu_coded, split_qt_coded, vertical_coded;
      int split_cu_context, split_qt_context, vertical_context;
      int no_split_rate;
      int luma_x, luma_y;
      logic [31:0] word;
      logic [7:0] luma_byte;
      bit chroma_side, luma_side;
      int region;
      logic [3:0] region_field;
      int mode_rate_base;
      logic [191:0] result;

      w = 4 << n.width_code;
      h = 2 << n.height_code;
      xc = 4 * n.x4;
      yc = 2 * n.y2;
      cb_width = 2 * w;
      cb_height = 2 * h;

      // Picture edges
      x0 = 128 * ctu_x + 2 * xc;
      y0 = 128 * ctu_y + 2 * yc;
      right = x0 + cb_width > param.pic_width;
      bottom = y0 + cb_height > param.pic_height;
      in_picture = !right && !bottom;

      // Split legality
      min_qt = 1 << param.log2_min_qt;
      max_bt = 1 << param.log2_max_bt;
      max_tt_size = (1 << param.log2_max_tt) < 64 ? (1 << param.log2_max_tt) : 64;
      max_mtt = param.max_mtt_depth + n.depth_offset;

      allow[SPLIT_NONE] = in_picture;
      allow[SPLIT_QT] = !(n.mtt_depth != 0 || cb_width <= min_qt || w <= 4);
      allow[SPLIT_BT_HOR] = !(cb_height <= 4 || cb_width > max_bt || cb_height > max_bt ||
                              n.mtt_depth >= max_mtt || w * h <= 16 || (right && !bottom) ||
                              (right && bottom && cb_width > min_qt) || n.tt_part == 1);
      allow[SPLIT_BT_VER] = !(cb_width <= 4 || cb_width > max_bt || cb_height > max_bt ||
                              n.mtt_depth >= max_mtt || w * h <= 16 || w == 4 || bottom ||
                              (right && bottom && cb_width > min_qt) || n.tt_part == 2);
      allow[SPLIT_TT_HOR] = !(cb_height <= 8 || cb_width > max_tt_size || cb_height > max_tt_size ||
                              n.mtt_depth >= max_mtt || right || bottom || w * h <= 32);
      allow[SPLIT_TT_VER] = !(cb_width <= 8 || cb_width > max_tt_size || cb_height > max_tt_size ||
                              n.mtt_depth >= max_mtt || right || bottom || w * h <= 32 || w == 8);
      allowed_count = 2 * int'(allow[SPLIT_QT]) + int'(allow[SPLIT_BT_HOR]) + int'(allow[SPLIT_BT_VER]) +
                      int'(allow[SPLIT_TT_HOR]) + int'(allow[SPLIT_TT_VER]);

      // Neighbours
      if (n.x4 != 0) begin
        left_available = 1;
        left_byte = n.left_depth;
      end else begin
        left_available = ctu_x > param.tile_x0;
        left_byte = left_column[n.y2];
      end
      if (n.y2 != 0) begin
        above_available = 1;
        above_byte = n.above_depth;
      end else begin
        above_available = ctu_y > param.tile_y0;
        above_byte = depth_line[16 * ctu_x + n.x4];
      end
      left_height = 2 << left_byte[2:0];
      left_qt = int'(left_byte[6:5]);
      above_width = 4 << above_byte[4:3];
      above_qt = int'(above_byte[6:5]);

      // Split flag contexts
      split_cu_coded = in_picture && allowed_count > 0;
      split_cu_context = int'(left_available && left_height < h) + int'(above_available && above_width < w) +
                         3 * ((allowed_count - 1) / 2);
      split_qt_coded = allow[SPLIT_QT] &&
                       (allow[SPLIT_BT_HOR] || allow[SPLIT_BT_VER] || allow[SPLIT_TT_HOR] || allow[SPLIT_TT_VER]);
      split_qt_context = int'(left_available && left_qt > n.qt_depth) + int'(above_available && above_qt > n.qt_depth) +
                         3 * int'(n.qt_depth >= 1);
      vertical_coded = (allow[SPLIT_BT_HOR] || allow[SPLIT_TT_HOR]) && (allow[SPLIT_BT_VER] || allow[SPLIT_TT_VER]);
      begin
        int vertical_count, horizontal_count, ratio_above, ratio_left;
        vertical_count = int'(allow[SPLIT_BT_VER]) + int'(allow[SPLIT_TT_VER]);
        horizontal_count = int'(allow[SPLIT_BT_HOR]) + int'(allow[SPLIT_TT_HOR]);
        ratio_above = w / above_width;
        ratio_left = h / left_height;
        if (vertical_count > horizontal_count) vertical_context = 4;
        else if (vertical_count < horizontal_count) vertical_context = 3;
        else if (!above_available || !left_available || ratio_above == ratio_left) vertical_context = 0;
        else if (ratio_above < ratio_left) vertical_context = 1;
        else vertical_context = 2;
      end

      // Split rates
      no_split_rate = split_cu_coded ? bin_cost(CONTEXT_SPLIT_CU + split_cu_context, 0) : 0;
      for (int k = 0; k < 6; k++) begin
        legal[k] = allow[k];
        mode[k] = MODE_SPLIT;
      end
      rate[SPLIT_NONE] = no_split_rate;
      for (int k = 1; k < 6; k++) begin
        int r;
        bit is_vertical, is_binary, binary_coded;
        r = 0;
        if (split_cu_coded) r += bin_cost(CONTEXT_SPLIT_CU + split_cu_context, 1);
        if (split_qt_coded) r += bin_cost(CONTEXT_SPLIT_QT + split_qt_context, k == SPLIT_QT);
        if (k != SPLIT_QT) begin
          is_vertical = k == SPLIT_BT_VER || k == SPLIT_TT_VER;
          is_binary = k == SPLIT_BT_HOR || k == SPLIT_BT_VER;
          if (vertical_coded) r += bin_cost(CONTEXT_VERTICAL + vertical_context, is_vertical);
          binary_coded = is_vertical ? allow[SPLIT_BT_VER] && allow[SPLIT_TT_VER] :
                                       allow[SPLIT_BT_HOR] && allow[SPLIT_TT_HOR];
          if (binary_coded) begin
            r += bin_cost(CONTEXT_BINARY + 2 * int'(is_vertical) + int'(n.mtt_depth <= 1), is_binary);
          end
        end
        rate[k] = r;
      end

      // Derived mode
      luma_x = (2 * xc + w) / 4;
      luma_y = (2 * yc + h) / 4;
      word = luma[1 + 8 * luma_y + luma_x / 4];
      luma_byte = word[8 * (luma_x % 4) +: 8];
      dm = luma_byte[7] ? 0 : int'(luma_byte[6:0]);

      // CCLM restriction
      chroma_side = n.root_split == SPLIT_NONE || n.root_split == SPLIT_QT ||
                    (n.root_split == SPLIT_BT_HOR && (n.level2_split == SPLIT_NONE || n.level2_split == SPLIT_BT_VER));
      region = 2 * int'(yc >= 32) + int'(xc >= 32);
      region_field = luma[0][4 * region +: 4];
      luma_side = region_field[2:0] == 3'(SPLIT_QT) || (region_field[2:0] == 3'(SPLIT_NONE) && !region_field[3]);
      cclm_on = param.cclm_enable && chroma_side && luma_side;

      // Chroma mode candidates
      mode[6] = 0;
      mode[7] = 50;
      mode[8] = 18;
      mode[9] = 1;
      for (int k = 6; k < 10; k++) begin
        if (mode[k] == dm) mode[k] = 66;
      end
      mode[10] = dm;
      mode[11] = 81;
      mode[12] = 82;
      mode[13] = 83;
      mode_rate_base = no_split_rate + (cclm_on ? bin_cost(CONTEXT_CCLM_FLAG, 0) : 0);
      for (int k = 6; k < 10; k++) begin
        rate[k] = mode_rate_base + bin_cost(CONTEXT_CHROMA_MODE, 1) + 512;
      end
      rate[10] = mode_rate_base + bin_cost(CONTEXT_CHROMA_MODE, 0);
      rate[11] = no_split_rate + bin_cost(CONTEXT_CCLM_FLAG, 1) + bin_cost(CONTEXT_CCLM_INDEX, 0);
      rate[12] = no_split_rate + bin_cost(CONTEXT_CCLM_FLAG, 1) + bin_cost(CONTEXT_CCLM_INDEX, 1) + 256;
      rate[13] = rate[12];
      for (int k = 6; k < 14; k++) begin
        legal[k] = in_picture && (k < 11 || cclm_on);
      end

      // Costs and ranking
      for (int k = 0; k < 14; k++) begin
        if (legal[k]) begin
          cost[k] = longint'(n.distortion[k]) + scaled_rate(param.lambda, rate[k]);
          if (cost[k] > 64'hFFFF_FFFF) cost[k] = 64'hFFFF_FFFF;
        end else begin
          rate[k] = 32'(RATE_ILLEGAL);
          cost[k] = 64'(COST_ILLEGAL);
        end
      end
      best = 1;
      for (int k = 2; k < 14; k++) begin
        if (cost[k] < cost[best]) best = k;
      end

      // Result beat
      result = '0;
      result[3:0] = 4'(best);
      result[35:4] = 32'(cost[best]);
      for (int k = 0; k < 6; k++) begin
        result[16 * k + 36 +: 16] = 16'(rate[k]);
      end
      result[135:132] = 4'(n.x4);
      result[140:136] = 5'(n.y2);
      result[142:141] = 2'(n.width_code);
      result[145:143] = 3'(n.height_code);
      result[152:146] = 7'(dm);
      for (int k = 0; k < 14; k++) begin
        result[153 + k] = legal[k];
      end
      result[167] = n.last;
      result[174:168] = 7'(mode[best]);
      return result;
    endfunction
  endclass

endpackage
