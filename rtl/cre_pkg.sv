// Cabourg-CRE shared definitions

package cre_pkg;

  // Lane count, accepted from 5 to 8
  parameter int NUM_LANES = 8;

  // Derived sizes
  localparam int NUM_CANDIDATES = 14;
  localparam int NUM_PASSES = (NUM_CANDIDATES + NUM_LANES - 1) / NUM_LANES;
  localparam int PASS_BITS = 2;
  localparam int GROUP_SIZE = 4;
  localparam int NUM_GROUPS = (NUM_LANES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int NUM_SPLITS = 6;
  localparam int NUM_CONTEXTS = 27;
  localparam int CONTEXTS_PER_BEAT = 9;

  // A node's result fields stay in a slot from its context stage to its
  // last result stage, which lies 5 + NUM_PASSES cycles later.
  localparam int NUM_SLOTS = 1 + (5 + NUM_PASSES - 1) / NUM_PASSES;

  // Ranking key: illegal flag above a 25-bit cost
  localparam int COST_WIDTH = 25;
  localparam int KEY_WIDTH = COST_WIDTH + 1;
  localparam int RATE_WIDTH = 14;
  localparam int BIN_COST_WIDTH = 12;
  localparam int LAMBDA_WIDTH = 18;
  localparam int DISTORTION_WIDTH = 24;

  // Packet types
  localparam logic [1:0] PACKET_NODE = 2'd0;
  localparam logic [1:0] PACKET_PARAM = 2'd1;
  localparam logic [1:0] PACKET_CTU = 2'd2;

  // Split codes
  localparam logic [2:0] SPLIT_NONE = 3'd0;
  localparam logic [2:0] SPLIT_QT = 3'd1;
  localparam logic [2:0] SPLIT_BT_HOR = 3'd2;
  localparam logic [2:0] SPLIT_BT_VER = 3'd3;

  // Context numbers
  localparam int CONTEXT_SPLIT_CU = 0;
  localparam int CONTEXT_SPLIT_QT = 9;
  localparam int CONTEXT_VERTICAL = 15;
  localparam int CONTEXT_BINARY = 20;
  localparam int CONTEXT_CCLM_FLAG = 24;
  localparam int CONTEXT_CCLM_INDEX = 25;
  localparam int CONTEXT_CHROMA_MODE = 26;

  // Entries of a node's bin-cost vector
  localparam int VECTOR_SIZE = 16;
  localparam int VECTOR_SPLIT_CU_0 = 0;
  localparam int VECTOR_SPLIT_CU_1 = 1;
  localparam int VECTOR_SPLIT_QT_0 = 2;
  localparam int VECTOR_SPLIT_QT_1 = 3;
  localparam int VECTOR_VERTICAL_0 = 4;
  localparam int VECTOR_VERTICAL_1 = 5;
  localparam int VECTOR_BINARY_HOR_0 = 6;
  localparam int VECTOR_BINARY_HOR_1 = 7;
  localparam int VECTOR_BINARY_VER_0 = 8;
  localparam int VECTOR_BINARY_VER_1 = 9;
  localparam int VECTOR_CCLM_FLAG_0 = 10;
  localparam int VECTOR_CCLM_FLAG_1 = 11;
  localparam int VECTOR_CCLM_INDEX_0 = 12;
  localparam int VECTOR_CCLM_INDEX_1 = 13;
  localparam int VECTOR_CHROMA_MODE_0 = 14;
  localparam int VECTOR_CHROMA_MODE_1 = 15;

  // Rate term sources beside the vector entries
  localparam int TERM_ZERO = 16;
  localparam int TERM_BYPASS_1 = 17;
  localparam int TERM_BYPASS_2 = 18;
  localparam int NUM_TERMS = 4;

  // Passes of a lane without a candidate, a bit for each pass counter value
  function automatic logic [2**PASS_BITS-1:0] lane_idle_passes(int lane);
    logic [2**PASS_BITS-1:0] idle;
    idle = '0;
    for (int p = 0; p < NUM_PASSES; p++) begin
      if (p * NUM_LANES + lane >= NUM_CANDIDATES) idle[p] = 1'b1;
    end
    return idle;
  endfunction

  // Source of each of the four rate terms of a candidate
  function automatic int rate_term_source(int candidate, int term);
    int source;
    source = TERM_ZERO;
    if (candidate < NUM_CANDIDATES) begin
      case (term)
        0: begin
          if (candidate >= 1 && candidate <= 5) source = VECTOR_SPLIT_CU_1;
          else source = VECTOR_SPLIT_CU_0;
        end
        1: begin
          if (candidate == 1) source = VECTOR_SPLIT_QT_1;
          else if (candidate >= 2 && candidate <= 5) source = VECTOR_SPLIT_QT_0;
          else if (candidate >= 6 && candidate <= 10) source = VECTOR_CCLM_FLAG_0;
          else if (candidate >= 11) source = VECTOR_CCLM_FLAG_1;
        end
        2: begin
          if (candidate == 2 || candidate == 4) source = VECTOR_VERTICAL_0;
          else if (candidate == 3 || candidate == 5) source = VECTOR_VERTICAL_1;
          else if (candidate >= 6 && candidate <= 9) source = VECTOR_CHROMA_MODE_1;
          else if (candidate == 10) source = VECTOR_CHROMA_MODE_0;
          else if (candidate == 11) source = VECTOR_CCLM_INDEX_0;
          else if (candidate >= 12) source = VECTOR_CCLM_INDEX_1;
        end
        default: begin
          if (candidate == 2) source = VECTOR_BINARY_HOR_1;
          else if (candidate == 4) source = VECTOR_BINARY_HOR_0;
          else if (candidate == 3) source = VECTOR_BINARY_VER_1;
          else if (candidate == 5) source = VECTOR_BINARY_VER_0;
          else if (candidate >= 6 && candidate <= 9) source = TERM_BYPASS_2;
          else if (candidate >= 12) source = TERM_BYPASS_1;
        end
      endcase
    end
    return source;
  endfunction

endpackage
