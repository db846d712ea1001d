// Node header, neighbours, legality and contexts

module cre_context
  import cre_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // HDR: beat 0 from the node buffer
  input  logic header_valid,
  input  logic [191:0] read_data,
  input  logic [5:0] ctu_x,
  output logic luma_read,
  output logic [7:0] luma_address,
  output logic depth_read,
  output logic [6:0] depth_address,

  // NBR: luma word, depth word and beat 1
  input  logic [31:0] luma_word,
  input  logic [15:0] luma_regions,
  // verilator lint_off UNUSEDSIGNAL
  // Only the width code and quadtree depth of the above block are used.
  input  logic [63:0] depth_word,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0] left_index,
  input  logic [4:0] left_entry,
  input  logic [2:0] log2_min_qt,
  input  logic [2:0] log2_max_bt,
  input  logic [2:0] log2_max_tt,
  input  logic [2:0] max_mtt_depth,
  input  logic cclm_enable,
  input  logic [7:0] room_x,
  input  logic [7:0] room_y,
  input  logic left_ctu_available,
  input  logic above_ctu_available,
  output logic neighbours_done,

  // CTX: context costs and lambda
  input  logic [NUM_CONTEXTS-1:0][2*BIN_COST_WIDTH-1:0] context_costs,
  input  logic [LAMBDA_WIDTH-1:0] lambda,

  // Result fields of the node at CTX
  output logic node_enter,
  output logic [3:0] node_x4,
  output logic [4:0] node_y2,
  output logic [1:0] node_width_code,
  output logic [2:0] node_height_code,
  output logic node_last,
  output logic [6:0] node_dm,
  output logic [3:0] node_dm_equal,
  output logic [NUM_CANDIDATES-1:0] node_legal,

  // Registers toward the lanes
  output logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] cost_vector,
  output logic [NUM_CANDIDATES-1:0] candidate_legal,
  output logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] distortion,
  output logic [LAMBDA_WIDTH-1:0] node_lambda
);

  // Track the stage valids
  logic neighbour_valid;
  logic context_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      neighbour_valid <= 1'b0;
      context_valid <= 1'b0;
    end else begin
      neighbour_valid <= header_valid;
      context_valid <= neighbour_valid;
    end
  end

  // HDR stage

  logic [3:0] x4;
  logic [4:0] y2;
  logic [1:0] width_code;
  logic [2:0] height_code;
  logic [4:0] luma_x4;
  logic [4:0] luma_y4;
  logic [4:0] half_height_rows;

  assign x4 = read_data[189:186];
  assign y2 = read_data[185:181];
  assign width_code = read_data[180:179];
  assign height_code = read_data[178:176];

  // Locate the luma 4x4 block at the node's centre
  assign half_height_rows = 5'((6'd2 << height_code) >> 2);
  assign luma_x4 = {x4, 1'b0} + (5'd1 << width_code);
  assign luma_y4 = y2 + half_height_rows;
  assign luma_address = {luma_y4, luma_x4[4:2]};
  assign luma_read = header_valid;

  // Read the left column at HDR, off the NBR stage's critical context logic
  assign left_index = y2;

  // Read the depth line only for a node on the CTU's top row
  assign depth_address = {ctu_x, x4[3]};
  assign depth_read = header_valid && y2 == '0;

  logic clk_header;
  logic [3:0] header_x4;
  logic [4:0] header_y2;
  logic [1:0] header_width_code;
  logic [2:0] header_height_code;
  logic [1:0] header_qt_depth;
  logic [2:0] header_mtt_depth;
  logic [2:0] header_root_split;
  logic [2:0] header_level2_split;
  logic [1:0] header_left_qt_depth;
  logic [2:0] header_left_height_code;
  logic [1:0] header_above_qt_depth;
  logic [1:0] header_above_width_code;
  logic header_last;
  logic [1:0] header_tt_part;
  logic [1:0] header_depth_offset;
  logic [5:1][DISTORTION_WIDTH-1:0] header_distortion;
  logic [1:0] header_luma_byte;

  cre_clock_gate u_gate_header (
    .clk       (clk),
    .enable    (header_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_header)
  );

  always_ff @(posedge clk_header) begin
    header_x4 <= x4;
    header_y2 <= y2;
    header_width_code <= width_code;
    header_height_code <= height_code;
    header_qt_depth <= read_data[175:174];
    header_mtt_depth <= read_data[173:171];
    header_root_split <= read_data[170:168];
    header_level2_split <= read_data[167:165];
    header_left_qt_depth <= (x4 != '0) ? read_data[163:162] : left_entry[4:3];
    header_left_height_code <= (x4 != '0) ? read_data[159:157] : left_entry[2:0];
    header_above_qt_depth <= read_data[155:154];
    header_above_width_code <= read_data[153:152];
    header_last <= read_data[148];
    header_tt_part <= read_data[147:146];
    header_depth_offset <= read_data[145:144];
    header_distortion <= read_data[143:24];
    header_luma_byte <= luma_x4[1:0];
  end

  // NBR stage

  // Derive DM; MIP gives planar
  logic [7:0] luma_byte;
  logic [6:0] dm;
  logic [3:0] dm_equal;

  assign luma_byte = luma_word[8*header_luma_byte +: 8];
  assign dm = luma_byte[7] ? 7'd0 : luma_byte[6:0];
  assign dm_equal = {dm == 7'd1, dm == 7'd18, dm == 7'd50, dm == 7'd0};

  // Find the picture edges
  logic [7:0] right_end;
  logic [7:0] bottom_end;
  logic right;
  logic bottom;
  logic within_picture;

  assign right_end = {1'b0, header_x4, 3'd0} + (8'd8 << header_width_code);
  assign bottom_end = {1'b0, header_y2, 2'd0} + (8'd4 << header_height_code);
  assign right = right_end > room_x;
  assign bottom = bottom_end > room_y;
  assign within_picture = !right && !bottom;

  // Check the split rules on log2 sizes in luma samples
  logic [3:0] log2_width;
  logic [3:0] log2_height;
  logic [3:0] log2_tt_limit;
  logic [3:0] max_mtt;
  logic [3:0] area_code;
  logic mtt_full;
  logic bt_too_large;
  logic tt_too_large;
  logic wider_than_min_qt;
  logic allow_qt;
  logic allow_bt_hor;
  logic allow_bt_ver;
  logic allow_tt_hor;
  logic allow_tt_ver;

  assign log2_width = 4'(header_width_code) + 4'd3;
  assign log2_height = 4'(header_height_code) + 4'd2;
  assign log2_tt_limit = (log2_max_tt > 3'd6) ? 4'd6 : 4'(log2_max_tt);
  assign max_mtt = 4'(max_mtt_depth) + 4'(header_depth_offset);
  assign area_code = 4'(header_width_code) + 4'(header_height_code);
  assign mtt_full = 4'(header_mtt_depth) >= max_mtt;
  assign bt_too_large = log2_width > 4'(log2_max_bt) || log2_height > 4'(log2_max_bt);
  assign tt_too_large = log2_width > log2_tt_limit || log2_height > log2_tt_limit;
  assign wider_than_min_qt = log2_width > 4'(log2_min_qt);

  assign allow_qt = header_mtt_depth == '0
                 && wider_than_min_qt
                 && header_width_code != '0;

  assign allow_bt_hor = header_height_code != '0
                     && !bt_too_large
                     && !mtt_full
                     && area_code > 4'd1
                     && !(right && !bottom)
                     && !(right && bottom && wider_than_min_qt)
                     && header_tt_part != 2'd1;

  assign allow_bt_ver = !bt_too_large
                     && !mtt_full
                     && area_code > 4'd1
                     && header_width_code != '0
                     && !bottom
                     && !(right && bottom && wider_than_min_qt)
                     && header_tt_part != 2'd2;

  assign allow_tt_hor = header_height_code > 3'd1
                     && !tt_too_large
                     && !mtt_full
                     && !right
                     && !bottom
                     && area_code > 4'd2;

  assign allow_tt_ver = header_width_code > 2'd1
                     && !tt_too_large
                     && !mtt_full
                     && !right
                     && !bottom
                     && area_code > 4'd2;

  // Decide which flags are coded
  logic allow_mtt;
  logic coded_split_cu;
  logic coded_split_qt;
  logic coded_vertical;
  logic coded_binary_hor;
  logic coded_binary_ver;

  assign allow_mtt = allow_bt_hor || allow_bt_ver || allow_tt_hor || allow_tt_ver;
  assign coded_split_cu = within_picture && (allow_qt || allow_mtt);
  assign coded_split_qt = allow_qt && allow_mtt;
  assign coded_vertical = (allow_bt_hor || allow_tt_hor) && (allow_bt_ver || allow_tt_ver);
  assign coded_binary_hor = allow_bt_hor && allow_tt_hor;
  assign coded_binary_ver = allow_bt_ver && allow_tt_ver;

  // Restrict CCLM on the chroma and luma sides
  logic [3:0] region;
  logic chroma_side;
  logic luma_side;
  logic cclm_on;

  assign region = luma_regions[4*{header_y2[4], header_x4[3]} +: 4];
  assign chroma_side = header_root_split == SPLIT_NONE
                    || header_root_split == SPLIT_QT
                    || (header_root_split == SPLIT_BT_HOR
                        && (header_level2_split == SPLIT_NONE
                            || header_level2_split == SPLIT_BT_VER));
  assign luma_side = region[2:0] == SPLIT_QT || (region[2:0] == SPLIT_NONE && !region[3]);
  assign cclm_on = cclm_enable && chroma_side && luma_side;

  // Pick the left and above neighbours
  logic [1:0] left_qt_depth;
  logic [2:0] left_height_code;
  logic [1:0] above_qt_depth;
  logic [1:0] above_width_code;
  logic left_available;
  logic above_available;

  assign left_qt_depth = header_left_qt_depth;
  assign left_height_code = header_left_height_code;
  assign above_qt_depth = (header_y2 != '0) ? header_above_qt_depth : depth_word[8*header_x4[2:0] + 5 +: 2];
  assign above_width_code = (header_y2 != '0) ? header_above_width_code : depth_word[8*header_x4[2:0] + 3 +: 2];
  assign left_available = header_x4 != '0 || left_ctu_available;
  assign above_available = header_y2 != '0 || above_ctu_available;

  // Derive the split_cu_flag context
  logic [2:0] split_count;
  logic [3:0] split_cu_increment;
  logic left_shorter;
  logic above_narrower;

  assign split_count = {allow_qt, 1'b0} + 3'(allow_bt_hor) + 3'(allow_bt_ver)
                     + 3'(allow_tt_hor) + 3'(allow_tt_ver);
  assign left_shorter = left_available && left_height_code < header_height_code;
  assign above_narrower = above_available && above_width_code < header_width_code;
  assign split_cu_increment = 4'(left_shorter) + 4'(above_narrower)
                            + ((split_count >= 3'd5) ? 4'd6 : (split_count >= 3'd3) ? 4'd3 : 4'd0);

  // Derive the split_qt_flag context
  logic [2:0] split_qt_increment;

  assign split_qt_increment = 3'(left_available && left_qt_depth > header_qt_depth)
                            + 3'(above_available && above_qt_depth > header_qt_depth)
                            + ((header_qt_depth != '0) ? 3'd3 : 3'd0);

  // Derive the mtt_split_cu_vertical_flag context. A size ratio is held as its
  // log2 plus one, and as 0 when the integer division gives 0.
  logic [1:0] vertical_count;
  logic [1:0] horizontal_count;
  logic [3:0] above_ratio;
  logic [3:0] left_ratio;
  logic [2:0] vertical_increment;

  assign vertical_count = 2'(allow_bt_ver) + 2'(allow_tt_ver);
  assign horizontal_count = 2'(allow_bt_hor) + 2'(allow_tt_hor);
  assign above_ratio = (header_width_code >= above_width_code)
                     ? 4'(header_width_code) - 4'(above_width_code) + 4'd1 : 4'd0;
  assign left_ratio = ({1'b0, header_height_code} >= {1'b0, left_height_code})
                    ? 4'(header_height_code) - 4'(left_height_code) + 4'd1 : 4'd0;

  always_comb begin
    if (vertical_count > horizontal_count) vertical_increment = 3'd4;
    else if (vertical_count < horizontal_count) vertical_increment = 3'd3;
    else if (!left_available || !above_available || above_ratio == left_ratio) vertical_increment = 3'd0;
    else if (above_ratio < left_ratio) vertical_increment = 3'd1;
    else vertical_increment = 3'd2;
  end

  // Register the neighbour stage
  logic clk_neighbour;
  logic [NUM_CANDIDATES-1:0] neighbour_legal;
  logic neighbour_coded_split_cu;
  logic neighbour_coded_split_qt;
  logic neighbour_coded_vertical;
  logic neighbour_coded_binary_hor;
  logic neighbour_coded_binary_ver;
  logic neighbour_cclm_on;
  logic [3:0] neighbour_split_cu_increment;
  logic [2:0] neighbour_split_qt_increment;
  logic [2:0] neighbour_vertical_increment;
  logic neighbour_shallow_mtt;
  logic [NUM_CANDIDATES-1:1][DISTORTION_WIDTH-1:0] neighbour_distortion;

  cre_clock_gate u_gate_neighbour (
    .clk       (clk),
    .enable    (neighbour_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_neighbour)
  );

  always_ff @(posedge clk_neighbour) begin
    neighbour_legal <= {{3{within_picture && cclm_on}}, {5{within_picture}},
                        allow_tt_ver, allow_tt_hor, allow_bt_ver, allow_bt_hor, allow_qt,
                        within_picture};
    neighbour_coded_split_cu <= coded_split_cu;
    neighbour_coded_split_qt <= coded_split_qt;
    neighbour_coded_vertical <= coded_vertical;
    neighbour_coded_binary_hor <= coded_binary_hor;
    neighbour_coded_binary_ver <= coded_binary_ver;
    neighbour_cclm_on <= cclm_on;
    neighbour_split_cu_increment <= split_cu_increment;
    neighbour_split_qt_increment <= split_qt_increment;
    neighbour_vertical_increment <= vertical_increment;
    neighbour_shallow_mtt <= header_mtt_depth <= 3'd1;
    neighbour_distortion <= {read_data, header_distortion};
    node_x4 <= header_x4;
    node_y2 <= header_y2;
    node_width_code <= header_width_code;
    node_height_code <= header_height_code;
    node_last <= header_last;
    node_dm <= dm;
    node_dm_equal <= dm_equal;
  end

  assign neighbours_done = neighbour_valid && header_last;
  assign node_enter = context_valid;
  assign node_legal = neighbour_legal;

  // CTX stage

  // Select the cost pairs of the node's contexts
  logic [2*BIN_COST_WIDTH-1:0] split_cu_pair;
  logic [2*BIN_COST_WIDTH-1:0] split_qt_pair;
  logic [2*BIN_COST_WIDTH-1:0] vertical_pair;
  logic [2*BIN_COST_WIDTH-1:0] binary_hor_pair;
  logic [2*BIN_COST_WIDTH-1:0] binary_ver_pair;

  always_comb begin
    split_cu_pair = context_costs[CONTEXT_SPLIT_CU];
    for (int i = 1; i < 9; i++) begin
      if (neighbour_split_cu_increment == 4'(i)) split_cu_pair = context_costs[CONTEXT_SPLIT_CU + i];
    end
    split_qt_pair = context_costs[CONTEXT_SPLIT_QT];
    for (int i = 1; i < 6; i++) begin
      if (neighbour_split_qt_increment == 3'(i)) split_qt_pair = context_costs[CONTEXT_SPLIT_QT + i];
    end
    vertical_pair = context_costs[CONTEXT_VERTICAL];
    for (int i = 1; i < 5; i++) begin
      if (neighbour_vertical_increment == 3'(i)) vertical_pair = context_costs[CONTEXT_VERTICAL + i];
    end
  end

  assign binary_hor_pair = context_costs[CONTEXT_BINARY + int'(neighbour_shallow_mtt)];
  assign binary_ver_pair = context_costs[CONTEXT_BINARY + 2 + int'(neighbour_shallow_mtt)];

  // Zero the costs of flags that the node does not code
  logic [VECTOR_SIZE-1:0][BIN_COST_WIDTH-1:0] vector;

  always_comb begin
    vector[VECTOR_SPLIT_CU_0] = neighbour_coded_split_cu ? split_cu_pair[11:0] : '0;
    vector[VECTOR_SPLIT_CU_1] = neighbour_coded_split_cu ? split_cu_pair[23:12] : '0;
    vector[VECTOR_SPLIT_QT_0] = neighbour_coded_split_qt ? split_qt_pair[11:0] : '0;
    vector[VECTOR_SPLIT_QT_1] = neighbour_coded_split_qt ? split_qt_pair[23:12] : '0;
    vector[VECTOR_VERTICAL_0] = neighbour_coded_vertical ? vertical_pair[11:0] : '0;
    vector[VECTOR_VERTICAL_1] = neighbour_coded_vertical ? vertical_pair[23:12] : '0;
    vector[VECTOR_BINARY_HOR_0] = neighbour_coded_binary_hor ? binary_hor_pair[11:0] : '0;
    vector[VECTOR_BINARY_HOR_1] = neighbour_coded_binary_hor ? binary_hor_pair[23:12] : '0;
    vector[VECTOR_BINARY_VER_0] = neighbour_coded_binary_ver ? binary_ver_pair[11:0] : '0;
    vector[VECTOR_BINARY_VER_1] = neighbour_coded_binary_ver ? binary_ver_pair[23:12] : '0;
    vector[VECTOR_CCLM_FLAG_0] = neighbour_cclm_on ? context_costs[CONTEXT_CCLM_FLAG][11:0] : '0;
    vector[VECTOR_CCLM_FLAG_1] = context_costs[CONTEXT_CCLM_FLAG][23:12];
    vector[VECTOR_CCLM_INDEX_0] = context_costs[CONTEXT_CCLM_INDEX][11:0];
    vector[VECTOR_CCLM_INDEX_1] = context_costs[CONTEXT_CCLM_INDEX][23:12];
    vector[VECTOR_CHROMA_MODE_0] = context_costs[CONTEXT_CHROMA_MODE][11:0];
    vector[VECTOR_CHROMA_MODE_1] = context_costs[CONTEXT_CHROMA_MODE][23:12];
  end

  // Register the vector, lambda and distortions toward the lanes
  logic clk_context;

  cre_clock_gate u_gate_context (
    .clk       (clk),
    .enable    (context_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_context)
  );

  always_ff @(posedge clk_context) begin
    cost_vector <= vector;
    candidate_legal <= neighbour_legal;
    distortion <= neighbour_distortion;
    node_lambda <= lambda;
  end

endmodule
