// Cabourg-CRE top-level testbench

module cabourg_cre_tb;
  import cre_tb_reference_pkg::*;
  import cre_tb_stimulus_pkg::*;

  localparam int LANES = cre_pkg::NUM_LANES;
  localparam int PASSES = (14 + LANES - 1) / LANES;
  localparam int LATENCY = 11 + PASSES;
  localparam int STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 300000;
  localparam int DRAIN_CYCLES = 40;
  localparam int VECTOR_NODE_BEATS = 65536;
  localparam int VECTOR_LUMA_BEATS = 65536;
  localparam int VECTOR_DEPTH_BEATS = 4096;
  localparam int VECTOR_RESULTS = 32768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic node_valid = 1'b0;
  logic [191:0] node_data = '0;
  logic node_ready;
  logic luma_valid = 1'b0;
  logic [31:0] luma_data = '0;
  logic luma_ready;
  logic depth_valid = 1'b0;
  logic [63:0] depth_data = '0;
  logic depth_ready;
  logic result_valid;
  logic [191:0] result_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cabourg_cre dut (
    .clk(clk),
    .rst_n(rst_n),
    .node_valid(node_valid),
    .node_data(node_data),
    .node_ready(node_ready),
    .luma_valid(luma_valid),
    .luma_data(luma_data),
    .luma_ready(luma_ready),
    .depth_valid(depth_valid),
    .depth_data(depth_data),
    .depth_ready(depth_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  real period_ns = 0.8417;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8417;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run state
  string test_name = "random";
  int seed = 1;
  cre_plan plan;
  int phase = 0;
  bit final_phase = 1'b0;
  longint cycle = 0;
  longint phase_start = 0;
  longint last_progress = 0;
  bit reset_seen = 1'b0;
  bit reset_was_low = 1'b0;
  int reset_left = 4;
  int reset_count = 0;
  longint first_access_cycle = -1;
  bit trigger_pending = 1'b0;
  int drain_count = 0;

  // Stream drivers
  bit node_busy = 1'b0;
  int node_beat = 0;
  bit luma_busy = 1'b0;
  bit depth_busy = 1'b0;
  int depth_word = 0;

  // Stream positions since the last reset
  int luma_beats = 0;
  int depth_beats = 0;
  int nodes_accepted = 0;
  int ctus_last_accepted = 0;
  int ctu_opened = -1;
  bit awaiting_first_node = 1'b0;
  int luma_ready_ctu = -1;
  int depth_ready_ctu = -1;
  longint release_at [int];
  longint hold_until = -1;
  longint low_at = -1;
  bit luma_grace = 1'b0;

  // Results
  typedef struct {
    longint cycle;
    int serial;
    int ctu;
    bit last;
    logic [191:0] expected;
    logic [191:0] header;
  } flight_t;

  flight_t in_flight [$];
  bit have_result = 1'b0;
  logic [191:0] last_result = '0;
  int max_latency = 0;
  int results_checked = 0;
  longint ctu_first_node [$];

  // Model vectors
  string case_names [$];
  logic [191:0] vector_node [VECTOR_NODE_BEATS];
  logic [31:0] vector_luma [VECTOR_LUMA_BEATS];
  logic [63:0] vector_depth [VECTOR_DEPTH_BEATS];
  logic [191:0] vector_result [VECTOR_RESULTS];
  logic [31:0] vector_count [4];

  // Only the first failure is reported, because $finish takes effect at the end of the time step
  bit finished = 1'b0;

  function void fail(string text);
    if (finished) return;
    finished = 1;
    $display("[%0d] %s", cycle, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function logic [191:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function string node_text(int serial, int ctu, logic [191:0] header);
    return $sformatf("node %0d (phase %0d, CTU %0d, x4 %0d, y2 %0d, %0dx%0d)", serial, phase, ctu,
                     header[189:186], header[185:181], 4 << header[180:179], 2 << header[178:176]);
  endfunction

  // Split a comma-separated plusarg
  function void read_case_names();
    string text, name;
    text = "";
    void'($value$plusargs("cases=%s", text));
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (name.len() > 0) case_names.push_back(name);
        name = "";
      end else begin
        name = {name, text.substr(i, i)};
      end
    end
    if (name.len() > 0) case_names.push_back(name);
    if (case_names.size() == 0) begin
      case_names = '{"random_ctus", "lambda_change", "picture_edge", "cclm", "tile_origin", "narrow_tile", "ties",
                     "no_split_flag"};
    end
  endfunction

  function automatic void load_case(string name);
    string stem;
    logic [191:0] beats [$];
    depth_return_t depth_return;
    int nodes;
    stem = {"tests/cases/", name};
    for (int i = 0; i < 4; i++) begin
      vector_count[i] = 32'hFFFF_FFFF;
    end
    $readmemh({stem, ".count.hex"}, vector_count);
    if (vector_count[0] == 32'hFFFF_FFFF || vector_count[3] == 32'hFFFF_FFFF) begin
      fail($sformatf("vector case %s: cannot read %s.count.hex", name, stem));
    end
    if (vector_count[0] > VECTOR_NODE_BEATS || vector_count[1] > VECTOR_LUMA_BEATS ||
        vector_count[2] > VECTOR_DEPTH_BEATS || vector_count[3] > VECTOR_RESULTS ||
        vector_count[1] % 257 != 0 || vector_count[2] % 6 != 0) begin
      fail($sformatf("vector case %s: counts %0d %0d %0d %0d do not fit the bench", name, vector_count[0],
                     vector_count[1], vector_count[2], vector_count[3]));
    end
    $readmemh({stem, ".node.hex"}, vector_node, 0, vector_count[0] - 1);
    $readmemh({stem, ".luma.hex"}, vector_luma, 0, vector_count[1] - 1);
    $readmemh({stem, ".depth.hex"}, vector_depth, 0, vector_count[2] - 1);
    $readmemh({stem, ".result.hex"}, vector_result, 0, vector_count[3] - 1);
    for (int i = 0; i < vector_count[1]; i++) begin
      plan.luma_words.push_back(vector_luma[i]);
    end
    for (int i = 0; i < vector_count[2] / 6; i++) begin
      depth_return.ctu = i;
      for (int w = 0; w < 6; w++) begin
        depth_return.word[w] = vector_depth[6 * i + w];
      end
      plan.returns.push_back(depth_return);
    end
    for (int i = 0; i < vector_count[3]; i++) begin
      plan.vector_results.push_back(vector_result[i]);
    end
    for (int i = 0; i < vector_count[0]; i++) begin
      beats.push_back(vector_node[i]);
    end
    plan.build_vectors(beats, name);
    nodes = 0;
    foreach (plan.packets[i]) begin
      if (plan.packets[i].kind == PACKET_NODE) nodes++;
    end
    if (nodes != vector_count[3]) begin
      fail($sformatf("vector case %s: %0d nodes in the stream for %0d results", name, nodes, vector_count[3]));
    end
  endfunction

  function string trigger_text();
    case (plan.trigger)
      TRIGGER_NODE: return $sformatf("between the beats of a node, after %0d nodes", plan.trigger_after);
      TRIGGER_LUMA: return $sformatf("inside a luma CTU, after %0d beats", plan.trigger_after);
      TRIGGER_DEPTH: return $sformatf("inside a depth return, after %0d beats", plan.trigger_after);
      TRIGGER_TIME: return $sformatf("at cycle %0d of the phase", plan.trigger_after);
      default: return "once the streams are idle";
    endcase
  endfunction

  // Build the traffic of a phase
  function automatic void build_phase();
    plan.begin_phase();
    case (test_name)
      "workload": final_phase = plan.build_workload();
      "random": final_phase = plan.build_random();
      "param_behind": final_phase = plan.build_param_behind();
      "edges": final_phase = plan.build_edges();
      "no_split_rate": final_phase = plan.build_no_split_rate();
      "cclm": final_phase = plan.build_cclm();
      "borders": final_phase = plan.build_borders();
      "tt_part": final_phase = plan.build_tt_part();
      "reset": final_phase = plan.build_reset(phase);
      "reset_burst": final_phase = plan.build_reset_burst(phase);
      "vectors": begin
        plan.depth_delay_max = 8;
        plan.node_gap = 5;
        plan.luma_gap = 5;
        plan.depth_gap = 5;
        load_case(case_names[phase]);
        final_phase = phase == case_names.size() - 1;
        if (!final_phase) plan.trigger = TRIGGER_DRAINED;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    trigger_pending = plan.trigger != TRIGGER_NONE;
    phase_start = cycle;
    $display("[%0d] phase %0d: %0d packets, %0d CTUs, %0d luma beats, %0d returns%s", cycle, phase,
             plan.packets.size(), plan.ctu_count, plan.luma_words.size(), plan.returns.size(),
             trigger_pending ? $sformatf(", then a reset of %0d edges %s", plan.reset_length,
                                         trigger_text()) : "");
    $display("[%0d] phase %0d nodes: %0d cross the picture edge, %0d have no legal split, %0d have CCLM on, %0d pick a split",
             cycle, phase, plan.nodes_crossing, plan.nodes_no_split_allowed, plan.nodes_cclm_on, plan.nodes_split_best);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_case_names();
    $display("test %s, seed %0d, %0d lanes, %0d passes, latency %0d cycles", test_name, seed, LANES, PASSES,
             LATENCY);
    plan = new(LANES);
    if (test_name == "reset" || test_name == "reset_burst") reset_left = 2;
    build_phase();
  end

  // Clear the stream state when a reset takes effect
  function void flush_streams();
    node_busy = 0;
    node_beat = 0;
    luma_busy = 0;
    depth_busy = 0;
    depth_word = 0;
    luma_beats = 0;
    depth_beats = 0;
    nodes_accepted = 0;
    ctus_last_accepted = 0;
    ctu_opened = -1;
    awaiting_first_node = 0;
    luma_ready_ctu = -1;
    depth_ready_ctu = -1;
    release_at.delete();
    hold_until = -1;
    low_at = -1;
    luma_grace = 0;
    in_flight.delete();
    drain_count = 0;
  endfunction

  // Output checks at an edge, before this edge's transfers
  function void check_outputs();
    flight_t flight;
    string difference;
    int latency;
    int luma_ctu;
    int return_ctu;

    if (reset_was_low && (node_ready || luma_ready || depth_ready || result_valid)) begin
      fail($sformatf("outputs during reset: node_ready %0d luma_ready %0d depth_ready %0d result_valid %0d",
                     node_ready, luma_ready, depth_ready, result_valid));
    end

    if (cycle == first_access_cycle && !(node_ready && luma_ready)) begin
      fail($sformatf("first cycle after reset: node_ready %0d luma_ready %0d, expected both high", node_ready,
                     luma_ready));
    end

    if (have_result && !result_valid && result_data !== last_result) begin
      fail($sformatf("result_data changed while result_valid is low: expected 0x%048h actual 0x%048h",
                     last_result, result_data));
    end

    // Results in node order, at the fixed latency
    if (result_valid) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("result without a node: 0x%048h", result_data));
      end
      flight = in_flight.pop_front();
      latency = int'(cycle - flight.cycle);
      if (latency > max_latency) max_latency = latency;
      if (latency != LATENCY) begin
        fail($sformatf("%s: latency expected %0d actual %0d", node_text(flight.serial, flight.ctu, flight.header),
                       LATENCY, latency));
      end
      difference = describe_result_difference(flight.expected, result_data);
      if (difference != "") begin
        fail($sformatf("%s:%s", node_text(flight.serial, flight.ctu, flight.header), difference));
      end
      if (flight.last) release_at[flight.ctu] = cycle + pick(plan.depth_delay_min, plan.depth_delay_max);
      have_result = 1;
      last_result = result_data;
      results_checked++;
      last_progress = cycle;
    end
    if (in_flight.size() > 0 && cycle >= in_flight[0].cycle + LATENCY) begin
      fail($sformatf("%s: result missing %0d cycles after its first beat",
                     node_text(in_flight[0].serial, in_flight[0].ctu, in_flight[0].header), LATENCY));
    end

    if (reset_was_low) return;

    // Node stream
    if (node_busy && node_beat > 0 && !node_ready) fail("node_ready low inside a packet");
    if (cycle == low_at && node_ready) fail("node_ready high right after a PARAM or CTU packet");
    if (node_beat == 0) check_admission();
    if (node_ready && node_beat == 0 && awaiting_first_node) begin
      if (luma_beats < 257 * (ctu_opened + 1)) begin
        fail($sformatf("node_ready high for the first node of CTU %0d with %0d of its 257 luma beats",
                       ctu_opened, luma_beats - 257 * ctu_opened));
      end
      if (plan.must_wait[ctu_opened] && depth_beats < 6 * ctu_opened) begin
        fail($sformatf("node_ready high for the first node of CTU %0d before the return of CTU %0d",
                       ctu_opened, ctu_opened - 1));
      end
    end

    // Luma stream: both banks are free after reset, and a bank stays free until filled
    luma_ctu = luma_beats / 257;
    if (luma_ready) begin
      if (luma_ctu >= 2 && ctus_last_accepted < luma_ctu - 1) begin
        fail($sformatf("luma_ready high for CTU %0d before the last node of CTU %0d", luma_ctu, luma_ctu - 2));
      end
      luma_ready_ctu = luma_ctu;
    end else if (luma_ctu < 2) begin
      fail($sformatf("luma_ready low for CTU %0d while its bank is free", luma_ctu));
    end else if (luma_ready_ctu == luma_ctu) begin
      fail($sformatf("luma_ready dropped inside the luma beats of CTU %0d", luma_ctu));
    end

    // Depth return
    return_ctu = depth_beats / 6;
    if (depth_ready) begin
      if (ctus_last_accepted <= return_ctu) begin
        fail($sformatf("depth_ready high for the return of CTU %0d before its last node", return_ctu));
      end
      depth_ready_ctu = return_ctu;
    end else if (depth_ready_ctu == return_ctu) begin
      fail($sformatf("depth_ready dropped inside the return of CTU %0d", return_ctu));
    end
  endfunction

  // At seven and eight lanes node_ready may be low between packets only while an admission condition holds,
  // within the delays of the specification's admission table
  function void check_admission();
    bit luma_wait;
    bit return_wait;
    luma_wait = awaiting_first_node && luma_beats < 257 * (ctu_opened + 1);
    return_wait = awaiting_first_node && plan.must_wait[ctu_opened] && depth_beats < 6 * ctu_opened;
    if (luma_wait) luma_grace = 1;
    if (node_ready) begin
      luma_grace = 0;
    end else if (PASSES == 2 && cycle > hold_until && !luma_wait && !luma_grace && !return_wait) begin
      fail($sformatf("node_ready low between packets with no admission condition holding (last bound at cycle %0d)",
                     hold_until));
    end
  endfunction

  function void accept_node(packet_t packet);
    flight_t flight;
    if (packet.first_of_ctu) begin
      if (luma_beats < 257 * (packet.ctu + 1)) begin
        fail($sformatf("first node of CTU %0d taken before its luma bank was filled", packet.ctu));
      end
      if (plan.must_wait[packet.ctu] && depth_beats < 6 * packet.ctu) begin
        fail($sformatf("first node of CTU %0d taken before the return of CTU %0d", packet.ctu, packet.ctu - 1));
      end
      awaiting_first_node = 0;
      if (plan.measure_ctu_cycles) begin
        ctu_first_node.push_back(cycle);
        $display("[%0d] CTU %0d: first node taken", cycle, packet.ctu);
      end
    end
    flight.cycle = cycle;
    flight.serial = packet.serial;
    flight.ctu = packet.ctu;
    flight.last = packet.last_of_ctu;
    flight.expected = packet.expected;
    flight.header = packet.beat[0];
    in_flight.push_back(flight);
    nodes_accepted++;
    if (packet.last_of_ctu) ctus_last_accepted++;
  endfunction

  // Transfers at an edge at which rst_n is sampled high
  function void take_transfers();
    packet_t packet;
    if (node_valid && node_ready) begin
      packet = plan.packets[0];
      if (node_beat == 0) begin
        case (packet.kind)
          PACKET_NODE: accept_node(packet);
          PACKET_CTU: begin
            ctu_opened = packet.ctu;
            awaiting_first_node = 1;
          end
          default: ;
        endcase
      end
      node_beat++;
      if (node_beat == packet.beats && (packet.kind == PACKET_PARAM || packet.kind == PACKET_CTU)) begin
        low_at = cycle + 1;
        hold_until = cycle + (packet.kind == PACKET_PARAM ? 7 : 32);
      end
      if (node_beat == packet.beats) begin
        void'(plan.packets.pop_front());
        node_busy = 0;
        node_beat = 0;
      end
      last_progress = cycle;
    end

    if (luma_valid && luma_ready) begin
      void'(plan.luma_words.pop_front());
      luma_busy = 0;
      luma_beats++;
      last_progress = cycle;
    end

    if (depth_valid && depth_ready) begin
      depth_busy = 0;
      depth_word++;
      depth_beats++;
      if (depth_word == 6) begin
        void'(plan.returns.pop_front());
        depth_word = 0;
        if (cycle + 3 > hold_until) hold_until = cycle + 3;
      end
      last_progress = cycle;
    end
  endfunction

  // Next beats; a beat once offered stays until it is taken
  function void drive_streams(bit gaps);
    if (!node_busy && plan.packets.size() > 0 && !(gaps && chance(plan.node_gap))) begin
      node_busy = 1;
      node_beat = 0;
    end
    if (node_busy) begin
      node_valid <= 1'b1;
      node_data <= plan.packets[0].beat[node_beat];
    end else begin
      node_valid <= 1'b0;
      node_data <= random_beat();
    end

    if (!luma_busy && plan.luma_words.size() > 0 && !(gaps && chance(plan.luma_gap))) luma_busy = 1;
    if (luma_busy) begin
      luma_valid <= 1'b1;
      luma_data <= plan.luma_words[0];
    end else begin
      luma_valid <= 1'b0;
      luma_data <= $urandom;
    end

    if (!depth_busy && plan.returns.size() > 0 && release_at.exists(plan.returns[0].ctu) &&
        cycle >= release_at[plan.returns[0].ctu] && !(gaps && chance(plan.depth_gap))) begin
      depth_busy = 1;
    end
    if (depth_busy) begin
      depth_valid <= 1'b1;
      depth_data <= plan.returns[0].word[depth_word];
    end else begin
      depth_valid <= 1'b0;
      depth_data <= {$urandom, $urandom};
    end
  endfunction

  function bit trigger_met();
    case (plan.trigger)
      TRIGGER_NODE: return node_beat == 1 && plan.packets[0].kind == PACKET_NODE && nodes_accepted >= plan.trigger_after;
      TRIGGER_LUMA: return luma_beats >= plan.trigger_after && luma_beats % 257 != 0;
      TRIGGER_DEPTH: return depth_beats >= plan.trigger_after && depth_word != 0;
      TRIGGER_TIME: return cycle >= phase_start + plan.trigger_after;
      TRIGGER_DRAINED: return drain_count >= 4;
      default: return 0;
    endcase
  endfunction

  function bit streams_idle();
    return plan.packets.size() == 0 && plan.luma_words.size() == 0 && plan.returns.size() == 0 &&
           in_flight.size() == 0 && !node_busy;
  endfunction

  function void report_figures();
    longint interval, longest;
    $display("[%0d] %0d results checked, %0d resets", cycle, results_checked, reset_count);
    if (results_checked > 0) $display("FIGURE latency_cycles %0d", max_latency);
    if (ctu_first_node.size() > 1) begin
      longest = 0;
      for (int i = 1; i < ctu_first_node.size(); i++) begin
        interval = ctu_first_node[i] - ctu_first_node[i - 1];
        $display("CTU %0d to CTU %0d: %0d cycles", i - 1, i, interval);
        if (interval > longest) longest = interval;
      end
      $display("FIGURE ctu_cycles %0d", longest);
    end
  endfunction

  function void clock_edge();
    bit sampled_high;
    sampled_high = rst_n;
    cycle++;
    if (finished) return;

    if (reset_seen) begin
      check_outputs();
      if (sampled_high) take_transfers();
    end

    // Reset sequencing
    if (!sampled_high) begin
      if (reset_seen && !reset_was_low) begin
        reset_count++;
        $display("[%0d] reset %0d taken", cycle, reset_count);
        flush_streams();
        phase++;
        build_phase();
      end
      reset_seen = 1;
      reset_left--;
      if (reset_left <= 0) rst_n <= 1'b1;
    end else begin
      if (reset_was_low) first_access_cycle = cycle + 1;
      if (trigger_pending && trigger_met()) begin
        $display("[%0d] reset for %0d edges", cycle, plan.reset_length);
        trigger_pending = 0;
        reset_left = plan.reset_length;
        rst_n <= 1'b0;
      end
    end

    drive_streams(sampled_high && reset_seen && reset_left == 0 && cycle >= first_access_cycle);
    if (!sampled_high && !plan.valid_in_reset && phase > 0) begin
      node_valid <= 1'b0;
      luma_valid <= 1'b0;
      depth_valid <= 1'b0;
      node_busy = 0;
      luma_busy = 0;
      depth_busy = 0;
    end

    // Completion
    if (reset_seen && sampled_high && reset_left == 0 && streams_idle()) begin
      drain_count++;
      if (drain_count >= DRAIN_CYCLES && !trigger_pending) begin
        if (!final_phase) fail($sformatf("phase %0d ended without its reset", phase));
        if (plan.model_disagreements > 0) begin
          fail($sformatf("the bench model differs from %0d vector results", plan.model_disagreements));
        end
        if (!finished) begin
          finished = 1;
          report_figures();
          $display("BENCH PASS");
          $finish;
        end
      end else if (drain_count >= DRAIN_CYCLES && plan.trigger != TRIGGER_TIME && plan.trigger != TRIGGER_DRAINED) begin
        fail($sformatf("phase %0d ended before its reset trigger %0d", phase, plan.trigger));
      end
    end else begin
      drain_count = 0;
    end

    // Watchdog
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer or result for %0d cycles: %0d packets, %0d luma beats, %0d returns, %0d in flight",
                     STALL_LIMIT, plan.packets.size(), plan.luma_words.size(), plan.returns.size(),
                     in_flight.size()));
    end
    if (cycle > CYCLE_LIMIT) fail("cycle limit reached");

    reset_was_low = !sampled_high;
  endfunction

  always @(posedge clk) clock_edge();

endmodule
