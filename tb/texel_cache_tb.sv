`timescale 1ns/1ps

module texel_cache_tb;
  import texel_cache_pkg::*;
  import tile_format_pkg::*;
  import texel_model_pkg::*;
  import tile_encoder_pkg::*;
  import texel_cache_tb_pkg::*;

  localparam int HIT_EDGES = 10;
  localparam int HIT_LIMIT = 14;
  localparam int BEATS = 64 / DECODE_TEXELS;
  localparam int DECODE_LIMIT = 7 + BEATS;

  // surfaces
  localparam int SURFACE_MAIN = 1;
  localparam int SURFACE_ODD = 2;
  localparam int SURFACE_HUGE = 3;
  localparam int SURFACE_HIGH = 4;
  localparam int SURFACE_WRAP = 5;
  localparam int SURFACE_SETS = 6;
  localparam int SURFACE_FILLS = 7;
  localparam int SURFACE_SPREAD = 8;

  // request flags
  localparam logic [7:0] FLAG_MEASURE_DECODE = 8'h01;
  localparam logic [7:0] FLAG_HIT_PHASE = 8'h02;
  localparam logic [7:0] FLAG_DECODE_CHAIN = 8'h04;
  localparam logic [7:0] FLAG_MUST_FETCH = 8'h08;
  localparam logic [7:0] FLAG_NEW_STATE = 8'h10;
  localparam logic [7:0] FLAG_PROBE = 8'h20;
  localparam logic [7:0] FLAG_OWNER_TEXELS = 8'h40;

  // response modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PERIODIC = 3;

  typedef struct packed {
    logic [3:0] surface;
    logic [13:0] u;
    logic [13:0] v;
    logic [7:0] gap;
    logic [7:0] flags;
  } request_t;

  typedef struct packed {
    logic [34:0] address;
    logic [63:0] ready;
    logic grouped;
    logic last_of_group;
    logic [31:0] tile;
  } beat_t;

  typedef struct packed {
    logic [15:0] word2;
    logic [15:0] word1;
    logic [15:0] word0;
  } packet_t;

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic req_valid;
  logic req_ready;
  logic [3:0] req_surface;
  logic [13:0] req_u;
  logic [13:0] req_v;
  logic [15:0] req_tag;
  logic rsp_valid;
  logic rsp_ready;
  logic [127:0] rsp_texel;
  logic [15:0] rsp_tag;
  logic l2_req_valid;
  logic [34:0] l2_req_addr;
  logic l2_req_credit;
  logic l2_rsp_valid;
  logic [255:0] l2_rsp_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  texel_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_surface(req_surface),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_texel(rsp_texel),
    .rsp_tag(rsp_tag),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // run setup
  string test_name;
  int seed;
  real period_ns;
  int added_stages;
  int hit_edges;
  real ring_period_ns;
  int clock_high_ps;
  int clock_low_ps;
  real core_skew_ns;
  real ring_skew_ns;
  longint timeout_ns;

  memory_image memory;
  texel_model model;
  random_source random;
  random_source stimulus;
  memory_builder builder;

  int errors;
  int error_limit;
  int notes;
  bit trace;

  // configuration, applied and proposed
  descriptor_t target[16];
  descriptor_t alternate[16];
  descriptor_t applied[16];
  descriptor_t proposed[16];
  bit packet_pending;
  bit pending_invalidate;
  int pending_window;
  int window_counter;
  bit window_switched[int];

  // ring controller
  packet_t ring_queue[$];
  packet_t ring_current;
  bit ring_busy;
  int ring_words_driven;
  longint ring_last_word_edge;
  longint ring_start_edge;
  logic [15:0] ring_returned[3];
  int ring_returned_count;
  int ring_sent;
  int ring_back;
  int ring_dropped;
  int seen_sent;
  int seen_back;
  int seen_dropped;
  bit ring_garbage_armed;
  packet_t ring_stray;
  int ring_stray_left;
  longint ring_edge;
  int ring_low;
  int ring_high;
  bit ring_reset_acted;
  int ring_packets_checked;

  // requester
  request_t send_queue[$];
  request_t current_request;
  bit presenting;
  int request_waits;
  int idle_left;
  bit hold_requests;
  longint accepted_count;
  longint offered_release_edge;

  // responses
  expectation expected[$];
  int rsp_mode;
  int rsp_percent;
  int rsp_on;
  int rsp_period;
  bit previous_rsp_valid;
  bit previous_rsp_ready;
  logic [127:0] previous_rsp_texel;
  logic [15:0] previous_rsp_tag;
  longint rsp_load_edge;
  longint last_transfer_edge;
  longint last_ready_low_edge;
  longint last_progress_edge;
  longint responses;

  // core edges and resets
  longint core_edge;
  int core_low;
  int core_high;
  int last_hold;
  bit core_reset_acted;
  int release_checks;
  int ring_low_clk;
  int ring_high_clk;
  longint ring_window_until;
  longint ring_release_edge;
  bit flush_pending;
  bit flush_exact;
  bit ring_ready_failed;
  longint flush_edge;
  int flush_checks;
  int flush_timed;
  longint last_response_edge;
  bit stale;
  bit l2_loose;

  // l2 model
  int credits;
  beat_t beats[$];
  longint credit_due[$];
  longint last_beat_ready;
  bit driving_beat;
  bit driving_credit;
  int data_latency_low;
  int data_latency_high;
  int credit_latency_low;
  int credit_latency_high;
  bit credit_hold;
  longint l2_requests;
  longint meta_requests;

  // what waiting footprints may fetch
  int tile_refs[logic [31:0]];
  int tile_loose_refs[logic [31:0]];
  int tile_limit[logic [31:0]];
  logic [34:0] tile_meta[logic [31:0]][$];
  int meta_refs[logic [34:0]];

  // fills seen on the l2 port
  bit [7:0] group_mask[logic [31:0]];
  int group_count[logic [31:0]];
  int group_in_flight[logic [31:0]];
  longint group_last_request[logic [31:0]];
  longint group_first_request[logic [31:0]];
  int group_opens[logic [31:0]];
  longint tile_last_request[logic [31:0]];
  longint l2_requests_since_reset;
  longint last_arrival[logic [31:0]];
  longint meta_last_request[logic [34:0]];
  longint meta_epoch_edge;
  longint meta_bound;
  longint invalidate_send_edge;

  // residency
  int epoch;
  bit seen_line[logic [35:0]];
  int seen_count[16];
  bit filled_line[logic [35:0]];
  logic [35:0] window_lines[$];

  // figures
  int hit_latency_max;
  int hit_latency_count;
  int decode_latency_max;
  int decode_latency_count;
  int decode_skipped;
  int r1_checks;
  longint hit_phase_first;
  longint hit_phase_last;
  longint hit_phase_responses;
  bit chain_previous_valid;
  longint chain_previous_load;
  bit chain_previous_clean;

  // check counters and test state
  longint accepted_at_release;
  int first_edge_packets;
  int must_fetch_checks;
  longint texel_checks;
  bit accepted_now;
  bit req_tag_held;
  bit test_ready = 1'b0;
  logic [15:0] probe_tags[$];
  longint probe_accepted[$];
  longint probe_loaded[$];
  bit probe_measured[$];
  logic [127:0] probe_texels[$];
  int probe_waits[$];
  bit traffic_on;
  int walk_u[16];
  int walk_v[16];
  replacement_model replacement;

  // release 1.1 invalidation by surface
  localparam int SURFACE_SHARED = 11;
  localparam int SURFACE_SHARER = 12;
  localparam int SURFACE_ZERO = 13;
  localparam int SURFACE_NARROWED = 3;
  localparam int SURFACE_READER = 4;
  localparam int SURFACE_RETIRED = 9;
  localparam int SURFACE_REBOUND = 10;
  localparam int SURFACE_PITCH_TWO = 14;
  localparam int SURFACE_PITCH_ONE = 15;
  localparam int REBIND_PERIOD = 10000;
  localparam int REBIND_WARM = 10000;
  localparam int REBIND_WINDOW = 100000;
  bit invalidate_all;
  bit skip_contract;
  bit pending_drop;
  int pending_surface;
  bit [15:0] line_owners[logic [35:0]];
  bit drop_window[logic [35:0]];

  function automatic void fail(string text);
    errors += 1;
    $display("error: %0.1f ns edge %0d: %s", $realtime, core_edge, text);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    notes += 1;
    $display("note: %0.1f ns edge %0d: %s", $realtime, core_edge, text);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    wait (test_ready);
    forever begin
      #(clock_low_ps / 1000.0);
      clk = 1'b1;
      #(clock_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (test_ready);
    #(1.37);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  // global watchdog
  initial begin
    #1;
    #(timeout_ns * 1.0);
    $display("watchdog: run still going at %0d ns", timeout_ns);
    $display("BENCH FAIL");
    $finish;
  end


  function automatic bit is_loose_tile(logic [31:0] tile_address);
    return tile_address == 32'd0 || tile_address[31:22] == 10'h004;
  endfunction

  function automatic void add_tile_ref(expectation e, logic [31:0] tile_address, int limit, bit loose,
                                       logic [34:0] meta);
    e.tiles.push_back(tile_address);
    if (!tile_refs.exists(tile_address)) begin
      tile_refs[tile_address] = 0;
      tile_loose_refs[tile_address] = 0;
      tile_limit[tile_address] = 0;
      tile_meta[tile_address].delete();
    end
    tile_refs[tile_address] += 1;
    if (loose) tile_loose_refs[tile_address] += 1;
    if (limit > tile_limit[tile_address]) tile_limit[tile_address] = limit;
    foreach (tile_meta[tile_address][i]) if (tile_meta[tile_address][i] == meta) return;
    tile_meta[tile_address].push_back(meta);
  endfunction

  // A pitch narrower than the surface puts one tile address in several sets, so it is filled once per set.
  function automatic bit aliases(descriptor_t d);
    return d.height_m1 > 7 && int'(d.pitch) < int'(d.width_m1) / 8 + 1;
  endfunction

  function automatic void add_meta_ref(expectation e, logic [34:0] address);
    e.metas.push_back(address);
    if (!meta_refs.exists(address)) meta_refs[address] = 0;
    meta_refs[address] += 1;
  endfunction

  function automatic void release_refs(expectation e);
    foreach (e.tiles[i]) begin
      logic [31:0] tile_address = e.tiles[i];
      if (tile_refs.exists(tile_address)) begin
        tile_refs[tile_address] -= 1;
        if (tile_refs[tile_address] <= 0) begin
          tile_refs.delete(tile_address);
          tile_loose_refs.delete(tile_address);
          tile_limit.delete(tile_address);
        end
      end
    end
    foreach (e.metas[i]) begin
      logic [34:0] address = e.metas[i];
      if (meta_refs.exists(address)) begin
        meta_refs[address] -= 1;
        if (meta_refs[address] <= 0) meta_refs.delete(address);
      end
    end
    e.tiles.delete();
    e.metas.delete();
  endfunction

  // expectation of one accepted request
  function automatic expectation build_expectation(request_t request, logic [15:0] tag, bit in_window);
    expectation e = new();
    descriptor_t candidate[2];
    int surface = int'(request.surface);
    e.tag = tag;
    e.surface = surface;
    e.u = int'(request.u);
    e.v = int'(request.v);
    e.accepted = core_edge;
    e.epoch = epoch;
    e.window = packet_pending ? pending_window : -1;
    e.unchecked = stale || in_window || (request.flags & FLAG_OWNER_TEXELS) != 0;
    e.hit_phase = (request.flags & FLAG_HIT_PHASE) != 0;
    e.measure_decode = (request.flags & FLAG_MEASURE_DECODE) != 0;
    e.decode_chain = (request.flags & FLAG_DECODE_CHAIN) != 0;
    e.must_fetch = (request.flags & FLAG_MUST_FETCH) != 0;
    e.probe = (request.flags & FLAG_PROBE) != 0;
    e.waited = request_waits;
    candidate[0] = applied[surface];
    candidate[1] = proposed[surface];
    e.candidates = (packet_pending && proposed[surface] != applied[surface]) ? 2 : 1;

    // A request that waited out the drain of a pending packet is accepted after it was applied.
    if ((request.flags & FLAG_NEW_STATE) != 0 && packet_pending) begin
      candidate[0] = proposed[surface];
      e.candidates = 1;
    end
    for (int c = 0; c < e.candidates; c++) begin
      footprint_t place = place_footprint(candidate[c], e.u, e.v);
      logic [31:0] seen_tiles[$];
      for (int k = 0; k < 4; k++) begin
        logic [31:0] value;
        bit cleared;
        bit specified;
        bit repeated;
        model.texel_value(candidate[c], place[k], value, cleared, specified);
        e.options[c][k] = 0;
        e.any[c][k] = !specified;
        if (specified) e.add_option(c, k, value);
        repeated = 0;
        foreach (seen_tiles[j]) if (seen_tiles[j] == place[k].tile_address) repeated = 1;
        if (!repeated) begin
          int code = model.metadata_code(candidate[c], place[k].tile_index);
          bit loose = is_loose_tile(place[k].tile_address) || l2_loose || in_window || aliases(candidate[c]) ||
                      (e.candidates > 1 && candidate[0].meta != candidate[1].meta);
          logic [34:0] meta = metadata_sector(candidate[c], place[k].tile_index);
          seen_tiles.push_back(place[k].tile_address);
          add_tile_ref(e, place[k].tile_address, loose ? 8 : sector_count(code), loose, meta);
          add_meta_ref(e, meta);
          if (l2_loose || in_window) add_meta_ref(e, {19'd0, place[k].tile_index[21:6]});
          if (c == 0) begin
            e.decode_tile = place[k].tile_address;
            e.decode_code = code;
            e.decode_meta = meta;
            e.fetch_tiles.push_back(place[k].tile_address);
            e.fetch_codes.push_back(code);
            e.fetch_metas.push_back(meta);
          end
          if (e.candidates == 1 && !is_loose_tile(place[k].tile_address))
            e.lines.push_back({place[k].set, place[k].tile_address});
        end
      end
    end
    if (in_window) begin
      // descriptors may turn to zero under it
      footprint_t place = place_footprint('0, e.u, e.v);
      add_tile_ref(e, place[0].tile_address, 8, 1, 35'd0);
      add_meta_ref(e, 35'd0);
    end

    // sure hit
    e.sure_hit = e.candidates == 1 && !stale && !l2_loose && !pending_invalidate && !in_window &&
                 e.lines.size() > 0;
    foreach (e.lines[i]) begin
      if (!filled_line.exists(e.lines[i]) || seen_count[e.lines[i][35:32]] > 2 || owner_may_drop(e.lines[i]))
        e.sure_hit = 0;
    end
    e.measure_hit = e.sure_hit && expected.size() == 0;
    foreach (e.lines[i]) note_line(e.lines[i], surface, 1);
    if (e.candidates > 1) note_candidates(e, candidate[0], candidate[1]);

    foreach (e.lines[i]) begin
      if (!seen_line.exists(e.lines[i])) begin
        seen_line[e.lines[i]] = 1;
        seen_count[e.lines[i][35:32]] += 1;
      end
      if (pending_invalidate) window_lines.push_back(e.lines[i]);
    end
    return e;
  endfunction

  // line owners
  // line_owners holds every surface that may own a line that may be present: a footprint that finds the line absent
  // sets it, and one that cannot be sure of it adds its own surface.

  function automatic bit owner_may_drop(logic [35:0] line);
    return packet_pending && pending_drop && line_owners.exists(line) && line_owners[line][pending_surface];
  endfunction

  // counted is 0 for lines that no expectation lists, which this call counts as seen
  function automatic void note_line(logic [35:0] line, int surface, bit counted);
    bit [15:0] mask = 16'(1) << surface;
    bit present = filled_line.exists(line) && seen_count[line[35:32]] <= 2 && !owner_may_drop(line);
    if (!seen_line.exists(line)) line_owners[line] = mask;
    else if (!line_owners.exists(line)) line_owners[line] = '1;
    else if (!present) line_owners[line] |= mask;
    if (packet_pending && pending_drop) drop_window[line] = 1;
    if (!counted) begin
      if (!seen_line.exists(line)) begin
        seen_line[line] = 1;
        seen_count[line[35:32]] += 1;
      end
      if (pending_invalidate) window_lines.push_back(line);
    end
  endfunction

  // A footprint with two candidate descriptors lists no line, but it allocates under one of them.
  function automatic void note_candidates(expectation e, descriptor_t first, descriptor_t second);
    descriptor_t candidate[2] = '{first, second};
    foreach (candidate[c]) begin
      footprint_t place = place_footprint(candidate[c], e.u, e.v);
      for (int k = 0; k < 4; k++)
        if (!is_loose_tile(place[k].tile_address)) note_line({place[k].set, place[k].tile_address}, e.surface, 0);
    end
  endfunction

  // The drop has been applied: lines that the surface may own are no longer known to be filled, and those that it
  // owned for sure and that no footprint touched since the send are absent. Their seen count stays, because a refill
  // can take another way.
  function automatic void drop_commits();
    bit [15:0] mask = 16'(1) << pending_surface;
    logic [35:0] owned[$];
    foreach (line_owners[line]) if ((line_owners[line] & mask) != 0) owned.push_back(line);
    foreach (owned[i]) begin
      filled_line.delete(owned[i]);
      if (!drop_window.exists(owned[i])) begin
        line_owners[owned[i]] &= ~mask;
        if (line_owners[owned[i]] == 0) begin
          line_owners.delete(owned[i]);
          seen_line.delete(owned[i]);
        end
      end
    end
    drop_window.delete();
    if (invalidate_send_edge > meta_bound) meta_bound = invalidate_send_edge;
  endfunction

  // configuration events

  function automatic void begin_packet(packet_t packet);
    int operation = int'(packet.word0[15:12]);
    int surface = int'(packet.word0[11:8]);
    int number = int'(packet.word0[2:0]);
    invalidation_t effect = packet_invalidation(operation, number, invalidate_all);
    window_counter += 1;
    pending_window = window_counter;
    if (trace) $display("trace %0d: packet %04h %04h %04h sent", core_edge, packet.word0, packet.word1, packet.word2);
    proposed = applied;
    if (operation == OP_WRITE) proposed[surface] = write_register(applied[surface], number, {packet.word2, packet.word1});

    // an invalidate, and under release 1.0's rule every write, drops every line
    if (effect.every_line) begin
      packet_pending = 1;
      pending_invalidate = 1;
      invalidate_send_edge = core_edge;
      epoch += 1;
      filled_line.delete();
      window_lines.delete();
    end
    if (operation == OP_WRITE && !effect.every_line) packet_pending = 1;
    pending_drop = effect.owned_lines;
    pending_surface = surface;
    if (effect.owned_lines) begin
      invalidate_send_edge = core_edge;
      drop_window.delete();
    end
  endfunction

  function automatic void commit_packet();
    if (trace) $display("trace %0d: packet back", core_edge);
    if (!packet_pending) return;
    applied = proposed;
    if (pending_invalidate) begin
      // only tiles fetched since the send can be resident
      epoch += 1;
      filled_line.delete();
      seen_line.delete();
      for (int s = 0; s < 16; s++) seen_count[s] = 0;
      foreach (window_lines[i]) begin
        if (!seen_line.exists(window_lines[i])) begin
          seen_line[window_lines[i]] = 1;
          seen_count[window_lines[i][35:32]] += 1;
        end
      end
      window_lines.delete();
      if (invalidate_send_edge > meta_bound) meta_bound = invalidate_send_edge;
      if (ring_low_clk == 0 && ring_rst_n === 1'b1) stale = 0;
    end
    if (pending_drop) drop_commits();
    packet_pending = 0;
    pending_invalidate = 0;
    pending_drop = 0;
  endfunction

  function automatic void ring_reset_begins();
    bit disturbed = expected.size() > 0;
    flush_pending = 1;
    flush_exact = 1;
    ring_ready_failed = 0;
    foreach (expected[i]) begin
      expectation e = expected[i];
      int tiles = e.tiles.size();
      e.unchecked = 1;
      for (int j = 0; j < tiles; j++) begin
        logic [31:0] tile_address = e.tiles[j];
        if (tile_loose_refs.exists(tile_address)) tile_loose_refs[tile_address] += 1;
        if (tile_limit.exists(tile_address)) tile_limit[tile_address] = 8;
      end

      // A footprint still in the request register reads its descriptor after they are zeroed.
      add_tile_ref(e, 32'd0, 8, 1, 35'd0);
      add_meta_ref(e, 35'd0);
    end
    if (disturbed) begin
      stale = 1;
      l2_loose = 1;
      // waiting tiles may look up metadata at base zero
      foreach (expected[i]) begin
        expectation e = expected[i];
        for (int j = 0; j < e.tiles.size(); j++) begin
          logic [31:0] tile_address = e.tiles[j];
          for (int m = 0; m < 16; m++) begin
            descriptor_t d = applied[m];
            logic [31:0] index = tile_address - d.base;
            if (d.pitch != 0 && index < 32'h0040_0000) add_meta_ref(e, {19'd0, index[21:6]});
          end
        end
      end
    end
    filled_line.delete();
    epoch += 1;
  endfunction

  function automatic void ring_reset_zeroes();
    for (int s = 0; s < 16; s++) begin
      applied[s] = '0;
      proposed[s] = '0;
    end
    packet_pending = 0;
    pending_invalidate = 0;
  endfunction

  // req_ready rises after a ring reset only once the tags are flushed
  function automatic void ring_flush_done();
    flush_pending = 0;
    flush_edge = core_edge;
    flush_checks += 1;
    if (flush_exact) flush_timed += 1;
    if (trace) $display("trace %0d: flush after the ring reset", core_edge);
    stale = 0;
    epoch += 1;
    filled_line.delete();
    seen_line.delete();
    line_owners.delete();
    for (int s = 0; s < 16; s++) seen_count[s] = 0;
    window_lines.delete();
    if (core_edge > meta_bound) meta_bound = core_edge;
  endfunction

  function automatic void core_reset_flush();
    foreach (expected[i]) release_refs(expected[i]);
    expected.delete();
    tile_refs.delete();
    tile_loose_refs.delete();
    tile_limit.delete();
    tile_meta.delete();
    meta_refs.delete();
    group_mask.delete();
    group_count.delete();
    group_in_flight.delete();
    group_last_request.delete();
    group_first_request.delete();
    tile_last_request.delete();
    last_arrival.delete();
    meta_last_request.delete();
    l2_requests_since_reset = 0;
    meta_epoch_edge = core_edge;
    credits = L2_CREDITS;
    beats.delete();
    credit_due.delete();
    epoch += 1;
    filled_line.delete();
    seen_line.delete();
    line_owners.delete();
    for (int s = 0; s < 16; s++) seen_count[s] = 0;
    window_lines.delete();
    if (ring_low_clk == 0 && ring_rst_n === 1'b1 && !pending_invalidate) begin
      stale = 0;
      l2_loose = 0;
    end
    chain_previous_valid = 0;
    previous_rsp_valid = 0;
  endfunction

  // l2 requests

  function automatic void l2_request(logic [34:0] address);
    logic [31:0] tile_address = address[34:3];
    int sector = int'(address[2:0]);
    bit as_meta = meta_refs.exists(address);
    bit as_data = tile_refs.exists(tile_address) && sector < tile_limit[tile_address];
    beat_t beat;
    longint ready;
    l2_requests += 1;
    if (trace) $display("trace %0d: l2 request %09h meta %0d data %0d credits %0d%s", core_edge, address, as_meta, as_data, credits,
                        as_meta ? $sformatf(" codes %064h", memory.read(address)) : "");

    if (credits <= 0) fail($sformatf("l2 request %09h issued with no credit left", address));
    else credits -= 1;

    if (!as_meta && !as_data)
      fail($sformatf("l2 request %09h is neither the metadata nor a sector of a waiting tile", address));
    if (as_meta) begin
      meta_last_request[address] = core_edge;
      meta_requests += 1;
    end
    if (as_data) tile_last_request[tile_address] = core_edge;
    l2_requests_since_reset += 1;

    beat = '0;
    beat.address = address;
    beat.tile = tile_address;

    // A fill that turns loose halfway, because footprints that may read the tile elsewhere arrived, is no longer
    // followed.
    if (as_data && group_mask.exists(tile_address) && (l2_loose || tile_loose_refs[tile_address] > 0)) begin
      group_mask.delete(tile_address);
      group_count.delete(tile_address);
    end
    if (as_data && !as_meta && !l2_loose && tile_loose_refs[tile_address] == 0) begin
      if (!group_mask.exists(tile_address)) begin
        longint bound = meta_epoch_edge > meta_bound ? meta_epoch_edge : meta_bound;
        bit meta_seen = 0;
        foreach (tile_meta[tile_address][i]) begin
          logic [34:0] meta = tile_meta[tile_address][i];
          if (meta_last_request.exists(meta) && meta_last_request[meta] >= bound) meta_seen = 1;
        end
        if (group_in_flight.exists(tile_address) && group_in_flight[tile_address] > 0)
          fail($sformatf("tile %08h fetched again while its previous fill is still arriving (one tile in two ways)",
                         tile_address));
        if (!meta_seen)
          fail($sformatf("sector %0d of tile %08h requested before its metadata sector %09h", sector,
                         tile_address, tile_meta[tile_address][0]));
        group_mask[tile_address] = '0;
        group_count[tile_address] = 0;
        group_first_request[tile_address] = core_edge;
        if (!group_opens.exists(tile_address)) group_opens[tile_address] = 0;
        group_opens[tile_address] += 1;
      end
      if (group_mask[tile_address][sector])
        fail($sformatf("sector %0d of tile %08h requested twice in one fill", sector, tile_address));
      group_mask[tile_address][sector] = 1'b1;
      group_count[tile_address] += 1;
      if (!group_in_flight.exists(tile_address)) group_in_flight[tile_address] = 0;
      group_in_flight[tile_address] += 1;
      beat.grouped = 1;
      if (group_count[tile_address] >= tile_limit[tile_address]) begin
        beat.last_of_group = 1;
        group_last_request[tile_address] = core_edge;
        group_mask.delete(tile_address);
        group_count.delete(tile_address);
      end
    end

    ready = core_edge + stimulus.between(data_latency_low, data_latency_high);
    if (ready <= last_beat_ready) ready = last_beat_ready + 1;
    last_beat_ready = ready;
    beat.ready = ready;
    beats.push_back(beat);
    credit_due.push_back(core_edge + stimulus.between(credit_latency_low, credit_latency_high));
  endfunction

  function automatic void l2_beat_taken();
    beat_t beat = beats.pop_front();
    if (beat.grouped && group_in_flight.exists(beat.tile)) begin
      group_in_flight[beat.tile] -= 1;
      if (beat.last_of_group) last_arrival[beat.tile] = core_edge;
    end
  endfunction

  // responses

  function automatic void response_taken();
    expectation e;
    longint load = rsp_load_edge;
    responses += 1;
    last_progress_edge = core_edge;
    last_response_edge = core_edge;
    if (expected.size() == 0) begin
      fail($sformatf("response tag %04h with no request outstanding", rsp_tag));
      return;
    end
    e = expected.pop_front();
    if (trace) $display("trace %0d: response tag %04h (surface %0d u %0d v %0d) loaded %0d", core_edge, rsp_tag, e.surface, e.u, e.v, load);
    if (rsp_tag !== e.tag)
      fail($sformatf("response tag %04h, expected %04h (surface %0d u %0d v %0d)", rsp_tag, e.tag, e.surface,
                     e.u, e.v));
    if (!e.unchecked) begin
      bit old_match = e.fits(0, rsp_texel);
      bit new_match = e.candidates > 1 && e.fits(1, rsp_texel);
      texel_checks += 1;
      if (!old_match && !new_match) begin
        fail($sformatf("tag %04h surface %0d u %0d v %0d: texels %08h %08h %08h %08h, expected%s%s", e.tag,
                       e.surface, e.u, e.v, rsp_texel[31:0], rsp_texel[63:32], rsp_texel[95:64],
                       rsp_texel[127:96], e.describe(0),
                       e.candidates > 1 ? {" or", e.describe(1)} : ""));
      end else if (e.candidates > 1) begin
        if (new_match && !old_match) window_switched[e.window] = 1;
        if (old_match && !new_match && window_switched.exists(e.window))
          fail($sformatf("tag %04h saw the old configuration after an earlier request saw the new one", e.tag));
      end
    end

    // refetch after a write, an invalidate or a reset, of every tile of the footprint
    if (e.must_fetch) begin
      must_fetch_checks += 1;
      foreach (e.fetch_tiles[i]) begin
        logic [31:0] tile_address = e.fetch_tiles[i];
        logic [34:0] meta = e.fetch_metas[i];
        if (!meta_last_request.exists(meta) || meta_last_request[meta] < e.accepted)
          fail($sformatf("metadata sector %09h of tile %08h not fetched again", meta, tile_address));
        if (e.fetch_codes[i] != CODE_CLEARED &&
            (!tile_last_request.exists(tile_address) || tile_last_request[tile_address] < e.accepted))
          fail($sformatf("tile %08h not fetched again", tile_address));
      end
    end

    if (e.probe) begin
      probe_tags.push_back(e.tag);
      probe_accepted.push_back(e.accepted);
      probe_loaded.push_back(load);
      probe_measured.push_back(e.measure_hit && last_ready_low_edge < e.accepted);
      probe_texels.push_back(rsp_texel);
      probe_waits.push_back(e.waited);
    end

    if (e.epoch == epoch) foreach (e.lines[i]) filled_line[e.lines[i]] = 1;
    release_refs(e);

    // hit latency
    if (e.measure_hit && last_ready_low_edge < e.accepted) begin
      int latency = int'(load - e.accepted);
      hit_latency_count += 1;
      if (latency > hit_latency_max) hit_latency_max = latency;
      if (latency != hit_edges)
        fail($sformatf("hit accepted at edge %0d with nothing older outstanding loaded its response %0d edges later, not %0d",
                       e.accepted, latency, hit_edges));
    end

    // all-hit phase
    if (e.hit_phase) begin
      if (!e.sure_hit) fail("a footprint of the all-hit phase was not a sure hit");
      if (hit_phase_responses == 0) hit_phase_first = core_edge;
      hit_phase_last = core_edge;
      hit_phase_responses += 1;
    end

    // decode latency and the R1 order
    if (e.decode_chain) begin
      bit clean = last_ready_low_edge < e.accepted && last_transfer_edge <= load - 2;
      bit compressed_fill = e.decode_code >= 1 && e.decode_code <= 7 && group_last_request.exists(e.decode_tile) &&
                            group_last_request[e.decode_tile] > e.accepted;
      if (compressed_fill && chain_previous_valid && chain_previous_clean) begin
        longint issued = group_last_request[e.decode_tile];
        r1_checks += 1;
        if (issued < chain_previous_load - 3)
          fail($sformatf("last sector of tile %08h requested at edge %0d, before the earlier fill wrote its last beat (response loaded at %0d)",
                         e.decode_tile, issued, chain_previous_load));
      end
      if (e.measure_decode) begin
        if (compressed_fill && last_arrival.exists(e.decode_tile) && last_arrival[e.decode_tile] > e.accepted &&
            clean && last_ready_low_edge < last_arrival[e.decode_tile]) begin
          int latency = int'(load - 3 - last_arrival[e.decode_tile]);
          decode_latency_count += 1;
          if (latency > decode_latency_max) decode_latency_max = latency;
          if (latency > DECODE_LIMIT)
            fail($sformatf("tile %08h: %0d edges from its last sector to its last bank write, limit %0d", e.decode_tile,
                           latency, DECODE_LIMIT));
        end else begin
          decode_skipped += 1;
          note($sformatf("decode latency of tile %08h not measured (fill seen %0d, clean %0d)", e.decode_tile,
                         compressed_fill, clean));
        end
      end
      chain_previous_valid = 1;
      chain_previous_load = load;
      chain_previous_clean = clean;
    end else begin
      chain_previous_valid = 0;
    end
    last_transfer_edge = core_edge;
  endfunction

  // core clock edge

  function automatic void sample_core();
    bit reset_sampled = rst_n === 1'b1;
    bit in_reset;
    bit releasing;
    bit accept;
    bit in_window;
    core_edge += 1;

    if (!reset_sampled) begin
      core_low += 1;
      core_high = 0;
    end else begin
      if (core_low > 0) last_hold = core_low;
      core_low = 0;
      core_high += 1;
    end
    if (core_low == 4) core_reset_acted = 1;
    in_reset = core_low >= 4;
    releasing = last_hold >= 4 && core_high >= 1 && core_high <= 3;

    if (core_reset_acted && core_low != 1 && core_low != 2) begin
      if ($isunknown(req_ready)) fail("req_ready unknown");
      if ($isunknown(rsp_valid)) fail("rsp_valid unknown");
      if ($isunknown(l2_req_valid)) fail("l2_req_valid unknown");
    end
    // the core's registers load their reset values at the third edge that samples rst_n low, so no request is
    // taken there
    if (core_reset_acted && core_low == 3 && req_ready !== 1'b0) fail("req_ready high at the third edge that samples rst_n low");
    if (in_reset || releasing) begin
      if (req_ready !== 1'b0) fail("req_ready high while the core is in reset");
      if (rsp_valid !== 1'b0) fail("rsp_valid high while the core is in reset");
      if (l2_req_valid !== 1'b0) fail("l2_req_valid high while the core is in reset");
    end
    if (last_hold >= 4 && core_high == 4) begin
      if (!ring_busy && ring_queue.size() == 0 && !packet_pending && !(flush_pending && ring_high_clk < 5)) begin
        release_checks += 1;
        if (req_ready !== 1'b1) fail("req_ready not high at the fourth edge after the core reset ends");
      end
    end

    // A packet can come back and the next one leave between two clk edges, so the return is
    // taken first.
    if (ring_back != seen_back) begin
      seen_back = ring_back;
      commit_packet();
    end
    if (ring_dropped != seen_dropped) begin
      seen_dropped = ring_dropped;
      packet_pending = 0;
      pending_invalidate = 0;
    end
    if (ring_sent != seen_sent) begin
      seen_sent = ring_sent;
      begin_packet(ring_current);
    end
    if (ring_rst_n === 1'b0) begin
      ring_low_clk += 1;
      ring_high_clk = 0;
    end else begin
      ring_low_clk = 0;
      ring_high_clk += 1;
    end
    if (ring_high_clk == 1) ring_release_edge = core_edge;
    if (ring_low_clk == 1) ring_reset_begins();
    if (ring_low_clk == 3) begin
      ring_reset_zeroes();
      ring_window_until = core_edge + 3;
    end
    in_window = (ring_low_clk >= 1 && ring_low_clk < 3) || core_edge <= ring_window_until;

    // response port
    if (core_reset_acted && !in_reset && core_low == 0 && core_high > 3) begin
      if (previous_rsp_valid && !previous_rsp_ready) begin
        if (rsp_valid !== 1'b1 || rsp_texel !== previous_rsp_texel || rsp_tag !== previous_rsp_tag)
          fail("response changed while rsp_ready was low");
      end
    end
    // nothing is judged before the first reset has acted
    if (rsp_valid === 1'b1 && !in_reset && core_reset_acted) begin
      if (!(previous_rsp_valid && !previous_rsp_ready)) rsp_load_edge = core_edge - 1;
      if (rsp_ready === 1'b1) response_taken();
    end
    if (rsp_ready !== 1'b1) last_ready_low_edge = core_edge;
    previous_rsp_valid = rsp_valid === 1'b1;
    previous_rsp_ready = rsp_ready === 1'b1;
    previous_rsp_texel = rsp_texel;
    previous_rsp_tag = rsp_tag;

    // req_ready after a ring reset
    // Low from the fourth edge that samples ring_rst_n low. After the release it rises one edge after the first
    // edge at which the synchronized reset is over and the cache is idle, which is four edges after the
    // release or four after the last response, whichever is later.
    if (core_reset_acted && ring_low_clk >= 5 && req_ready !== 1'b0 && !ring_ready_failed) begin
      fail($sformatf("req_ready not low at the %0dth edge that samples ring_rst_n low", ring_low_clk));
      ring_ready_failed = 1;
    end
    if (flush_pending && ring_low_clk == 0 && core_reset_acted) begin
      longint earliest = ring_release_edge + 4;
      if (last_response_edge + 4 > earliest) earliest = last_response_edge + 4;
      if (core_low > 0 || core_high <= 4 || packet_pending || ring_busy || ring_queue.size() > 0) flush_exact = 0;
      if (req_ready === 1'b1) begin
        if (expected.size() > 0 || core_edge < earliest)
          fail($sformatf("req_ready high after the ring reset with %0d requests outstanding, %0d edges after the release and %0d after the last response",
                         expected.size(), core_edge - ring_release_edge, core_edge - last_response_edge));
        ring_flush_done();
      end else if (flush_exact && expected.size() == 0 && core_edge >= earliest) begin
        fail($sformatf("req_ready still low %0d edges after the ring reset ended and %0d after the last response",
                       core_edge - ring_release_edge, core_edge - last_response_edge));
        flush_exact = 0;
      end
    end

    // request port
    if (req_valid === 1'b1 && req_ready !== 1'b1 && presenting) request_waits += 1;
    accept = req_valid === 1'b1 && req_ready === 1'b1 && core_reset_acted;
    if (accept && !in_reset) begin
      expectation e = build_expectation(current_request, req_tag, in_window);
      if (in_window || stale) begin
        stale = 1;
        l2_loose = 1;
      end
      expected.push_back(e);
      if (trace) begin
        string tiles = "";
        foreach (e.tiles[i]) tiles = {tiles, $sformatf(" %08h(%0d)", e.tiles[i], tile_limit[e.tiles[i]])};
        $display("trace %0d: accept tag %04h surface %0d u %0d v %0d tiles%s", core_edge, req_tag, e.surface, e.u, e.v, tiles);
      end
      accepted_count += 1;
      last_progress_edge = core_edge;
      if (last_hold >= 4 && core_high == 4) accepted_at_release += 1;
    end
    if (req_valid === 1'b1 && req_ready !== 1'b1 && last_hold >= 4 && core_high == 4 && !ring_busy &&
        ring_queue.size() == 0 && !packet_pending && !(flush_pending && ring_high_clk < 5))
      fail("request offered at the first accepting edge after reset was not taken");
    accepted_now = accept && !in_reset;

    // l2 port
    if (driving_beat && l2_rsp_valid === 1'b1 && beats.size() > 0) l2_beat_taken();
    if (driving_credit && l2_req_credit === 1'b1 && core_low == 0) begin
      credits += 1;
      if (credits > L2_CREDITS) fail("more credits returned than requests issued");
    end
    if (l2_req_valid === 1'b1 && core_low == 0 && core_high > 3) l2_request(l2_req_addr);
    if (core_low >= 1) begin
      beats.delete();
      credit_due.delete();
    end
    if (core_low == 3) core_reset_flush();

    // strict checks again after a ring reset
    if (l2_loose && !stale && expected.size() == 0 && beats.size() == 0) begin
      l2_loose = 0;
      group_mask.delete();
      group_count.delete();
      group_in_flight.delete();
    end

    if (expected.size() == 0) last_progress_edge = core_edge;
    if (core_edge - last_progress_edge > 20000) begin
      fail($sformatf("no response for 20000 edges with %0d requests outstanding", expected.size()));
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void drive_core();
    // requests
    if (accepted_now) presenting = 0;
    if (!presenting && send_queue.size() > 0 && !hold_requests) begin
      current_request = send_queue.pop_front();
      idle_left = int'(current_request.gap);
      presenting = 1;
      request_waits = 0;
    end
    if (presenting && idle_left > 0) idle_left -= 1;
    req_valid = presenting && idle_left == 0;
    if (req_valid) begin
      req_surface = current_request.surface;
      req_u = current_request.u;
      req_v = current_request.v;
      if (!(accepted_now == 0 && req_valid && req_tag_held)) req_tag = stimulus.next32();
    end else begin
      req_surface = stimulus.next32();
      req_u = stimulus.next32();
      req_v = stimulus.next32();
      req_tag = stimulus.next32();
    end
    req_tag_held = req_valid;

    // response consumer
    case (rsp_mode)
      READY_HIGH: rsp_ready = 1'b1;
      READY_LOW: rsp_ready = 1'b0;
      READY_RANDOM: rsp_ready = stimulus.chance(rsp_percent);
      default: rsp_ready = (core_edge % rsp_period) < rsp_on;
    endcase

    // l2 far end
    driving_beat = 0;
    driving_credit = 0;
    if (rst_n === 1'b1) begin
      driving_beat = beats.size() > 0 && beats[0].ready <= core_edge + 1;
      if (!credit_hold) begin
        foreach (credit_due[i]) begin
          if (!driving_credit && credit_due[i] <= core_edge + 1) begin
            driving_credit = 1;
            credit_due.delete(i);
            break;
          end
        end
      end
    end
    l2_rsp_valid = driving_beat;
    l2_rsp_data = driving_beat ? memory.read(beats[0].address) : {stimulus.sector()};
    l2_req_credit = driving_credit;
  endfunction

  initial begin
    wait (test_ready);
    forever begin
      @(posedge clk);
      sample_core();
      #(core_skew_ns);
      drive_core();
    end
  end

  // ring clock edge

  function automatic void controller_reset();
    if (ring_busy) ring_dropped += 1;
    ring_busy = 0;
    ring_words_driven = 0;
    ring_returned_count = 0;
    ring_queue.delete();
  endfunction

  function automatic void sample_ring();
    ring_edge += 1;
    if (ring_rst_n !== 1'b1) begin
      ring_low += 1;
      ring_high = 0;
    end else begin
      ring_low = 0;
      ring_high += 1;
    end
    if (ring_low == 3) ring_reset_acted = 1;
    if (ring_low >= 1) controller_reset();
    if (ring_low >= 4 && ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring node is in reset");
    if (ring_low == 0 && ring_reset_acted) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        if (!ring_busy || ring_words_driven < 3 || ring_edge <= ring_last_word_edge) begin
          fail($sformatf("ring word %04h forwarded with no packet of the controller to return", ring_out_data));
        end else begin
          ring_returned[ring_returned_count] = ring_out_data;
          ring_returned_count += 1;
          if (ring_returned_count == 3) begin
            if (ring_returned[0] !== ring_current.word0 || ring_returned[1] !== ring_current.word1 ||
                ring_returned[2] !== ring_current.word2)
              fail($sformatf("ring packet %04h %04h %04h came back as %04h %04h %04h", ring_current.word0,
                             ring_current.word1, ring_current.word2, ring_returned[0], ring_returned[1],
                             ring_returned[2]));
            ring_packets_checked += 1;
            ring_busy = 0;
            ring_returned_count = 0;
            ring_back += 1;
          end
        end
      end else if (ring_returned_count > 0) begin
        fail("ring packet forwarded on edges that are not consecutive");
        ring_returned_count = 0;
      end
      if (ring_busy && ring_edge - ring_start_edge > 1000) begin
        fail($sformatf("ring packet %04h %04h %04h did not come back", ring_current.word0, ring_current.word1,
                       ring_current.word2));
        ring_busy = 0;
        ring_back += 1;
      end
    end
  endfunction

  function automatic void drive_ring();
    ring_in_valid = 1'b0;
    ring_in_data = stimulus.next32();
    if (ring_rst_n !== 1'b1) return;
    if (ring_garbage_armed) begin
      if (ring_high < 2) begin
        // words the node must ignore
        ring_in_valid = 1'b1;
        ring_in_data = {4'(OP_WRITE), 4'(SURFACE_MAIN), 5'd0, 3'(REGISTER_BASE)} ^ 16'(ring_high);
        return;
      end
      ring_garbage_armed = 0;
    end
    if (ring_busy && ring_words_driven < 3) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_words_driven == 1 ? ring_current.word1 : ring_current.word2;
      ring_words_driven += 1;
      ring_last_word_edge = ring_edge + 1;
    end else if (ring_busy && ring_stray_left > 0) begin
      // words that arrive while the packet is held
      ring_in_valid = 1'b1;
      ring_in_data = ring_stray_left == 3 ? ring_stray.word0 : ring_stray_left == 2 ? ring_stray.word1 : ring_stray.word2;
      ring_stray_left -= 1;
    end else if (!ring_busy && ring_queue.size() > 0 && ring_high >= 3) begin
      ring_current = ring_queue.pop_front();
      if (ring_high == 3) first_edge_packets += 1;
      ring_busy = 1;
      ring_words_driven = 1;
      ring_returned_count = 0;
      ring_start_edge = ring_edge;
      ring_sent += 1;
      ring_in_valid = 1'b1;
      ring_in_data = ring_current.word0;
    end
  endfunction

  initial begin
    wait (test_ready);
    forever begin
      @(posedge ring_clk);
      sample_ring();
      #(ring_skew_ns);
      drive_ring();
    end
  end

  // test procedures

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(core_skew_ns / 2.0);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #(ring_skew_ns / 2.0);
  endtask

  function automatic request_t make_request(int surface, int u, int v, int gap, logic [7:0] flags);
    request_t request;
    request.surface = surface[3:0];
    request.u = u[13:0];
    request.v = v[13:0];
    request.gap = gap[7:0];
    request.flags = flags;
    return request;
  endfunction

  function automatic void send(int surface, int u, int v, int gap = 0, logic [7:0] flags = 8'h00);
    send_queue.push_back(make_request(surface, u, v, gap, flags));
  endfunction

  task automatic wait_sent(int limit = 100000);
    int waited = 0;
    while ((send_queue.size() > 0 || presenting) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (waited >= limit) fail("requests not taken in time");
  endtask

  // until the given number of requests has been accepted since the mark
  task automatic wait_accepted(longint mark, int count, int limit = 2000);
    int waited = 0;
    while (accepted_count - mark < count && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (waited >= limit) fail($sformatf("only %0d of %0d requests accepted", accepted_count - mark, count));
  endtask

  task automatic drain(int limit = 40000);
    int waited = 0;
    while ((send_queue.size() > 0 || presenting || expected.size() > 0 || beats.size() > 0 || ring_busy ||
            ring_queue.size() > 0) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (waited >= limit) begin
      fail($sformatf("did not drain: %0d to send, %0d outstanding, %0d beats, ring busy %0d", send_queue.size(),
                     expected.size(), beats.size(), ring_busy));
      $display("BENCH FAIL");
      $finish;
    end
    cycles(2);
  endtask

  task automatic set_l2(int data_low, int data_high, int credit_low, int credit_high);
    data_latency_low = data_low;
    data_latency_high = data_high;
    credit_latency_low = credit_low;
    credit_latency_high = credit_high;
  endtask

  task automatic set_ready(int mode, int percent = 100, int on = 1, int period = 2);
    rsp_mode = mode;
    rsp_percent = percent;
    rsp_on = on;
    rsp_period = period;
  endtask

  function automatic packet_t write_packet(int surface, int number, logic [31:0] data, int operation = OP_WRITE);
    packet_t packet;
    packet.word0 = {4'(operation), 4'(surface), 5'd0, 3'(number)};
    packet.word1 = data[15:0];
    packet.word2 = data[31:16];
    return packet;
  endfunction

  task automatic ring_wait(int limit = 200000);
    int waited = 0;
    while ((ring_queue.size() > 0 || ring_busy) && waited < limit) begin
      cycles(1);
      waited += 1;
    end
    if (waited >= limit) fail("ring packets did not come back");
  endtask

  task automatic ring_write(int surface, int number, logic [31:0] data, bit wait_back = 1);
    ring_queue.push_back(write_packet(surface, number, data));
    if (wait_back) ring_wait();
  endtask

  task automatic ring_invalidate(bit wait_back = 1);
    ring_queue.push_back(write_packet(0, 0, 32'd0, OP_INVALIDATE));
    if (wait_back) ring_wait();
  endtask

  function automatic logic [31:0] size_word(descriptor_t d);
    return {2'b00, d.height_m1, 2'b00, d.width_m1};
  endfunction

  // nonzero registers of one surface
  task automatic program_surface(int surface, descriptor_t d, bit wait_back = 0);
    if (d.base != 0) ring_write(surface, REGISTER_BASE, d.base, 0);
    if (d.width_m1 != 0 || d.height_m1 != 0) ring_write(surface, REGISTER_SIZE, size_word(d), 0);
    if (d.pitch != 0) ring_write(surface, REGISTER_PITCH, {20'd0, d.pitch}, 0);
    if (d.meta != 0) ring_write(surface, REGISTER_META, d.meta, 0);
    if (d.clear != 0) ring_write(surface, REGISTER_CLEAR, d.clear, 0);
    if (wait_back) ring_wait();
  endtask

  task automatic configure(int surfaces[$]);
    foreach (surfaces[i]) program_surface(surfaces[i], target[surfaces[i]]);
    ring_wait();
  endtask

  // core reset between edges
  task automatic core_reset(int hold);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    while (core_low < hold) begin
      @(posedge clk);
      #(core_skew_ns / 2.0);
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // ring reset, released just after a ring edge
  task automatic ring_reset(int hold, bit garbage);
    @(posedge ring_clk);
    #(ring_period_ns * 0.45);
    ring_rst_n = 1'b0;
    while (ring_low < hold) begin
      @(posedge ring_clk);
      #(ring_skew_ns / 4.0);
    end
    ring_garbage_armed = garbage;
    ring_rst_n = 1'b1;
  endtask

  // memory image

  function automatic void build_region(int surface, int layout_count, int first, int count, int malformed_percent);
    for (int i = first; i < first + count; i++) begin
      int code = builder.random_code();
      bit malformed = code >= 1 && code <= 7 && random.chance(malformed_percent);
      builder.set_code(target[surface].meta, i[21:0], code);
      for (int l = 0; l < layout_count; l++) begin
        descriptor_t d = l == 0 ? target[surface] : alternate[surface];
        logic [31:0] tile_address = d.base + i;
        if (code >= 1 && code <= 7) begin
          channel_t channel[4];
          builder.pick_channels(code, malformed, channel);
          builder.compressed(tile_address, channel, code);
        end else if (code != CODE_CLEARED) begin
          builder.raw(tile_address);
        end
      end
    end
  endfunction

  function automatic channel_t channel_of(int width, bit plane);
    channel_t channel;
    channel.a = random.next32();
    channel.b = random.next32();
    channel.c = random.next32();
    channel.spare = random.next32();
    channel.width = width[2:0];
    channel.plane = plane;
    return channel;
  endfunction

  function automatic void fills_tile(int index, int sectors, int w0, int w1, int w2, int w3, int modes);
    channel_t channel[4];
    channel[0] = channel_of(w0, modes[0]);
    channel[1] = channel_of(w1, modes[1]);
    channel[2] = channel_of(w2, modes[2]);
    channel[3] = channel_of(w3, modes[3]);
    builder.set_code(target[SURFACE_FILLS].meta, index[21:0], sectors);
    builder.compressed(target[SURFACE_FILLS].base + index, channel, sectors);
  endfunction

  function automatic void fills_code(int index, int code, bit malformed = 0);
    builder.tile(target[SURFACE_FILLS].meta, index[21:0], target[SURFACE_FILLS].base + index, code, malformed);
  endfunction

  function automatic void build_memory();
    descriptor_t d;
    logic [255:0] line;

    for (int s = 0; s < 16; s++) begin
      target[s] = '0;
      alternate[s] = '0;
    end
    d = '0;
    d.base = 32'h0001_0000;
    d.width_m1 = 127;
    d.height_m1 = 127;
    d.pitch = 16;
    d.meta = 32'h0004_0000;
    d.clear = random.next32();
    target[SURFACE_MAIN] = d;
    d.base = 32'h0003_0000;
    alternate[SURFACE_MAIN] = d;

    d = '0;
    d.base = 32'h0005_0000;
    d.width_m1 = 60;
    d.height_m1 = 36;
    d.pitch = 9;
    d.meta = 32'h0006_0000;
    d.clear = random.next32();
    target[SURFACE_ODD] = d;

    d = '0;
    d.base = 32'h0100_0000;
    d.width_m1 = 14'h3FFF;
    d.height_m1 = 14'h3FFF;
    d.pitch = 12'hFFF;
    d.meta = 32'h4000_0000;
    d.clear = random.next32();
    target[SURFACE_HUGE] = d;

    d = '0;
    d.base = 32'hFFFF_FF00;
    d.width_m1 = 63;
    d.height_m1 = 63;
    d.pitch = 8;
    d.meta = 32'hFFFF_FFF0;
    d.clear = random.next32();
    target[SURFACE_HIGH] = d;

    d = '0;
    d.base = 32'hFFFF_FFFE;
    d.width_m1 = 31;
    d.height_m1 = 7;
    d.pitch = 4;
    d.meta = 32'h0000_0000;
    d.clear = random.next32();
    target[SURFACE_WRAP] = d;

    d = '0;
    d.base = 32'h0007_0000;
    d.width_m1 = 127;
    d.height_m1 = 127;
    d.pitch = 16;
    d.meta = 32'h0008_0000;
    d.clear = 32'h5AA5_0000 | (random.next32() & 32'hFFFF);
    target[SURFACE_SETS] = d;

    d = '0;
    d.base = 32'h0009_0000;
    d.width_m1 = 127;
    d.height_m1 = 31;
    d.pitch = 16;
    d.meta = 32'h000A_0000;
    d.clear = random.next32();
    target[SURFACE_FILLS] = d;

    // spread: one metadata sector per row, six rows in each metadata set
    d = '0;
    d.base = 32'h000C_0000;
    d.width_m1 = 15;
    d.height_m1 = 767;
    d.pitch = 64;
    d.meta = 32'h000E_0000;
    d.clear = random.next32();
    target[SURFACE_SPREAD] = d;
    for (int ty = 0; ty < 96; ty++)
      for (int tx = 0; tx < 2; tx++) begin
        int index = 64 * ty + tx;
        builder.tile(d.meta, index[21:0], d.base + index, builder.random_code(), 0);
      end

    // main surface, two layouts over one metadata table
    build_region(SURFACE_MAIN, 2, 0, 384, 0);
    build_region(SURFACE_ODD, 1, 0, 64, 10);
    builder.set_code(target[SURFACE_ODD].meta, 22'd22, CODE_CLEARED);
    builder.set_code(target[SURFACE_ODD].meta, 22'd23, CODE_CLEARED);
    build_region(SURFACE_HIGH, 1, 0, 64, 0);

    // The wrap surface reaches tiles FFFFFFFE, FFFFFFFF, 0 and 1 through metadata sector 0,
    // which is also sector 0 of tile 0. Nibbles 0 and 2 are both raw, so tile 0 has one code
    // through this surface and through the zero descriptor.
    line = random.sector();
    line[3:0] = 4'd8;
    line[7:4] = 4'd3;
    line[11:8] = 4'd8;
    line[15:12] = 4'd0;
    memory.write(35'd0, line);
    for (int s = 1; s < 8; s++) memory.write(tile_sector(32'd0, s), random.sector());
    builder.raw(32'hFFFF_FFFE);
    begin
      channel_t channel[4];
      builder.pick_channels(3, 0, channel);
      builder.compressed(32'hFFFF_FFFF, channel, 3);
    end

    // sets surface, one code per block of 4x4 tiles
    for (int ty = 0; ty < 16; ty++) begin
      for (int tx = 0; tx < 16; tx++) begin
        int block_codes[16] = '{8, 2, 5, 0, 1, 7, 12, 3, 4, 0, 8, 6, 1, 2, 3, 8};
        int index = ty * 16 + tx;
        int code = block_codes[(ty / 4) * 4 + tx / 4];
        builder.tile(target[SURFACE_SETS].meta, index[21:0], target[SURFACE_SETS].base + index, code, 0);
      end
    end

    // fills surface
    fills_tile(0, 1, 1, 1, 0, 0, 4'b1010);
    fills_tile(1, 2, 2, 2, 1, 1, 4'b0101);
    fills_tile(2, 3, 7, 1, 1, 1, 4'b1100);
    fills_tile(3, 4, 3, 4, 4, 3, 4'b0011);
    fills_tile(4, 5, 5, 5, 4, 4, 4'b0110);
    fills_tile(5, 6, 6, 6, 5, 5, 4'b1001);
    fills_tile(6, 7, 7, 7, 6, 6, 4'b1010);
    fills_tile(7, 1, 0, 0, 0, 0, 4'b1111);
    fills_tile(8, 2, 0, 3, 2, 0, 4'b0110);
    fills_tile(9, 3, 2, 3, 4, 1, 4'b1001);
    fills_tile(10, 4, 7, 0, 7, 0, 4'b0101);
    fills_tile(11, 5, 0, 6, 6, 6, 4'b1110);
    fills_tile(12, 6, 7, 7, 7, 0, 4'b0111);
    fills_tile(13, 7, 5, 7, 7, 5, 4'b1011);
    fills_tile(14, 4, 0, 1, 2, 3, 4'b1111);
    fills_tile(15, 6, 4, 5, 6, 7, 4'b1111);
    fills_tile(16, 4, 0, 1, 2, 3, 4'b0000);
    fills_tile(17, 6, 4, 5, 6, 7, 4'b0000);
    fills_tile(18, 7, 7, 7, 7, 5, 4'b0101);
    fills_tile(19, 2, 6, 0, 0, 0, 4'b0000);
    fills_tile(20, 2, 0, 0, 0, 6, 4'b1000);
    fills_code(21, CODE_CLEARED);
    fills_code(22, CODE_RAW);
    for (int i = 0; i < 7; i++) fills_code(23 + i, 9 + i);
    fills_tile(30, 1, 3, 0, 0, 0, 4'b0000);
    fills_tile(31, 3, 7, 4, 0, 0, 4'b0011);
    fills_tile(32, 7, 7, 7, 7, 6, 4'b1010);
    fills_tile(33, 7, 7, 7, 7, 7, 4'b0101);
    for (int i = 34; i < 38; i++) fills_code(i, 1);
    for (int i = 38; i < 42; i++) fills_code(i, CODE_CLEARED);
    for (int i = 42; i < 46; i++) fills_code(i, CODE_RAW);
    for (int i = 46; i < 50; i++) fills_code(i, random.between(9, 15));
    for (int i = 50; i < 64; i++) fills_code(i, 1 + (i - 50) % 7);
  endfunction

  // model self-test

  logic [31:0] case_words[0:4095];

  task automatic self_test();
    int cursor = 0;
    int cases = 0;
    for (int i = 0; i < 4096; i++) case_words[i] = 32'h0;
    $readmemh("tests/cases/compressed_tiles.hex", case_words);
    while (case_words[cursor][31:16] === 16'hCA5E) begin
      int sectors = int'(case_words[cursor][3:0]);
      bit malformed = case_words[cursor][8];
      sector_t data[MAX_SECTORS];
      logic [31:0] texel[64];
      bit well_formed;
      for (int s = 0; s < MAX_SECTORS; s++)
        for (int w = 0; w < 8; w++) data[s][32*w +: 32] = case_words[cursor + 1 + 8*s + w];
      texel_model::decode_compressed(data, sectors, texel, well_formed);
      if (well_formed == malformed) fail($sformatf("known-answer case %0d: well-formed flag %0d", cases + 1, well_formed));
      if (!malformed) begin
        for (int i = 0; i < 64; i++) begin
          if (texel[i] !== case_words[cursor + 57 + i])
            fail($sformatf("known-answer case %0d texel %0d: model %08h, expected %08h", cases + 1, i, texel[i],
                           case_words[cursor + 57 + i]));
        end
      end
      cases += 1;
      cursor += 121;
    end
    if (cases < 7) fail($sformatf("only %0d known-answer cases read", cases));

    for (int t = 0; t < 40; t++) begin
      channel_t channel[4];
      int residual[4][64];
      logic [255:0] data[MAX_SECTORS];
      logic [31:0] texel[64];
      bit well_formed;
      int sectors = 1 + t % 7;
      builder.pick_channels(sectors, t % 10 == 9, channel);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 64; i++)
          residual[c][i] = random.between(tile_encoder::residual_low(channel[c].width),
                                          tile_encoder::residual_high(channel[c].width));
      tile_encoder::build(channel, residual, sectors, data);
      texel_model::decode_compressed(data, sectors, texel, well_formed);
      if (well_formed != (t % 10 != 9)) fail($sformatf("round trip %0d: well-formed flag %0d", t, well_formed));
      if (well_formed) begin
        for (int i = 0; i < 64; i++) begin
          if (texel[i] !== tile_encoder::intended(channel, residual, i % 8, i / 8))
            fail($sformatf("round trip %0d texel %0d: decoded %08h, encoded %08h", t, i, texel[i],
                           tile_encoder::intended(channel, residual, i % 8, i / 8)));
        end
      end
    end
    $display("model self-test: %0d known-answer tiles and 40 round trips", cases);
  endtask

  // stimulus procedures

  function automatic void send_inside(int surface, int tx, int ty, int gap = 0, logic [7:0] flags = 8'h00);
    send(surface, 8 * tx + stimulus.between(0, 6), 8 * ty + stimulus.between(0, 6), gap, flags);
  endfunction

  function automatic void send_random(int surface, int gap_limit = 0);
    descriptor_t d = target[surface];
    int u;
    int v;
    int pick = stimulus.below(100);
    if (pick < 8) begin
      u = int'(d.width_m1) - stimulus.between(-2, 1);
      v = stimulus.between(0, int'(d.height_m1));
    end else if (pick < 16) begin
      u = stimulus.between(0, int'(d.width_m1));
      v = int'(d.height_m1) - stimulus.between(-2, 1);
    end else if (pick < 30) begin
      u = 8 * stimulus.between(0, int'(d.width_m1) / 8) + 7;
      v = 8 * stimulus.between(0, int'(d.height_m1) / 8) + 7;
    end else begin
      u = stimulus.between(0, int'(d.width_m1));
      v = stimulus.between(0, int'(d.height_m1));
    end
    if (u < 0) u = 0;
    if (v < 0) v = 0;
    if (u > 16383) u = 16383;
    if (v > 16383) v = 16383;
    send(surface, u, v, stimulus.between(0, gap_limit));
  endfunction

  // walk with locality
  function automatic void send_walk(int surface, int gap_limit = 0);
    descriptor_t d = target[surface];
    if (stimulus.chance(6)) begin
      walk_u[surface] = stimulus.between(0, int'(d.width_m1));
      walk_v[surface] = stimulus.between(0, int'(d.height_m1));
    end else begin
      walk_u[surface] += stimulus.between(-3, 4);
      walk_v[surface] += stimulus.between(-2, 2);
      if (walk_u[surface] < 0 || walk_u[surface] > int'(d.width_m1)) walk_u[surface] = 0;
      if (walk_v[surface] < 0 || walk_v[surface] > int'(d.height_m1)) walk_v[surface] = 0;
    end
    send(surface, walk_u[surface], walk_v[surface], stimulus.chance(70) ? 0 : stimulus.between(0, gap_limit));
  endfunction

  // tiles (4..7, 8..11) of the main surface, one per set
  function automatic void send_window(int gap = 0, logic [7:0] flags = 8'h00);
    send(SURFACE_MAIN, stimulus.between(32, 62), stimulus.between(64, 94), gap, flags);
  endfunction

  task automatic warm_window();
    for (int ty = 8; ty < 12; ty++)
      for (int tx = 4; tx < 8; tx++) send(SURFACE_MAIN, 8 * tx + 2, 8 * ty + 2);
    drain();
  endtask

  task automatic isolated_hits(int count);
    for (int i = 0; i < count; i++) begin
      send_window();
      drain();
    end
  endtask

  // directed cases

  function automatic void probe_clear();
    probe_tags.delete();
    probe_accepted.delete();
    probe_loaded.delete();
    probe_measured.delete();
    probe_texels.delete();
    probe_waits.delete();
  endfunction

  function automatic string texel_text(logic [127:0] texels);
    return $sformatf("%08h %08h %08h %08h", texels[31:0], texels[63:32], texels[95:64], texels[127:96]);
  endfunction

  function automatic bit probes_seen(int count, string label);
    if (probe_tags.size() == count) return 1;
    fail($sformatf("%s: %0d of %0d probe responses seen", label, probe_tags.size(), count));
    return 0;
  endfunction

  // Finding R14, first part: tile 22 of the odd surface is cached in red, tile 23 beside it is not, and a write
  // turns the clear color blue with the cache idle. Tiles 22 and 23 are both cleared.
  task automatic clear_color_write();
    logic [31:0] red = 32'hFF00_00FF;
    logic [31:0] blue = 32'hFFFF_0000;
    bit uniform = 1;
    drain();
    set_ready(READY_HIGH);
    set_l2(4, 12, 1, 8);
    ring_invalidate();
    ring_write(SURFACE_ODD, REGISTER_CLEAR, red);
    probe_clear();
    send(SURFACE_ODD, 8 * 4 + 2, 8 * 2 + 3, 0, FLAG_PROBE);
    drain();
    ring_write(SURFACE_ODD, REGISTER_CLEAR, blue);
    send(SURFACE_ODD, 8 * 4 + 7, 8 * 2 + 3, 0, FLAG_PROBE | FLAG_MUST_FETCH);
    drain();
    if (probes_seen(2, "finding R14 clear color write")) begin
      for (int k = 0; k < 4; k++) if (probe_texels[1][32*k +: 32] !== blue) uniform = 0;
      $display("note: finding R14 clear color write: tile 22 read %s before the write, tiles 22 and 23 read %s after it",
               texel_text(probe_texels[0]), texel_text(probe_texels[1]));
      if (!uniform) fail($sformatf("finding R14: footprint across tiles 22 and 23 after the write is not all %08h", blue));
    end

    // tiles with sectors after a write to another surface, fetched again only under release 1.0's rule
    send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 4, 0);
    drain();
    ring_write(12, REGISTER_CLEAR, 32'h0F0F_F0F0);
    for (int tx = 0; tx < 8; tx += 4) expect_kept("write to another surface", SURFACE_SETS, tx, 0);
    ring_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
  endtask

  // Finding R14, second part: a ring reset while a cleared tile waits for its metadata, so that the clear fill can
  // run under a zeroed color. A request is presented from the first cycle after the release, and the tile is read
  // again once the descriptors are written back without an invalidate.
  task automatic clear_fill_across_ring_reset(int surfaces[$]);
    longint release_edge;
    drain();
    set_ready(READY_HIGH);
    set_l2(20, 20, 1, 1);
    ring_invalidate();
    probe_clear();
    send(SURFACE_ODD, 8 * 4 + 2, 8 * 2 + 3, 0, FLAG_PROBE);
    while (beats.size() == 0) cycles(1);
    ring_reset(4, 0);
    send(SURFACE_ODD, 8 * 4 + 2, 8 * 2 + 3, 0, FLAG_PROBE);
    while (ring_high_clk == 0) cycles(1);
    release_edge = ring_release_edge;
    drain();
    if (flush_pending) fail("finding R14: req_ready did not rise after the ring reset");
    foreach (surfaces[i]) program_surface(surfaces[i], target[surfaces[i]]);
    ring_wait();
    send(SURFACE_ODD, 8 * 4 + 2, 8 * 2 + 3, 0, FLAG_PROBE);
    drain();
    if (probes_seen(3, "finding R14 ring reset")) begin
      $display("note: finding R14 ring reset: footprint in flight returned %s", texel_text(probe_texels[0]));
      $display("note: finding R14 ring reset: request presented at the release (edge %0d) accepted at edge %0d, req_ready rose at edge %0d, texels %s",
               release_edge, probe_accepted[1], flush_edge, texel_text(probe_texels[1]));
      $display("note: finding R14 ring reset: after the descriptors were written back, tile 22 read %s, clear color %08h",
               texel_text(probe_texels[2]), target[SURFACE_ODD].clear);
      if (probe_accepted[1] < release_edge + 4)
        fail($sformatf("finding R14: request accepted at edge %0d, %0d edges after the ring reset ended",
                       probe_accepted[1], probe_accepted[1] - release_edge));
    end
    set_l2(2, 20, 1, 15);
  endtask

  // Three words that read as a write of another clear color follow the last word of a clear color write at once,
  // while a miss in flight keeps the packet held. The node must ignore them and apply and forward the packet as sent.
  task automatic ring_words_while_held();
    logic [31:0] color = 32'h3C5A_96E1;
    bit uniform = 1;
    drain();
    set_ready(READY_HIGH);
    set_l2(40, 40, 1, 1);
    ring_invalidate();
    send_inside(SURFACE_MAIN, 5, 5);
    wait_sent();
    ring_stray = write_packet(SURFACE_ODD, REGISTER_CLEAR, ~color);
    ring_stray_left = 3;
    ring_write(SURFACE_ODD, REGISTER_CLEAR, color);
    if (ring_stray_left != 0) fail("bench: words for the held packet not driven");
    ring_stray_left = 0;
    probe_clear();
    send(SURFACE_ODD, 8 * 4 + 2, 8 * 2 + 3, 0, FLAG_PROBE);
    drain();
    if (probes_seen(1, "ring words while held")) begin
      for (int k = 0; k < 4; k++) if (probe_texels[0][32*k +: 32] !== color) uniform = 0;
      if (!uniform)
        fail($sformatf("cleared tile 22 read %s after a clear color write of %08h with words on the ring while it was held",
                       texel_text(probe_texels[0]), color));
    end
    ring_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
    set_l2(2, 20, 1, 15);
  endtask

  // Finding R16: a request at u 32 waits with req_ready low while a write narrows the high surface from 64 to 8
  // texels, then the edges of every surface.
  task automatic clamp_while_waiting();
    logic [31:0] narrow = {2'b00, target[SURFACE_HIGH].height_m1, 2'b00, 14'd7};
    int waited = 0;
    drain();
    set_ready(READY_HIGH);
    set_l2(60, 60, 1, 1);
    ring_invalidate();

    // a miss in flight keeps the write waiting
    send_inside(SURFACE_MAIN, 3, 3);
    wait_sent();
    ring_write(SURFACE_HIGH, REGISTER_SIZE, narrow, 0);
    while (!(packet_pending && req_ready === 1'b0) && waited < 2000) begin
      cycles(1);
      waited += 1;
    end
    if (waited >= 2000) fail("finding R16: req_ready did not fall for the write");
    probe_clear();
    send(SURFACE_HIGH, 32, 20, 0, FLAG_NEW_STATE | FLAG_PROBE);
    wait_sent();
    drain();
    set_l2(2, 25, 1, 20);
    if (probes_seen(1, "finding R16")) begin
      logic [127:0] texels = probe_texels[0];
      $display("note: finding R16: u 32 v 20 on the narrowed surface accepted at edge %0d after %0d edges with req_ready low, texels %s",
               probe_accepted[0], probe_waits[0], texel_text(texels));
      if (probe_waits[0] == 0) fail("finding R16: the request did not wait with req_ready low");
      if (texels[31:0] !== texels[63:32] || texels[95:64] !== texels[127:96])
        fail("finding R16: texels 0 and 1 or 2 and 3 differ, so x was not clamped to 7");
    end

    // last columns and rows
    begin
      int narrow_us[$] = '{5, 6, 7, 8, 32, 16383};
      int high_vs[$] = '{0, 61, 62, 63, 64, 16383};
      foreach (narrow_us[i]) foreach (high_vs[j]) send(SURFACE_HIGH, narrow_us[i], high_vs[j]);
    end
    ring_write(SURFACE_HIGH, REGISTER_SIZE, size_word(target[SURFACE_HIGH]));
    begin
      int high_us[$] = '{0, 61, 62, 63, 64, 16383};
      int huge_values[$] = '{0, 1, 16381, 16382, 16383};
      int odd_us[$] = '{0, 58, 59, 60, 61, 16383};
      int odd_vs[$] = '{0, 34, 35, 36, 37, 16383};
      foreach (high_us[i]) foreach (high_us[j]) send(SURFACE_HIGH, high_us[i], high_us[j]);
      foreach (huge_values[i]) foreach (huge_values[j]) send(SURFACE_HUGE, huge_values[i], huge_values[j]);
      foreach (odd_us[i]) foreach (odd_vs[j]) send(SURFACE_ODD, odd_us[i], odd_vs[j]);
    end
    drain();
  endtask

  // Finding R17: footprint A hits line L of set 0 with no reference on it, and footprint B, one cycle behind it,
  // misses in set 0 while its other three ways are held by footprints waiting behind a held head. B must wait for a
  // release and A must read L.
  task automatic hit_reference_forwarding();
    logic [31:0] tile_b = target[SURFACE_SETS].base + 16 * 4 + 4;
    longint fetched_before;
    longint held_mark;
    longint release_edge;
    longint behind;
    ring_invalidate();
    set_ready(READY_HIGH);
    set_l2(1, 1, 1, 1);
    send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 0, 4);
    send_inside(SURFACE_SETS, 1, 1);
    drain();
    fetched_before = tile_last_request.exists(tile_b) ? tile_last_request[tile_b] : -1;

    // three ways held, then A and B back to back
    set_ready(READY_LOW);
    probe_clear();
    for (int i = 0; i < 12; i++) send_inside(SURFACE_SETS, 1, 1);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 0, 4);
    send_inside(SURFACE_SETS, 0, 0, 0, FLAG_PROBE);
    send_inside(SURFACE_SETS, 4, 4, 0, FLAG_PROBE);
    held_mark = accepted_count + 17;
    for (int i = 0; i < 12; i++) send_inside(SURFACE_SETS, 1, 1);
    wait_accepted(accepted_count, 17);
    cycles(100);
    behind = accepted_count - held_mark;
    if (behind > 8) fail($sformatf("finding R17: %0d footprints accepted behind B while every way of its set is held", behind));
    if (tile_last_request.exists(tile_b) && tile_last_request[tile_b] != fetched_before)
      fail($sformatf("finding R17: tile %08h of B requested at edge %0d with every way of its set held", tile_b,
                     tile_last_request[tile_b]));
    release_edge = core_edge;
    set_ready(READY_HIGH);
    drain();
    if (probes_seen(2, "finding R17")) begin
      $display("note: finding R17: A accepted at edge %0d, B at edge %0d, %0d footprints accepted behind B while held, B's tile %08h requested at edge %0d after rsp_ready rose at edge %0d",
               probe_accepted[0], probe_accepted[1], behind, tile_b,
               tile_last_request.exists(tile_b) ? tile_last_request[tile_b] : -1, release_edge);
      $display("note: finding R17: A read %s, B read %s", texel_text(probe_texels[0]), texel_text(probe_texels[1]));
      if (probe_accepted[1] != probe_accepted[0] + 1)
        fail($sformatf("finding R17: B accepted %0d edges after A, not one", probe_accepted[1] - probe_accepted[0]));
    end
  endtask

  // Finding R18: hit H with nothing older outstanding, then footprint M on four cleared tiles whose metadata sector
  // is cached, so that M's clear fills write the banks around H's read. M follows H by one to seven edges.
  task automatic hit_beside_clear_fill();
    int gaps[$] = '{0, 2, 3, 4, 5, 6, 7};
    foreach (gaps[i]) begin
      longint requests_before;
      ring_invalidate();
      set_ready(READY_HIGH);
      set_l2(1, 1, 1, 1);
      send_inside(SURFACE_SETS, 1, 1);
      drain();
      probe_clear();
      requests_before = l2_requests;
      send_inside(SURFACE_SETS, 1, 1, 0, FLAG_PROBE);
      send(SURFACE_SETS, 8 * 12 + 7, 8 * 0 + 7, gaps[i], FLAG_PROBE);
      drain();
      if (l2_requests != requests_before)
        fail($sformatf("finding R18: %0d l2 requests for footprints that need none", l2_requests - requests_before));
      if (probes_seen(2, "finding R18")) begin
        int latency = int'(probe_loaded[0] - probe_accepted[0]);
        int offset = int'(probe_accepted[1] - probe_accepted[0]);
        if (offset == 1) $display("note: finding R18 hit latency %0d", latency);
        else $display("note: finding R18 hit latency %0d with the miss accepted %0d edges after the hit", latency, offset);
        if (!probe_measured[0]) fail("finding R18: the hit was not counted in the hit latency figure");
        if (latency > HIT_LIMIT) fail($sformatf("finding R18: hit latency %0d over the limit of %0d", latency, HIT_LIMIT));
      end
    end
  endtask

  // directed replacement-order case

  // Footprints of the sets surface go through the model and are sent back to back, and the step ends when they are
  // answered. A step on resident tiles alone must make no l2 request, and every missed tile with sectors must be
  // fetched.
  task automatic replacement_step(string label, int us[$], int vs[$]);
    longint requests_before = l2_requests;
    longint mark = core_edge;
    logic [31:0] missed[$];
    bit resident = 1;
    foreach (us[f]) begin
      footprint_t place = place_footprint(target[SURFACE_SETS], us[f], vs[f]);
      logic [31:0] seen[$];
      for (int k = 0; k < 4; k++) begin
        int set = int'(place[k].set);
        logic [31:0] tile_address = place[k].tile_address;
        bit repeated = 0;
        foreach (seen[i]) if (seen[i] == tile_address) repeated = 1;
        if (!repeated) begin
          seen.push_back(tile_address);
          if (replacement.way_of(set, tile_address) < 0) begin
            resident = 0;
            if (model.metadata_code(target[SURFACE_SETS], place[k].tile_index) != CODE_CLEARED)
              missed.push_back(tile_address);
          end
          void'(replacement.reference(set, tile_address));
        end
      end
      send(SURFACE_SETS, us[f], vs[f]);
    end
    drain();
    if (resident && l2_requests != requests_before)
      fail($sformatf("replacement order, %s: %0d l2 requests for tiles that the model holds resident", label,
                     l2_requests - requests_before));
    foreach (missed[i])
      if (!tile_last_request.exists(missed[i]) || tile_last_request[missed[i]] < mark)
        fail($sformatf("replacement order, %s: tile %08h answered without an l2 request, but the model has no way holding it",
                       label, missed[i]));
  endtask

  task automatic replacement_tile(string label, int tx, int ty);
    int u = 8 * tx + stimulus.between(0, 6);
    int v = 8 * ty + stimulus.between(0, 6);
    replacement_step(label, '{u}, '{v});
  endtask

  function automatic bit touches_sets(int u, int v, int sets[$]);
    footprint_t place = place_footprint(target[SURFACE_SETS], u, v);
    for (int k = 0; k < 4; k++) foreach (sets[i]) if (int'(place[k].set) == sets[i]) return 1;
    return 0;
  endfunction

  // A footprint on the other tiles of a 2x2 tile group around a tile of the test set, and straight behind it one
  // away from that group. One of the two covers two tiles. The second is not left for an idle gap, because a fault
  // that turns a tree for a footprint outside its set can turn it again on every idle cycle behind that footprint,
  // and four turns bring the tree back.
  task automatic replacement_aside(string label, int set, int tested[$]);
    int tx = set % 4;
    int ty = set / 4;
    int group_x = (tx & 2) + 4 * stimulus.below(4);
    int group_y = (ty & 2) + 4 * stimulus.below(4);
    int group_sets[$];
    int avoided[$] = tested;
    bit near_pair = stimulus.chance(50);
    int near_u;
    int near_v;
    int far_u;
    int far_v;

    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++) group_sets.push_back(4 * ((ty & 2) + j) + (tx & 2) + i);
    foreach (group_sets[i]) avoided.push_back(group_sets[i]);

    // beside the test tile
    if (!near_pair) begin
      int position = (2 * (ty % 2) + tx % 2 + stimulus.between(1, 3)) % 4;
      near_u = 8 * (group_x + position % 2) + stimulus.between(0, 6);
      near_v = 8 * (group_y + position / 2) + stimulus.between(0, 6);
    end else if (stimulus.chance(50)) begin
      near_u = 8 * group_x + 7;
      near_v = 8 * (group_y + 1 - ty % 2) + stimulus.between(0, 6);
    end else begin
      near_u = 8 * (group_x + 1 - tx % 2) + stimulus.between(0, 6);
      near_v = 8 * group_y + 7;
    end
    if (touches_sets(near_u, near_v, tested))
      fail($sformatf("bench: footprint u %0d v %0d beside set %0d falls in a set under test", near_u, near_v, set));

    // away from the group
    do begin
      int far_x = stimulus.between(0, 14);
      int far_y = stimulus.between(0, 14);
      far_u = 8 * far_x + stimulus.between(0, 6);
      far_v = 8 * far_y + stimulus.between(0, 6);
      if (!near_pair) begin
        if (stimulus.chance(50)) far_u = 8 * far_x + 7;
        else far_v = 8 * far_y + 7;
      end
    end while (touches_sets(far_u, far_v, avoided));

    replacement_step({label, ", footprints in other sets"}, '{near_u, far_u}, '{near_v, far_v});
  endtask

  // Tiles A to D of one set are allocated and some of them hit, with footprints in other sets between the steps.
  // A fifth tile E must then evict the way that the model's tree points to. The survivors are read back first,
  // because a refetch of the victim evicts another way.
  task automatic replacement_case(int set, int hits[$], int tested[$]);
    string names = "ABCDE";
    string label = $sformatf("set %0d", set);
    int tx = set % 4;
    int ty = set / 4;
    int tile_x[5];
    int tile_y[5];
    logic [31:0] tiles[5];
    int ways[4];
    int victim;
    int victim_way;
    string hit_text = "";
    string tree;
    int errors_before = errors;
    string outcome = "was predicted to evict";

    // one tile from each of five blocks with sectors
    tile_x = '{tx, tx + 4, tx + 8, tx, tx + 4};
    tile_y = '{ty, ty, ty, ty + 4, ty + 4};
    for (int t = 0; t < 5; t++) tiles[t] = target[SURFACE_SETS].base + 16 * tile_y[t] + tile_x[t];

    // allocations
    for (int t = 0; t < 4; t++) begin
      replacement_tile({label, ", allocation of ", names.substr(t, t)}, tile_x[t], tile_y[t]);
      replacement_aside(label, set, tested);
    end
    for (int t = 0; t < 4; t++) ways[t] = replacement.way_of(set, tiles[t]);

    // hits
    foreach (hits[i]) begin
      int t = hits[i];
      hit_text = {hit_text, i == 0 ? "" : " ", names.substr(t, t)};
      replacement_tile({label, ", hit on ", names.substr(t, t)}, tile_x[t], tile_y[t]);
      replacement_aside(label, set, tested);
    end

    // miss E
    tree = replacement.tree_text(set);
    victim_way = replacement.victim(set, 4'b1111);
    victim = 0;
    for (int t = 0; t < 4; t++) if (ways[t] == victim_way) victim = t;
    replacement_tile({label, ", miss E"}, tile_x[4], tile_y[4]);

    // survivors, then the victim
    for (int t = 0; t < 4; t++)
      if (t != victim)
        replacement_tile($sformatf("%s, %s after E, which the tree (%s) sends to %s", label, names.substr(t, t), tree,
                                   names.substr(victim, victim)), tile_x[t], tile_y[t]);
    replacement_tile({label, ", victim ", names.substr(victim, victim), " after E"}, tile_x[victim], tile_y[victim]);

    if (errors == errors_before) outcome = "evicts";
    $display("note: replacement order, set %0d quadrant %0d: A to D in ways %0d %0d %0d %0d, hits %s, tree %s, E %s %s (way %0d)",
             set, ((ty % 2) << 1) | (tx % 2), ways[0], ways[1], ways[2], ways[3], hit_text, tree, outcome,
             names.substr(victim, victim), victim_way);
  endtask

  // After a core reset every tree is 0. Each set has its own hit order, and the victims are B, C, D and A. The sets
  // under test lie in different 2x2 groups of sets.
  task automatic replacement_order();
    int tested[$] = '{0, 9, 6, 15};
    drain();
    set_ready(READY_HIGH);
    set_l2(1, 4, 1, 4);
    core_reset(5);
    replacement = new();
    replacement_case(0, '{0}, tested);
    replacement_case(9, '{0, 1}, tested);
    replacement_case(6, '{1, 0}, tested);
    replacement_case(15, '{0, 2, 1}, tested);
  endtask

  // tests

  task automatic test_workload();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD, SURFACE_SETS};
    configure(surfaces);
    set_l2(20, 20, 8, 8);
    set_ready(READY_HIGH);
    warm_window();
    isolated_hits(4);

    // all-hit phase
    for (int i = 0; i < 2000; i++) send_window(0, FLAG_HIT_PHASE);
    drain();
    if (hit_phase_responses != 2000) fail($sformatf("all-hit phase gave %0d responses", hit_phase_responses));
    else if (hit_phase_last - hit_phase_first + 1 != hit_phase_responses)
      fail($sformatf("all-hit phase: %0d responses over %0d edges, not one per edge", hit_phase_responses,
                     hit_phase_last - hit_phase_first + 1));
    $display("FIGURE hit_texels_per_kcycle %0d",
             (4000 * hit_phase_responses) / (hit_phase_last - hit_phase_first + 1));

    // mixed traffic
    set_l2(4, 40, 2, 30);
    set_ready(READY_RANDOM, 85);
    for (int i = 0; i < 1600; i++) begin
      int pick = stimulus.below(10);
      send_walk(pick < 6 ? SURFACE_MAIN : pick < 8 ? SURFACE_ODD : SURFACE_SETS, 2);
    end
    drain();
  endtask

  // single-tile fills back to back. A tile followed by a cleared or raw fill is not measured,
  // because that fill's beats can take the banks ahead of its read.
  task automatic decode_chain(int tiles[$], bit measured[$], bit warm);
    ring_invalidate();
    drain();
    if (warm) begin
      // metadata of the surface
      send(SURFACE_FILLS, 8 * 1 + 3, 8 * 3 + 3);
      drain();
    end
    foreach (tiles[i]) begin
      logic [7:0] flags = FLAG_DECODE_CHAIN | (measured[i] ? FLAG_MEASURE_DECODE : 8'h00) |
                          (i == 0 && !warm ? FLAG_MUST_FETCH : 8'h00);
      send(SURFACE_FILLS, 8 * (tiles[i] % 16) + 3, 8 * (tiles[i] / 16) + 3, 0, flags);
    end
    drain();
  endtask

  task automatic chain(string tiles, string measured, bit warm = 0);
    int tile_list[$];
    bit measured_list[$];
    int value = 0;
    bit in_number = 0;
    for (int i = 0; i <= tiles.len(); i++) begin
      if (i < tiles.len() && tiles[i] >= "0" && tiles[i] <= "9") begin
        value = value * 10 + (tiles[i] - "0");
        in_number = 1;
      end else if (in_number) begin
        tile_list.push_back(value);
        value = 0;
        in_number = 0;
      end
    end
    for (int i = 0; i < measured.len(); i++) if (measured[i] == "0" || measured[i] == "1") measured_list.push_back(measured[i] == "1");
    if (tile_list.size() != measured_list.size()) fail("bench: chain lists differ in length");
    decode_chain(tile_list, measured_list, warm);
  endtask

  task automatic test_fills();
    int surfaces[$] = '{SURFACE_FILLS, SURFACE_SETS};
    int order[$];
    configure(surfaces);
    set_ready(READY_HIGH);
    set_l2(1, 1, 1, 1);

    // finding R1
    chain("22 21 0 1 2 3 4 5 6", "001111111");
    chain("6 5 4 3 2 1 0 23", "11111100");
    chain("7 8 9 10 11 12 13", "1111111");
    chain("1 0 34 35 36 37", "111111");
    chain("38 42 50 51 39 43 52 53 40 44 54 55 41 45 56 57", "0010001000100011");
    chain("14 15 16 17 18 19 20 58 59 60 61 62 63", "1111111111111");

    // R1 counterexample, decode behind a cleared fill
    chain("38 0 7", "011", 1);
    chain("39 1 8", "011", 1);
    chain("40 2 9", "011", 1);
    chain("41 3 10", "011", 1);
    chain("21 4 11", "011", 1);
    chain("38 5 12", "011", 1);
    chain("39 6 13", "011", 1);
    chain("42 50 51", "011", 1);
    chain("43 56 57", "011", 1);
    if (decode_latency_count == 0) fail("no decode latency measured");

    // sequencer order behind a held-back sector
    chain("21 34 22", "000", 1);
    begin
      logic [31:0] tile_y = target[SURFACE_FILLS].base + 34;
      logic [31:0] tile_z = target[SURFACE_FILLS].base + 22;
      if (!group_last_request.exists(tile_y) || !group_first_request.exists(tile_z))
        fail("sequencer order case: a fill was not seen");
      else if (group_last_request[tile_y] > group_first_request[tile_z])
        fail($sformatf("raw tile %08h requested at edge %0d, ahead of the held-back sector of %08h at edge %0d",
                       tile_z, group_first_request[tile_z], tile_y, group_last_request[tile_y]));
    end

    // every texel of every tile kind
    ring_invalidate();
    set_l2(1, 12, 1, 16);
    set_ready(READY_RANDOM, 85);
    for (int i = 0; i < 64; i++) order.push_back(i);
    for (int i = 63; i > 0; i--) begin
      int j = stimulus.below(i + 1);
      int kept = order[i];
      order[i] = order[j];
      order[j] = kept;
    end
    foreach (order[i]) begin
      int tx = order[i] % 16;
      int ty = order[i] / 16;
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < 4; k++) send(SURFACE_FILLS, 8 * tx + 2 * k, 8 * ty + 2 * j, stimulus.chance(80) ? 0 : 1);
    end
    drain();

    // finding R18
    hit_beside_clear_fill();
  endtask

  task automatic test_footprints();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD, SURFACE_HUGE, SURFACE_HIGH, SURFACE_WRAP};
    configure(surfaces);
    set_l2(2, 25, 1, 20);
    set_ready(READY_RANDOM, 90);

    // two and four tiles
    for (int i = 0; i < 60; i++) begin
      int tx = stimulus.between(0, 14);
      int ty = stimulus.between(0, 14);
      send(SURFACE_MAIN, 8 * tx + 7, 8 * ty + stimulus.between(0, 6));
      send(SURFACE_MAIN, 8 * tx + stimulus.between(0, 6), 8 * ty + 7);
      send(SURFACE_MAIN, 8 * tx + 7, 8 * ty + 7);
    end

    // edges and clamping
    begin
      int us[$] = '{0, 1, 55, 56, 59, 60, 61, 62, 63, 100, 8191, 16382, 16383};
      int vs[$] = '{0, 7, 31, 32, 35, 36, 37, 38, 200, 16383};
      foreach (us[i]) foreach (vs[j]) if (stimulus.chance(60)) send(SURFACE_ODD, us[i], vs[j]);
      for (int i = 0; i < 40; i++) send(SURFACE_MAIN, 127 + stimulus.between(-1, 3), stimulus.between(0, 130));
      for (int i = 0; i < 40; i++) send(SURFACE_MAIN, stimulus.between(0, 130), 127 + stimulus.between(-1, 300));
      send(SURFACE_MAIN, 16383, 16383);
      send(SURFACE_MAIN, 127, 127);
      send(SURFACE_MAIN, 126, 126);
    end

    // tile index wrap
    for (int i = 0; i < 80; i++) begin
      int pick = stimulus.below(4);
      int u = stimulus.between(0, 16383);
      int v = pick == 0 ? stimulus.between(16376, 16383) : pick == 1 ? stimulus.between(8192, 8250) :
              stimulus.between(0, 16383);
      if (pick == 2) u = stimulus.between(16376, 16383);
      send(SURFACE_HUGE, u, v);
    end

    // high tile addresses and the wrap to tile 0
    for (int i = 0; i < 60; i++) send_random(SURFACE_HIGH);
    for (int i = 0; i < 60; i++) send(SURFACE_WRAP, stimulus.between(0, 40), stimulus.between(0, 9));

    // unconfigured surfaces
    for (int i = 0; i < 30; i++) begin
      int unconfigured[$] = '{0, 9, 10, 13, 15};
      send(unconfigured[stimulus.below(5)], stimulus.between(0, 16383), stimulus.between(0, 16383));
    end

    // reserved codes and malformed tiles
    for (int i = 0; i < 400; i++) send_random(stimulus.chance(50) ? SURFACE_ODD : SURFACE_MAIN, 1);
    drain();

    // finding R16
    clamp_while_waiting();
  endtask

  task automatic test_backpressure();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_SETS};
    longint accepted_before;
    configure(surfaces);
    set_l2(3, 20, 1, 10);
    set_ready(READY_HIGH);
    warm_window();

    // FIFO full
    set_ready(READY_LOW);
    accepted_before = accepted_count;
    for (int i = 0; i < 220; i++) send_window();
    cycles(600);
    if (accepted_count - accepted_before > FIFO_DEPTH + 32)
      fail($sformatf("%0d footprints accepted with the consumer stopped", accepted_count - accepted_before));
    if (accepted_count - accepted_before < FIFO_DEPTH)
      fail($sformatf("only %0d footprints accepted before req_ready fell", accepted_count - accepted_before));
    set_ready(READY_HIGH);
    drain();

    // consumer patterns
    begin
      int modes[$] = '{READY_PERIODIC, READY_PERIODIC, READY_PERIODIC, READY_RANDOM, READY_RANDOM};
      int ons[$] = '{1, 1, 3, 1, 1};
      int periods[$] = '{2, 3, 4, 1, 1};
      int percents[$] = '{100, 100, 100, 30, 70};
      foreach (modes[m]) begin
        set_ready(modes[m], percents[m], ons[m], periods[m]);
        for (int i = 0; i < 150; i++) begin
          if (stimulus.chance(60)) send_window(stimulus.chance(80) ? 0 : 2);
          else send_walk(stimulus.chance(50) ? SURFACE_MAIN : SURFACE_SETS, 2);
        end
        drain();
      end
    end

    // finding R2, head waiting on rsp_ready with its set pinned
    ring_invalidate();
    set_ready(READY_HIGH);
    set_l2(1, 1, 1, 1);
    send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 0, 4);
    send_inside(SURFACE_SETS, 1, 1);
    drain();
    set_ready(READY_LOW);
    accepted_before = accepted_count;
    for (int i = 0; i < 12; i++) send_inside(SURFACE_SETS, 1, 1);
    send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 13, 1);
    send_inside(SURFACE_SETS, 10, 10);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 0, 4);
    send_inside(SURFACE_SETS, 12, 0);
    for (int i = 0; i < 4; i++) send_inside(SURFACE_SETS, 1, 1);
    wait_accepted(accepted_before, 19);
    cycles(80);
    set_ready(READY_HIGH);
    drain();
    set_ready(READY_LOW);
    for (int i = 0; i < 3; i++) send_inside(SURFACE_SETS, 1, 1);
    send_inside(SURFACE_SETS, 12, 0);
    send_inside(SURFACE_SETS, 2, 6);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 0, 4);
    send_inside(SURFACE_SETS, 0, 0);
    cycles(60);
    set_ready(READY_RANDOM, 20);
    cycles(100);
    set_ready(READY_HIGH);
    drain();

    // finding R2, head read behind write beats
    ring_invalidate();
    set_l2(1, 1, 1, 1);
    send_inside(SURFACE_SETS, 1, 1);
    send_inside(SURFACE_SETS, 5, 9);
    drain();
    set_l2(40, 40, 1, 1);
    send_inside(SURFACE_SETS, 12, 0);
    send_inside(SURFACE_SETS, 4, 8);
    send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 4, 8);
    send_inside(SURFACE_SETS, 4, 8);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 12, 0);
    drain();

    // R3 counterexample, footprint arriving as the FIFO empties
    set_l2(30, 30, 1, 1);
    for (int i = 0; i < 4; i++) send_inside(SURFACE_MAIN, 9, 3);
    drain();
    for (int i = 0; i < 4; i++) send_inside(SURFACE_MAIN, 10, 3, i == 2 ? 1 : 0);
    drain();

    // finding R3, drain with gaps of 0 to 3
    set_l2(3, 20, 1, 10);
    warm_window();
    for (int gap = 0; gap < 4; gap++) begin
      for (int burst = 1; burst < 6; burst++) begin
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          for (int i = 0; i < burst; i++) send_window(i == 0 ? gap : 0);
        end
      end
      set_ready(gap % 2 == 0 ? READY_HIGH : READY_PERIODIC, 100, 3, 4);
      drain();
    end
    set_ready(READY_HIGH);
  endtask

  task automatic test_l2();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD, SURFACE_FILLS};
    configure(surfaces);

    // random latency and credits
    set_l2(1, 60, 1, 80);
    set_ready(READY_RANDOM, 90);
    for (int i = 0; i < 500; i++) begin
      int pick = stimulus.below(3);
      send_walk(pick == 0 ? SURFACE_MAIN : pick == 1 ? SURFACE_ODD : SURFACE_FILLS, 3);
    end
    drain();

    // credit starvation
    credit_hold = 1;
    set_l2(2, 10, 1, 3);
    for (int i = 0; i < 80; i++) send_walk(stimulus.chance(50) ? SURFACE_ODD : SURFACE_FILLS);
    cycles(400);
    credit_hold = 0;
    drain();

    // finding R6, core reset with sectors outstanding
    for (int round = 0; round < 3; round++) begin
      set_l2(70, 90, 70, 90);
      set_ready(READY_RANDOM, 70);
      for (int i = 0; i < 40; i++) send_inside(SURFACE_FILLS, stimulus.between(0, 15), stimulus.between(0, 3));
      while (beats.size() < 4) cycles(1);
      cycles(stimulus.between(0, 20));
      hold_requests = 1;
      fork
        core_reset(4 + round * 3);
      join_none
      while (core_low < 3) cycles(1);
      cycles(1);
      send_queue.delete();
      presenting = 0;
      set_l2(round == 2 ? 3 : 1, round == 2 ? 3 : 1, 1, 1);
      send_inside(SURFACE_MAIN, 2 + round, 9);
      hold_requests = 0;
      while (rst_n !== 1'b1) cycles(1);
      set_ready(READY_HIGH);
      if (round == 1) begin
        // eight credits after reset
        credit_hold = 1;
        for (int i = 0; i < 6; i++) send_inside(SURFACE_FILLS, 6 + i, 1);
        cycles(200);
        if (l2_requests_since_reset != L2_CREDITS)
          fail($sformatf("%0d l2 requests after reset with no credit returned, not %0d", l2_requests_since_reset,
                         L2_CREDITS));
        credit_hold = 0;
      end
      for (int i = 0; i < 20; i++) send_walk(SURFACE_ODD);
      drain();
    end
    if (accepted_at_release < 3) fail($sformatf("only %0d requests taken at the first accepting edge", accepted_at_release));

    set_l2(1, 30, 1, 40);
    set_ready(READY_RANDOM, 80);
    for (int i = 0; i < 300; i++) send_walk(stimulus.chance(50) ? SURFACE_MAIN : SURFACE_FILLS, 2);
    drain();
  endtask

  // background footprints for the ring tests
  task automatic traffic();
    while (traffic_on) begin
      if (send_queue.size() < 4) begin
        if (stimulus.chance(60)) send_walk(SURFACE_MAIN, 4);
        else send_walk(SURFACE_ODD, 4);
      end
      cycles(1);
    end
  endtask

  // A surface in a region of its own above tile address 2000_0000, where the memory holds only
  // cleared and raw tiles, and with a pitch no narrower than the surface, so that no tile index
  // aliases.
  function automatic descriptor_t random_descriptor(int surface);
    descriptor_t d;
    int tiles_wide;
    int rows;
    d.width_m1 = stimulus.chance(20) ? 14'h3FFF : stimulus.between(0, stimulus.chance(50) ? 63 : 4095);
    tiles_wide = int'(d.width_m1) / 8 + 1;
    d.pitch = stimulus.between(tiles_wide, 4095);
    rows = 4194304 / int'(d.pitch);
    if (rows > 2048) rows = 2048;
    d.height_m1 = stimulus.between(0, 8 * rows - 1);
    d.base = 32'h2000_0000 + 32'(surface) * 32'h0100_0000 + (stimulus.next32() & 32'h007F_FFFF);
    d.meta = 32'h3000_0000 + 32'(surface) * 32'h0100_0000 + (stimulus.next32() & 32'h00FF_FFFF);
    d.clear = stimulus.next32();
    return d;
  endfunction

  // every register of every surface, then traffic on all of them
  task automatic all_surfaces(int rounds, int count);
    for (int round = 0; round < rounds; round++) begin
      drain();
      for (int s = 0; s < 16; s++) begin
        target[s] = random_descriptor(s);
        ring_write(s, REGISTER_BASE, target[s].base, 0);
        ring_write(s, REGISTER_SIZE, size_word(target[s]), 0);
        ring_write(s, REGISTER_PITCH, {20'd0, target[s].pitch}, 0);
        ring_write(s, REGISTER_META, target[s].meta, 0);
        ring_write(s, REGISTER_CLEAR, target[s].clear, 0);
      end
      ring_invalidate(0);
      ring_wait();
      for (int i = 0; i < count; i++) send_random(stimulus.below(16), 1);
      drain();
    end
  endtask

  task automatic reprogram(int surfaces[$]);
    foreach (surfaces[i]) program_surface(surfaces[i], target[surfaces[i]]);
    ring_invalidate(0);
    ring_wait();
  endtask

  task automatic test_ring();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD, SURFACE_SETS};
    descriptor_t d;
    configure(surfaces);
    set_l2(2, 20, 1, 15);
    set_ready(READY_RANDOM, 85);
    traffic_on = 1;
    fork
      traffic();
    join_none

    // writes and invalidate in traffic
    cycles(100);
    ring_write(SURFACE_MAIN, REGISTER_BASE, alternate[SURFACE_MAIN].base);
    cycles(60);
    ring_write(SURFACE_ODD, REGISTER_CLEAR, random.next32());
    cycles(60);
    ring_write(SURFACE_MAIN, REGISTER_PITCH, 32'hFFFF_F018);
    cycles(60);
    ring_write(SURFACE_ODD, REGISTER_SIZE, {2'b11, 14'd20, 2'b11, 14'd40});
    cycles(60);
    ring_queue.push_back(write_packet(SURFACE_MAIN, REGISTER_BASE, 32'h1234_5678, 0));
    ring_queue.push_back(write_packet(SURFACE_MAIN, REGISTER_BASE, 32'h1234_5678, 7));
    ring_write(SURFACE_ODD, 6, 32'hDEAD_BEEF);
    ring_write(SURFACE_ODD, 5, 32'hDEAD_BEEF);
    ring_wait();
    cycles(60);
    ring_invalidate();
    cycles(100);
    ring_write(SURFACE_MAIN, REGISTER_CLEAR, random.next32());
    ring_invalidate();
    cycles(60);
    ring_write(SURFACE_MAIN, REGISTER_BASE, target[SURFACE_MAIN].base);
    ring_write(SURFACE_MAIN, REGISTER_PITCH, {20'd0, target[SURFACE_MAIN].pitch});
    ring_write(SURFACE_ODD, REGISTER_SIZE, size_word(target[SURFACE_ODD]));
    cycles(200);

    // finding R7, packets during a core reset
    fork
      core_reset(600);
    join_none
    while (core_low < 4) cycles(1);
    ring_write(SURFACE_MAIN, REGISTER_BASE, alternate[SURFACE_MAIN].base, 0);
    ring_write(SURFACE_ODD, REGISTER_CLEAR, random.next32(), 0);
    ring_invalidate(0);
    ring_wait();
    if (rst_n !== 1'b0) fail("core reset ended before the ring packets came back");
    while (rst_n !== 1'b1) cycles(1);
    cycles(400);

    // finding R8, ring reset in mid-packet
    traffic_on = 0;
    drain();
    send(0, 5, 5);
    drain();
    ring_write(SURFACE_SETS, REGISTER_CLEAR, 32'h0BAD_0BAD, 0);
    while (ring_words_driven < 2) ring_cycles(1);
    ring_reset(5, 1);
    ring_invalidate(0);
    ring_wait();
    // invalidate at the first allowed edge, so tile 0 is fetched again
    send(SURFACE_MAIN, 40, 40, 0, FLAG_MUST_FETCH);
    send(SURFACE_SETS, 0, 0);
    drain();
    reprogram(surfaces);

    // finding R14
    clear_color_write();
    clear_fill_across_ring_reset(surfaces);

    // words while a packet is held
    ring_words_while_held();

    // ring reset in traffic
    traffic_on = 1;
    fork
      traffic();
    join_none
    cycles(150);
    ring_reset(4, 0);
    cycles(300);
    reprogram(surfaces);
    cycles(300);
    traffic_on = 0;
    drain();
    for (int i = 0; i < 100; i++) send_walk(SURFACE_MAIN, 1);
    drain();
    if (first_edge_packets < 1) fail("no packet was sent at the first allowed ring edge");

    // all registers of all sixteen surfaces, twice
    set_ready(READY_RANDOM, 90);
    all_surfaces(2, 300);
  endtask

  task automatic test_resets();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD};
    configure(surfaces);

    // core reset in traffic
    for (int round = 0; round < 3; round++) begin
      int holds[3] = '{4, 6, 11};
      set_l2(8, 30, 4, 30);
      set_ready(round == 1 ? READY_LOW : READY_RANDOM, 60);
      for (int i = 0; i < 60; i++) send_walk(stimulus.chance(50) ? SURFACE_MAIN : SURFACE_ODD, 2);
      cycles(stimulus.between(40, 120));
      fork
        core_reset(holds[round]);
      join_none
      while (core_low < 4) cycles(1);
      send_walk(SURFACE_MAIN);
      while (rst_n !== 1'b1) cycles(1);
      set_ready(READY_HIGH);
      drain();
    end
    if (accepted_at_release < 3) fail($sformatf("only %0d requests taken at the first accepting edge", accepted_at_release));

    // ring reset in traffic
    for (int round = 0; round < 2; round++) begin
      set_ready(READY_RANDOM, 80);
      for (int i = 0; i < 80; i++) send_walk(stimulus.chance(50) ? SURFACE_MAIN : SURFACE_ODD, 1);
      cycles(stimulus.between(20, 60));
      ring_reset(4 + round, round);
      drain();
      reprogram(surfaces);
      for (int i = 0; i < 40; i++) send_walk(SURFACE_MAIN, 1);
      drain();
    end

    // quiet ring reset, zero descriptors and the first allowed packet edge
    set_ready(READY_HIGH);
    fork
      ring_reset(6, 0);
    join_none
    while (ring_low < 6) cycles(1);
    send(SURFACE_MAIN, 33, 71);
    drain();
    hold_requests = 1;
    send(SURFACE_ODD, 7, 7);
    while (ring_rst_n !== 1'b1) cycles(1);
    hold_requests = 0;
    ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, 32'h600D_F00D));
    ring_wait();
    drain();
    if (first_edge_packets < 1) fail("no packet was sent at the first allowed ring edge");
    reprogram(surfaces);
    for (int i = 0; i < 60; i++) send_walk(SURFACE_ODD, 1);
    drain();
  endtask

  task automatic test_sets();
    int surfaces[$] = '{SURFACE_SETS, SURFACE_MAIN, SURFACE_SPREAD};
    longint accepted_before;
    configure(surfaces);
    set_l2(2, 12, 1, 8);
    set_ready(READY_HIGH);

    // finding R4, first request after each reset and after an invalidate
    send_inside(SURFACE_SETS, 3, 3);
    send_inside(SURFACE_SETS, 6, 5);
    drain();
    hold_requests = 1;
    send_inside(SURFACE_SETS, 3, 3, 0, FLAG_MUST_FETCH);
    fork
      core_reset(5);
    join_none
    while (core_low < 4) cycles(1);
    hold_requests = 0;
    drain();
    ring_invalidate();
    send_inside(SURFACE_SETS, 6, 5, 0, FLAG_MUST_FETCH);
    drain();
    ring_reset(4, 0);
    send(SURFACE_SETS, 9, 9);
    drain();
    reprogram(surfaces);
    send_inside(SURFACE_SETS, 7, 7);
    drain();

    // every way of set 0 pinned
    ring_invalidate();
    send_inside(SURFACE_SETS, 1, 1);
    drain();
    set_ready(READY_LOW);
    for (int i = 0; i < 8; i++) send_inside(SURFACE_SETS, 1, 1);
    send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 12, 0);
    cycles(60);
    accepted_before = accepted_count;
    send_inside(SURFACE_SETS, 0, 4);
    for (int i = 0; i < 40; i++) send_inside(SURFACE_SETS, 1, 1);
    cycles(300);
    if (accepted_count - accepted_before > 16)
      fail($sformatf("%0d footprints accepted behind a footprint that has no free way", accepted_count - accepted_before));
    set_ready(READY_HIGH);
    drain();

    // R5 counterexample, one fill for three footprints
    ring_invalidate();
    set_l2(20, 20, 1, 1);
    for (int round = 0; round < 3; round++) begin
      int tx = 2 + 4 * round;
      logic [31:0] tile_address = target[SURFACE_SETS].base + 16 * 5 + tx;
      int opens_before = group_opens.exists(tile_address) ? group_opens[tile_address] : 0;
      for (int i = 0; i < 3; i++) send_inside(SURFACE_SETS, tx, 5);
      drain();
      if (!group_opens.exists(tile_address) || group_opens[tile_address] != opens_before + 1)
        fail($sformatf("tile %08h: %0d fills for three footprints on it", tile_address,
                       group_opens.exists(tile_address) ? group_opens[tile_address] - opens_before : 0));
    end

    // finding R5, new tile every other footprint
    ring_invalidate();
    set_l2(25, 35, 5, 10);
    for (int u = 0; u < 124; u += 4) send(SURFACE_SETS, u, 42);
    for (int k = 0; k < 12; k++) begin
      int tx = stimulus.between(0, 15);
      int ty = stimulus.between(0, 15);
      send_inside(SURFACE_SETS, tx, ty);
      send_inside(SURFACE_SETS, (tx + 5) % 16, (ty + 3) % 16);
      send_inside(SURFACE_SETS, tx, ty);
      send_inside(SURFACE_SETS, (tx + 5) % 16, (ty + 3) % 16);
    end
    for (int u = 4; u < 120; u += 8) begin
      send(SURFACE_SETS, u, 90);
      send(SURFACE_SETS, u + 4, 98);
      send(SURFACE_SETS, u + 4, 90);
    end
    drain();

    // every way of every metadata set filled, then hit
    // The tiles of a pass share four tag sets, so the later passes miss in the tags and look every sector up again.
    ring_invalidate();
    set_l2(1, 6, 1, 6);
    set_ready(READY_HIGH);
    for (int pass = 0; pass < 3; pass++) begin
      longint meta_before = meta_requests;
      for (int k = 0; k < 16; k++)
        for (int j = 0; j < 4; j++) send_inside(SURFACE_SPREAD, pass % 2, k + 16 * j);
      drain();
      if (pass > 0 && meta_requests != meta_before)
        fail($sformatf("pass %0d over 64 metadata sectors, four in each metadata set, made %0d metadata requests, not 0",
                       pass, meta_requests - meta_before));
    end

    // metadata sets churn: six metadata sectors in each of the sixteen metadata sets
    for (int pass = 0; pass < 2; pass++)
      for (int j = 0; j < 6; j++)
        for (int k = 0; k < 16; k++) send_inside(SURFACE_SPREAD, pass, k + 16 * j);
    for (int i = 0; i < 200; i++) send_inside(SURFACE_SPREAD, stimulus.below(2), stimulus.below(96));
    drain();

    // deep references: one line held by a hundred waiting footprints while a fifth tile of its
    // set waits for a way
    send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 12, 0);
    send_inside(SURFACE_SETS, 1, 1);
    drain();
    set_ready(READY_LOW);
    accepted_before = accepted_count;
    for (int i = 0; i < 8; i++) send_inside(SURFACE_SETS, 1, 1);
    for (int i = 0; i < 100; i++) send_inside(SURFACE_SETS, 0, 0);
    send_inside(SURFACE_SETS, 4, 0);
    send_inside(SURFACE_SETS, 8, 0);
    send_inside(SURFACE_SETS, 12, 0);
    send_inside(SURFACE_SETS, 0, 4);
    for (int i = 0; i < 4; i++) send_inside(SURFACE_SETS, 1, 1);
    wait_accepted(accepted_before, 112);
    cycles(150);
    set_ready(READY_PERIODIC, 100, 1, 3);
    drain();
    set_ready(READY_HIGH);

    // every line of every set pinned, two of each four with deep reference counts
    set_l2(1, 4, 1, 4);
    for (int set = 0; set < 16; set++) begin
      int a = set % 4;
      int b = set / 4;
      int xs[4] = '{a, a + 4, a + 8, a};
      int ys[4] = '{b, b, b, b + 4};
      for (int round = 0; round < 2; round++) begin
        longint mark;
        for (int t = 0; t < 4; t++) send_inside(SURFACE_SETS, xs[t], ys[t]);
        send_inside(SURFACE_SETS, (a + 1) % 16, b);
        drain();
        set_ready(READY_LOW);
        mark = accepted_count;
        for (int i = 0; i < 8; i++) send_inside(SURFACE_SETS, (a + 1) % 16, b);
        for (int t = 0; t < 4; t++)
          for (int i = 0; i < (t / 2 == round ? 40 : 5); i++) send_inside(SURFACE_SETS, xs[t], ys[t]);
        if (round == 0) send_inside(SURFACE_SETS, a + 12, b);
        else send_inside(SURFACE_SETS, a + 4, b + 4);
        for (int i = 0; i < 6; i++) send_inside(SURFACE_SETS, (a + 1) % 16, b);
        wait_accepted(mark, 99);
        cycles(80);
        set_ready(READY_PERIODIC, 100, 2, 3);
        drain();
      end
    end
    set_ready(READY_HIGH);

    // a way with no reference is allocatable at once: with three lines of a set held, a new
    // tile takes the fourth and nothing behind it stalls
    for (int set = 0; set < 16; set++) begin
      int a = set % 4;
      int b = set / 4;
      int xs[4] = '{a, a + 4, a + 8, a};
      int ys[4] = '{b, b, b, b + 4};
      for (int free_tile = 0; free_tile < 4; free_tile++) begin
        longint mark;
        for (int t = 0; t < 4; t++) send_inside(SURFACE_SETS, xs[t], ys[t]);
        send_inside(SURFACE_SETS, (a + 1) % 16, b);
        drain();
        set_ready(READY_LOW);
        mark = accepted_count;
        for (int i = 0; i < 8; i++) send_inside(SURFACE_SETS, (a + 1) % 16, b);
        for (int t = 0; t < 4; t++)
          if (t != free_tile) for (int i = 0; i < 3; i++) send_inside(SURFACE_SETS, xs[t], ys[t]);
        send_inside(SURFACE_SETS, a + 4, b + 4);
        for (int i = 0; i < 20; i++) send_inside(SURFACE_SETS, (a + 1) % 16, b);
        wait_accepted(mark, 38, 200);
        set_ready(READY_HIGH);
        drain();
      end
    end

    // finding R17
    hit_reference_forwarding();

    // replacement churn
    set_l2(1, 15, 1, 10);
    set_ready(READY_RANDOM, 70);
    for (int i = 0; i < 300; i++) begin
      int tiles_x[6] = '{1, 5, 9, 13, 1, 5};
      int tiles_y[6] = '{2, 2, 2, 2, 6, 6};
      int pick = stimulus.below(6);
      send_inside(SURFACE_SETS, tiles_x[pick], tiles_y[pick], stimulus.chance(80) ? 0 : 3);
    end
    drain();
    set_ready(READY_HIGH);

    // directed replacement-order case
    replacement_order();
  endtask

  task automatic test_random();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD, SURFACE_HUGE, SURFACE_HIGH, SURFACE_WRAP, SURFACE_SETS,
                        SURFACE_FILLS, SURFACE_SPREAD};
    for (int s = 9; s < 16; s++) begin
      target[s] = random_descriptor(s);
      surfaces.push_back(s);
    end
    configure(surfaces);
    for (int phase = 0; phase < 6; phase++) begin
      set_l2(stimulus.between(1, 5), stimulus.between(5, 50), stimulus.between(1, 5), stimulus.between(5, 60));
      set_ready(READY_RANDOM, stimulus.between(40, 100));
      for (int i = 0; i < 350; i++) begin
        int pick = stimulus.below(20);
        if (pick < 7) send_walk(SURFACE_MAIN, 2);
        else if (pick < 10) send_walk(SURFACE_SETS, 2);
        else if (pick < 13) send_walk(SURFACE_FILLS, 2);
        else if (pick < 15) send_random(SURFACE_ODD, 2);
        else if (pick < 16) send_random(SURFACE_HUGE, 2);
        else if (pick < 17) send_random(SURFACE_HIGH, 2);
        else if (pick < 18) send_random(stimulus.chance(50) ? SURFACE_WRAP : SURFACE_SPREAD, 2);
        else if (stimulus.chance(10)) send(0, stimulus.between(0, 99), stimulus.between(0, 99));
        else send_random(stimulus.between(9, 15), 2);
      end
      cycles(stimulus.between(100, 300));
      case (stimulus.below(4))
        0: ring_invalidate();
        1: ring_write(SURFACE_MAIN, REGISTER_BASE, stimulus.chance(50) ? alternate[SURFACE_MAIN].base :
                      target[SURFACE_MAIN].base);
        2: ring_write(SURFACE_ODD, REGISTER_CLEAR, stimulus.next32());
        default: ring_write(SURFACE_MAIN, REGISTER_PITCH, stimulus.chance(50) ? 32'd24 : 32'd16);
      endcase
      if (seed % 2 == 0 && phase == 2) begin
        cycles(stimulus.between(50, 200));
        core_reset(stimulus.between(4, 9));
      end
      if (seed % 2 == 0 && phase == 4) begin
        cycles(stimulus.between(50, 200));
        ring_reset(stimulus.between(4, 7), 0);
        drain();
        reprogram(surfaces);
      end
      drain();
    end
  endtask

  // release 1.1 cases
  // The cases are lists of steps that run_steps carries out, so that each task is called from one place. Every
  // call of a task is compiled inline, and the bench grows with each one.

  localparam int STEP_READ = 0;
  localparam int STEP_HIT = 1;
  localparam int STEP_REFETCH = 2;
  localparam int STEP_KEPT = 3;
  localparam int STEP_TEXELS = 4;
  localparam int STEP_WRITE = 5;
  localparam int STEP_INVALIDATE = 6;
  localparam int STEP_CONFIGURE = 7;
  localparam int STEP_CORE_RESET = 8;
  localparam int STEP_RING_RESET = 9;
  localparam int STEP_REWRITE = 10;
  localparam int STEP_DRAIN_WRITE = 11;
  localparam int STEP_BUSY_RING_RESET = 12;
  localparam int STEP_HELD_RING_RESET = 13;
  localparam int STEP_RESET_WRITE = 14;
  localparam int STEP_TILE = 15;
  localparam int STEP_REWRITE_TILE = 16;
  localparam int STEP_IMAGE = 17;
  localparam int STEP_MARK = 18;
  localparam int STEP_SECTORS = 19;
  localparam int STEP_APPLY_EDGE = 20;

  typedef struct {
    int kind;
    string label;
    int surface;
    int tx;
    int ty;
    logic [31:0] value;
    logic [7:0] flags;
  } step_t;

  step_t steps[$];

  function automatic void add_step(int kind, string label, int surface = 0, int tx = 0, int ty = 0,
                                   logic [31:0] value = 0, logic [7:0] flags = 8'h00);
    step_t step;
    step.kind = kind;
    step.label = label;
    step.surface = surface;
    step.tx = tx;
    step.ty = ty;
    step.value = value;
    step.flags = flags;
    steps.push_back(step);
  endfunction

  function automatic void step_read(int surface, int tx, int ty);
    add_step(STEP_READ, "", surface, tx, ty);
  endfunction

  function automatic void step_write(int surface, int number, logic [31:0] value);
    add_step(STEP_WRITE, "", surface, number, 0, value);
  endfunction

  // one footprint inside tile (tx, ty), the same texels each time
  function automatic void send_tile(int surface, int tx, int ty, logic [7:0] flags = 8'h00);
    send(surface, 8 * tx + 2, 8 * ty + 3, 0, flags);
  endfunction

  task automatic read_tile(int surface, int tx, int ty, logic [7:0] flags = 8'h00);
    drain();
    probe_clear();
    send_tile(surface, tx, ty, FLAG_PROBE | flags);
    drain();
  endtask

  // A hit is answered hit_edges after it is accepted and makes no l2 request.
  task automatic expect_hit(string label, int surface, int tx, int ty, logic [7:0] flags);
    longint requests_before;
    drain();
    requests_before = l2_requests;
    read_tile(surface, tx, ty, flags);
    if (l2_requests != requests_before)
      fail($sformatf("%s: surface %0d tile (%0d, %0d) made %0d l2 requests, expected a hit", label, surface, tx, ty,
                     l2_requests - requests_before));
    if (probes_seen(1, label) && probe_loaded[0] - probe_accepted[0] != hit_edges)
      fail($sformatf("%s: surface %0d tile (%0d, %0d) answered in %0d edges, expected a hit in %0d", label, surface,
                     tx, ty, probe_loaded[0] - probe_accepted[0], hit_edges));
  endtask

  // A refetch is a miss that requests the tile unless it is cleared, and that uses metadata requested since the last
  // event that dropped the metadata entries.
  task automatic expect_refetch(string label, int surface, int tx, int ty, logic [7:0] flags);
    descriptor_t d = applied[surface];
    footprint_t place = place_footprint(d, 8 * tx + 2, 8 * ty + 3);
    logic [31:0] tile_address = place[0].tile_address;
    logic [34:0] meta = metadata_sector(d, place[0].tile_index);
    int code = model.metadata_code(d, place[0].tile_index);
    longint bound;
    read_tile(surface, tx, ty, flags);
    bound = meta_epoch_edge > meta_bound ? meta_epoch_edge : meta_bound;
    if (!probes_seen(1, label)) return;
    if (probe_loaded[0] - probe_accepted[0] <= hit_edges)
      fail($sformatf("%s: surface %0d tile (%0d, %0d) answered in %0d edges, expected a refetch", label, surface, tx,
                     ty, probe_loaded[0] - probe_accepted[0]));
    if (code != CODE_CLEARED && (!tile_last_request.exists(tile_address) ||
                                 tile_last_request[tile_address] < probe_accepted[0]))
      fail($sformatf("%s: tile %08h not fetched again", label, tile_address));
    if (!meta_last_request.exists(meta) || meta_last_request[meta] < bound)
      fail($sformatf("%s: tile %08h filled without requesting metadata sector %09h since edge %0d", label,
                     tile_address, meta, bound));
  endtask

  // a line that release 1.1 keeps and release 1.0 drops
  task automatic expect_kept(string label, int surface, int tx, int ty, logic [7:0] flags = 8'h00);
    if (invalidate_all) expect_refetch(label, surface, tx, ty, flags);
    else expect_hit(label, surface, tx, ty, flags);
  endtask

  function automatic void expect_texels(string label, logic [31:0] value);
    if (probe_texels.size() != 1) return;
    for (int k = 0; k < 4; k++)
      if (probe_texels[0][32*k +: 32] !== value)
        fail($sformatf("%s: texels %s, expected all %08h", label, texel_text(probe_texels[0]), value));
  endfunction

  // surface 2 written at BASE, META and CLEAR: surface 1 keeps its tiles, surface 2 refetches its own
  function automatic void other_surface_writes();
    logic [31:0] values[3] = '{target[SURFACE_ODD].base, target[SURFACE_ODD].meta, 32'h1F2E_3D4C};
    int numbers[3] = '{REGISTER_BASE, REGISTER_META, REGISTER_CLEAR};
    add_step(STEP_INVALIDATE, "");
    step_read(SURFACE_MAIN, 4, 8);
    step_read(SURFACE_MAIN, 5, 9);
    step_read(SURFACE_ODD, 0, 0);
    step_read(SURFACE_ODD, 4, 2);
    foreach (numbers[i]) begin
      string label = $sformatf("write to register %0d of surface %0d", numbers[i], SURFACE_ODD);
      step_write(SURFACE_ODD, numbers[i], values[i]);
      add_step(STEP_KEPT, label, SURFACE_MAIN, 4, 8);
      add_step(STEP_KEPT, label, SURFACE_MAIN, 5, 9);
      add_step(STEP_REFETCH, label, SURFACE_ODD, 0, 0);
    end
    add_step(STEP_REFETCH, "new clear color", SURFACE_ODD, 4, 2);
    add_step(STEP_TEXELS, "new clear color", 0, 0, 0, values[2]);
    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
  endfunction

  // SIZE, PITCH and registers 5 to 7 of surface 1 keep its tiles, also those that a narrower size leaves outside
  function automatic void own_size_pitch_writes();
    descriptor_t d = target[SURFACE_MAIN];
    add_step(STEP_INVALIDATE, "");
    step_read(SURFACE_MAIN, 0, 0);
    step_read(SURFACE_MAIN, 1, 0);
    step_read(SURFACE_MAIN, 4, 8);
    step_read(SURFACE_MAIN, 5, 9);
    step_write(SURFACE_MAIN, REGISTER_SIZE, {2'b00, d.height_m1, 2'b00, 14'd63});
    add_step(STEP_KEPT, "narrower SIZE", SURFACE_MAIN, 4, 8);
    step_write(SURFACE_MAIN, REGISTER_SIZE, {2'b00, d.height_m1, 2'b00, 14'd31});
    step_read(SURFACE_MAIN, 5, 9);
    step_write(SURFACE_MAIN, REGISTER_SIZE, size_word(d));
    add_step(STEP_KEPT, "SIZE narrowed past the tile and back", SURFACE_MAIN, 5, 9);
    step_write(SURFACE_MAIN, REGISTER_PITCH, 32'd24);
    add_step(STEP_KEPT, "new PITCH, row 0", SURFACE_MAIN, 0, 0);
    step_read(SURFACE_MAIN, 4, 8);
    step_write(SURFACE_MAIN, REGISTER_PITCH, {20'd0, d.pitch});
    add_step(STEP_KEPT, "PITCH written back", SURFACE_MAIN, 4, 8);
    step_write(SURFACE_MAIN, 5, 32'hFFFF_FFFF);
    step_write(SURFACE_MAIN, 7, 32'h0000_0001);
    add_step(STEP_KEPT, "registers 5 and 7", SURFACE_MAIN, 1, 0);
  endfunction

  // CLEAR, BASE and META of a surface drop its own tiles, which come back under the new descriptor. The moved tiles
  // are ones whose texels differ between the two bases, so that the scoreboard tells the bases apart.
  function automatic void own_descriptor_writes();
    logic [31:0] blue = 32'hFFFF_0000;
    descriptor_t moved_to = target[SURFACE_MAIN];
    int xs[$];
    int ys[$];
    moved_to.base = alternate[SURFACE_MAIN].base;
    for (int ty = 8; ty < 12; ty++)
      for (int tx = 4; tx < 8; tx++) begin
        footprint_t old_place = place_footprint(target[SURFACE_MAIN], 8 * tx + 2, 8 * ty + 3);
        footprint_t new_place = place_footprint(moved_to, 8 * tx + 2, 8 * ty + 3);
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit cleared;
        bit old_specified;
        bit new_specified;
        model.texel_value(target[SURFACE_MAIN], old_place[0], old_value, cleared, old_specified);
        model.texel_value(moved_to, new_place[0], new_value, cleared, new_specified);
        if (old_specified && new_specified && old_value != new_value && xs.size() < 2) begin
          xs.push_back(tx);
          ys.push_back(ty);
        end
      end
    if (xs.size() < 2) fail("bench: fewer than two window tiles differ between the two bases");
    add_step(STEP_INVALIDATE, "");
    step_read(SURFACE_ODD, 4, 2);
    foreach (xs[i]) step_read(SURFACE_MAIN, xs[i], ys[i]);
    step_write(SURFACE_ODD, REGISTER_CLEAR, blue);
    add_step(STEP_REFETCH, "CLEAR written", SURFACE_ODD, 4, 2);
    add_step(STEP_TEXELS, "CLEAR written", 0, 0, 0, blue);
    step_write(SURFACE_MAIN, REGISTER_BASE, moved_to.base);
    foreach (xs[i]) add_step(STEP_REFETCH, "BASE moved", SURFACE_MAIN, xs[i], ys[i]);
    step_write(SURFACE_MAIN, REGISTER_META, target[SURFACE_MAIN].meta);
    add_step(STEP_REFETCH, "META written with its own value", SURFACE_MAIN, xs[0], ys[0]);
    step_write(SURFACE_MAIN, REGISTER_BASE, target[SURFACE_MAIN].base);
    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
  endfunction

  // Tiles and metadata of surface 7 are rewritten with the cache idle, and then a CLEAR write is applied. Tile 3
  // turns from compressed to cleared, 21 from cleared to compressed, 22 keeps raw with new rows, 23 from reserved to
  // compressed and 0 keeps compressed with new sectors.
  int rewritten_tiles[5] = '{3, 21, 22, 23, 0};
  int rewritten_codes[5] = '{CODE_CLEARED, 2, CODE_RAW, 5, 3};

  function automatic void rewrite_memory();
    descriptor_t d = target[SURFACE_FILLS];
    foreach (rewritten_tiles[i])
      builder.tile(d.meta, 22'(rewritten_tiles[i]), d.base + rewritten_tiles[i], rewritten_codes[i], 0);
    model.forget_tiles();
  endfunction

  function automatic void rewritten_memory();
    logic [31:0] color = 32'h8040_2010;
    add_step(STEP_INVALIDATE, "");
    foreach (rewritten_tiles[i]) step_read(SURFACE_FILLS, rewritten_tiles[i] % 16, rewritten_tiles[i] / 16);
    add_step(STEP_REWRITE, "");
    step_write(SURFACE_FILLS, REGISTER_CLEAR, color);
    foreach (rewritten_tiles[i]) begin
      string label = $sformatf("tile %0d rewritten to code %0d", rewritten_tiles[i], rewritten_codes[i]);
      add_step(STEP_REFETCH, label, SURFACE_FILLS, rewritten_tiles[i] % 16, rewritten_tiles[i] / 16);
      if (rewritten_codes[i] == CODE_CLEARED) add_step(STEP_TEXELS, label, 0, 0, 0, color);
    end
    step_write(SURFACE_FILLS, REGISTER_CLEAR, target[SURFACE_FILLS].clear);
  endfunction

  // Surfaces 11 and 12 cover the tiles of surface 6. Whichever missed first owns a line, and only a write to the
  // owner's BASE, META or CLEAR drops it.
  function automatic void shared_tiles();
    int xs[3] = '{1, 13, 6};
    int ys[3] = '{0, 1, 2};
    logic [31:0] red = 32'hFF00_00FF;
    logic [31:0] green = 32'hFF00_FF00;
    add_step(STEP_INVALIDATE, "");
    foreach (xs[i]) add_step(STEP_REFETCH, "first miss of surface 12", SURFACE_SHARER, xs[i], ys[i]);
    foreach (xs[i]) add_step(STEP_HIT, "surface 11 on lines of surface 12", SURFACE_SHARED, xs[i], ys[i]);

    step_write(SURFACE_SHARED, REGISTER_CLEAR, target[SURFACE_SHARED].clear);
    foreach (xs[i]) begin
      add_step(STEP_KEPT, "CLEAR of the reader written", SURFACE_SHARED, xs[i], ys[i]);
      add_step(STEP_HIT, "CLEAR of the reader written", SURFACE_SHARER, xs[i], ys[i]);
    end
    step_write(SURFACE_SHARER, REGISTER_BASE, target[SURFACE_SHARER].base);
    foreach (xs[i]) begin
      add_step(STEP_REFETCH, "BASE of the owner written", SURFACE_SHARED, xs[i], ys[i]);
      add_step(STEP_HIT, "BASE of the owner written", SURFACE_SHARER, xs[i], ys[i]);
    end
    step_write(SURFACE_SHARER, REGISTER_META, target[SURFACE_SHARER].meta);
    foreach (xs[i]) begin
      add_step(STEP_KEPT, "META of the former owner written", SURFACE_SHARER, xs[i], ys[i]);
      add_step(STEP_HIT, "META of the former owner written", SURFACE_SHARED, xs[i], ys[i]);
    end
    step_write(SURFACE_SHARED, REGISTER_CLEAR, target[SURFACE_SHARED].clear);
    foreach (xs[i]) add_step(STEP_REFETCH, "CLEAR of the new owner written", SURFACE_SHARER, xs[i], ys[i]);

    // Tile (13, 1) is cleared. With two clear colors a hit returns the owner's color, against the rule that shared
    // tiles share the clear color, so the scoreboard leaves these texels to the case.
    add_step(STEP_INVALIDATE, "");
    step_write(SURFACE_SHARED, REGISTER_CLEAR, red);
    step_write(SURFACE_SHARER, REGISTER_CLEAR, green);
    add_step(STEP_REFETCH, "owner's color", SURFACE_SHARER, 13, 1);
    add_step(STEP_TEXELS, "owner's color, owner", 0, 0, 0, green);
    add_step(STEP_HIT, "owner's color", SURFACE_SHARED, 13, 1, 0, FLAG_OWNER_TEXELS);
    add_step(STEP_TEXELS, "owner's color, reader", 0, 0, 0, green);
    step_write(SURFACE_SHARED, REGISTER_CLEAR, red);
    add_step(STEP_KEPT, "owner's color, reader's CLEAR written", SURFACE_SHARED, 13, 1, 0, FLAG_OWNER_TEXELS);
    add_step(STEP_TEXELS, "owner's color, reader's CLEAR written", 0, 0, 0, invalidate_all ? red : green);
    step_write(SURFACE_SHARER, REGISTER_CLEAR, green);
    add_step(STEP_REFETCH, "owner's color, owner's CLEAR written", SURFACE_SHARED, 13, 1);
    add_step(STEP_TEXELS, "owner's color, owner's CLEAR written", 0, 0, 0, red);
    add_step(STEP_HIT, "owner's color, new owner", SURFACE_SHARER, 13, 1, 0, FLAG_OWNER_TEXELS);
    add_step(STEP_TEXELS, "owner's color, new owner", 0, 0, 0, red);
    step_write(SURFACE_SHARED, REGISTER_CLEAR, target[SURFACE_SHARED].clear);
    step_write(SURFACE_SHARER, REGISTER_CLEAR, target[SURFACE_SHARER].clear);
  endfunction

  // A CLEAR write to surface 2 arrives while footprints on its cleared tile wait behind a slow miss. Those accepted
  // before req_ready falls read the old color, the rest the new one.
  logic [31:0] drain_colors[2] = '{32'hFF00_00FF, 32'hFFFF_0000};

  task automatic write_during_drain();
    longint mark;
    int sent_before;
    longint fall_edge;
    int waited = 0;
    int reads[2] = '{0, 0};
    set_l2(60, 60, 1, 1);
    probe_clear();
    mark = accepted_count;
    send_tile(SURFACE_MAIN, 6, 10);
    for (int i = 0; i < 40; i++) begin
      send_tile(SURFACE_ODD, 4, 2, FLAG_PROBE);
      send_tile(SURFACE_MAIN, 4, 8);
    end
    wait_accepted(mark, 2);
    sent_before = ring_sent;
    ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, drain_colors[1]));
    while (ring_sent == sent_before) cycles(1);
    while (req_ready === 1'b1 && waited < 2000) begin
      cycles(1);
      waited += 1;
    end
    fall_edge = core_edge + 1;
    drain();
    set_l2(4, 12, 1, 8);
    if (!probes_seen(40, "write during a drain")) return;
    foreach (probe_texels[i]) begin
      int state = probe_accepted[i] < fall_edge ? 0 : 1;
      for (int k = 0; k < 4; k++)
        if (probe_texels[i][32*k +: 32] !== drain_colors[state])
          fail($sformatf("write during a drain: footprint accepted at edge %0d, req_ready fell at edge %0d, read %s",
                         probe_accepted[i], fall_edge, texel_text(probe_texels[i])));
      reads[state] += 1;
    end
    $display("note: write during a drain: %0d footprints accepted before req_ready fell at edge %0d, %0d after",
             reads[0], fall_edge, reads[1]);
    if (reads[0] == 0 || reads[1] == 0) fail("write during a drain: the write did not fall between footprints");
  endtask

  function automatic void drain_write();
    add_step(STEP_INVALIDATE, "");
    step_write(SURFACE_ODD, REGISTER_CLEAR, drain_colors[0]);
    step_read(SURFACE_ODD, 4, 2);
    step_read(SURFACE_MAIN, 4, 8);
    step_read(SURFACE_MAIN, 5, 9);
    add_step(STEP_DRAIN_WRITE, "");
    add_step(STEP_KEPT, "write during a drain", SURFACE_MAIN, 5, 9);
    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
  endfunction

  // A slow miss keeps the cache busy across a ring reset, so that the flush and a write sent at the first allowed
  // ring edge are applied at the same edge.
  task automatic busy_ring_reset();
    set_l2(150, 150, 1, 1);
    send_tile(SURFACE_MAIN, 6, 9);
    while (beats.size() == 0) cycles(1);
    ring_reset(4, 0);
    ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear));
    while (ring_high_clk == 0) cycles(1);
    drain();
    set_l2(4, 12, 1, 8);
    $display("note: ring reset around a write: released at edge %0d, flushed at edge %0d", ring_release_edge,
             flush_edge);
  endtask

  // a write held in the ring node at the ring reset is dropped
  task automatic held_ring_reset();
    set_l2(100, 100, 1, 1);
    send_tile(SURFACE_MAIN, 7, 9);
    while (beats.size() == 0) cycles(1);
    ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, 32'h0BAD_0BAD));
    while (!(ring_busy && ring_words_driven == 3)) ring_cycles(1);
    ring_reset(4, 0);
    drain();
    set_l2(4, 12, 1, 8);
  endtask

  // Surface 13 has zero BASE, META and CLEAR, so that programming it after a ring reset writes only SIZE and PITCH
  // and drops nothing. Its tiles can then be refetched only through the flush.
  function automatic void ring_resets_around_writes();
    add_step(STEP_INVALIDATE, "");
    step_read(SURFACE_ZERO, 1, 0);
    step_read(SURFACE_ZERO, 2, 0);
    step_write(SURFACE_ZERO, REGISTER_SIZE, size_word(target[SURFACE_ZERO]));
    add_step(STEP_KEPT, "SIZE of surface 13 written", SURFACE_ZERO, 1, 0);
    add_step(STEP_RING_RESET, "", 0, 4);
    add_step(STEP_CONFIGURE, "");
    add_step(STEP_REFETCH, "ring reset after a write", SURFACE_ZERO, 1, 0);
    add_step(STEP_REFETCH, "ring reset after a write", SURFACE_ZERO, 2, 0);

    // before an applied write, which then drops nothing of surface 13
    add_step(STEP_RING_RESET, "", 0, 5);
    add_step(STEP_CONFIGURE, "");
    add_step(STEP_REFETCH, "ring reset before a write", SURFACE_ZERO, 2, 0);
    step_read(SURFACE_ODD, 0, 0);
    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
    add_step(STEP_KEPT, "ring reset before a write", SURFACE_ZERO, 2, 0);
    add_step(STEP_REFETCH, "ring reset before a write", SURFACE_ODD, 0, 0);

    step_read(SURFACE_ZERO, 1, 0);
    add_step(STEP_BUSY_RING_RESET, "");
    add_step(STEP_CONFIGURE, "");
    add_step(STEP_REFETCH, "ring reset around a write", SURFACE_ZERO, 1, 0);

    step_read(SURFACE_ZERO, 2, 0);
    add_step(STEP_HELD_RING_RESET, "");
    add_step(STEP_CONFIGURE, "");
    add_step(STEP_REFETCH, "packet dropped by a ring reset", SURFACE_ZERO, 2, 0);
    add_step(STEP_REFETCH, "packet dropped by a ring reset", SURFACE_ODD, 4, 2);
  endfunction

  // the write is applied while the core is in reset and comes back before the reset ends
  task automatic reset_write(int surface, int number, logic [31:0] value);
    fork
      core_reset(400);
    join_none
    while (core_low < 4) cycles(1);
    ring_write(surface, number, value);
    if (rst_n !== 1'b0) fail("core reset ended before the write came back");
    while (rst_n !== 1'b1) cycles(1);
  endtask

  function automatic void core_resets_around_writes();
    logic [31:0] blue = 32'hFFFF_0000;
    add_step(STEP_INVALIDATE, "");
    step_read(SURFACE_MAIN, 4, 8);
    step_read(SURFACE_ODD, 0, 0);
    add_step(STEP_CORE_RESET, "", 0, 5);
    step_write(SURFACE_ODD, REGISTER_SIZE, size_word(target[SURFACE_ODD]));
    add_step(STEP_REFETCH, "core reset before a write", SURFACE_MAIN, 4, 8);
    add_step(STEP_REFETCH, "core reset before a write", SURFACE_ODD, 0, 0);
    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
    add_step(STEP_KEPT, "core reset before a write", SURFACE_MAIN, 4, 8);

    step_read(SURFACE_ODD, 0, 0);
    step_write(SURFACE_ODD, REGISTER_SIZE, size_word(target[SURFACE_ODD]));
    add_step(STEP_KEPT, "SIZE written before a core reset", SURFACE_ODD, 0, 0);
    add_step(STEP_CORE_RESET, "", 0, 6);
    add_step(STEP_REFETCH, "core reset after a write", SURFACE_MAIN, 4, 8);
    add_step(STEP_REFETCH, "core reset after a write", SURFACE_ODD, 0, 0);

    step_read(SURFACE_ODD, 4, 2);
    add_step(STEP_RESET_WRITE, "", SURFACE_ODD, REGISTER_CLEAR, 0, blue);
    add_step(STEP_REFETCH, "write during a core reset", SURFACE_ODD, 4, 2);
    add_step(STEP_TEXELS, "write during a core reset", 0, 0, 0, blue);
    add_step(STEP_REFETCH, "write during a core reset", SURFACE_MAIN, 4, 8);
    step_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
  endfunction

  // contract at the ring through a rewrite

  // every register, zero or not
  function automatic void step_program(int surface);
    descriptor_t d = target[surface];
    step_write(surface, REGISTER_BASE, d.base);
    step_write(surface, REGISTER_SIZE, size_word(d));
    step_write(surface, REGISTER_PITCH, {20'd0, d.pitch});
    step_write(surface, REGISTER_META, d.meta);
    step_write(surface, REGISTER_CLEAR, d.clear);
  endfunction

  // The tile index comes from (tx, ty) and PITCH, not from a footprint, so that it holds for a surface narrowed off
  // the tile.
  function automatic void place_tile(int surface, int tx, int ty, int code);
    descriptor_t d = applied[surface];
    logic [31:0] index = ty * int'(d.pitch) + tx;
    builder.tile(d.meta, index[21:0], d.base + index, code, 0);
    model.forget_tiles();
  endfunction

  // texels of the footprint that read_tile sends, from the model
  function automatic logic [127:0] footprint_image(int surface, int tx, int ty);
    descriptor_t d = applied[surface];
    footprint_t place = place_footprint(d, 8 * tx + 2, 8 * ty + 3);
    logic [127:0] image;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value;
      bit cleared;
      bit specified;
      model.texel_value(d, place[k], value, cleared, specified);
      image[32*k +: 32] = value;
    end
    return image;
  endfunction

  logic [127:0] image_before_rewrite;
  bit image_rewritten;

  function automatic void rewrite_tile(int surface, int tx, int ty, int code);
    image_before_rewrite = footprint_image(surface, tx, ty);
    image_rewritten = 1;
    place_tile(surface, tx, ty, code);
    if (footprint_image(surface, tx, ty) == image_before_rewrite)
      fail($sformatf("bench: rewrite of tile (%0d, %0d) of surface %0d left its image unchanged", tx, ty, surface));
  endfunction

  function automatic void expect_image(string label, int surface, int tx, int ty);
    logic [127:0] image = footprint_image(surface, tx, ty);
    if (probe_texels.size() != 1) return;
    if (image_rewritten && probe_texels[0] === image_before_rewrite)
      fail($sformatf("%s: surface %0d tile (%0d, %0d) returned the image from before the rewrite, %s", label, surface,
                     tx, ty, texel_text(probe_texels[0])));
    else if (probe_texels[0] !== image)
      fail($sformatf("%s: surface %0d tile (%0d, %0d) returned %s, expected %s", label, surface, tx, ty,
                     texel_text(probe_texels[0]), texel_text(image)));
    image_rewritten = 0;
  endfunction

  longint marked_sectors;

  function automatic void expect_sectors(string label, int count);
    longint sectors = (l2_requests - meta_requests) - marked_sectors;
    if (sectors != count)
      fail($sformatf("%s: %0d tile sectors requested, expected %0d", label, sectors, count));
  endfunction

  // Surfaces 3 and 4 read raw tile 201 at (1, 0), and 3 owns its line. A SIZE write narrows 3 off the tile and
  // drops nothing, so 4 still hits. The tile is rewritten, and both surfaces, the narrowed one included, get a CLEAR
  // write with their own color before 4 reads the tile again.
  function automatic void contract_narrowed_owner();
    descriptor_t narrowed = target[SURFACE_NARROWED];
    string label = "contract after a narrowing";
    narrowed.width_m1 = 7;
    add_step(STEP_INVALIDATE, "");
    step_program(SURFACE_NARROWED);
    step_program(SURFACE_READER);
    add_step(STEP_TILE, "", SURFACE_READER, 1, 0, CODE_RAW);
    add_step(STEP_REFETCH, {label, ", owner's miss"}, SURFACE_NARROWED, 1, 0);
    add_step(STEP_HIT, {label, ", reader on the owner's line"}, SURFACE_READER, 1, 0);
    step_write(SURFACE_NARROWED, REGISTER_SIZE, size_word(narrowed));
    add_step(STEP_KEPT, {label, ", owner narrowed off the tile"}, SURFACE_READER, 1, 0);
    add_step(STEP_REWRITE_TILE, "", SURFACE_READER, 1, 0, CODE_RAW);
    step_write(SURFACE_READER, REGISTER_CLEAR, target[SURFACE_READER].clear);
    if (!skip_contract) step_write(SURFACE_NARROWED, REGISTER_CLEAR, target[SURFACE_NARROWED].clear);
    add_step(STEP_REFETCH, {label, ", reader after the rewrite"}, SURFACE_READER, 1, 0);
    add_step(STEP_IMAGE, {label, ", reader after the rewrite"}, SURFACE_READER, 1, 0);
  endfunction

  // Surface 9 reads compressed tile 30A at (2, 1) and is retired. BASE and META of surface 10 move it onto the
  // memory of 9, and 10 hits on the line that 9 owns. The tile is rewritten raw, and the contract takes a CLEAR write
  // to both surfaces, the retired one included.
  function automatic void contract_retired_surface();
    descriptor_t retired = target[SURFACE_RETIRED];
    string label = "contract after a rebind";
    add_step(STEP_INVALIDATE, "");
    step_program(SURFACE_RETIRED);
    step_program(SURFACE_REBOUND);
    add_step(STEP_TILE, "", SURFACE_RETIRED, 2, 1, 4);
    add_step(STEP_REFETCH, {label, ", retired surface's miss"}, SURFACE_RETIRED, 2, 1);
    step_write(SURFACE_REBOUND, REGISTER_BASE, retired.base);
    step_write(SURFACE_REBOUND, REGISTER_META, retired.meta);
    add_step(STEP_KEPT, {label, ", rebound surface on the retired surface's line"}, SURFACE_REBOUND, 2, 1);
    add_step(STEP_REWRITE_TILE, "", SURFACE_REBOUND, 2, 1, CODE_RAW);
    step_write(SURFACE_REBOUND, REGISTER_CLEAR, target[SURFACE_REBOUND].clear);
    if (!skip_contract) step_write(SURFACE_RETIRED, REGISTER_CLEAR, retired.clear);
    add_step(STEP_REFETCH, {label, ", rebound surface after the rewrite"}, SURFACE_REBOUND, 2, 1);
    add_step(STEP_IMAGE, {label, ", rebound surface after the rewrite"}, SURFACE_REBOUND, 2, 1);
  endfunction

  // apply edge

  // clear colors of the trials, written in turn
  logic [31:0] apply_colors[2] = '{32'hFF30_60C0, 32'hFFC0_6030};

  // A CLEAR write of surface 2 on an idle cache, and two footprints back to back on its cleared tile, presented a
  // chosen number of edges after the packet's last ring word. The packet is applied at the first edge at which the
  // cache is idle. With nothing in the cache that is the edge at which req_ready falls, so the first footprint
  // reads the new color if it is accepted there and the old one if it is accepted earlier. A footprint accepted at
  // that edge behind another one finds the cache busy and reads the old color. The edge is known only afterwards and
  // its distance from the ring word moves with the phase of the two clocks, so each trial moves the offset toward it.
  task automatic apply_edge_trials();
    int offset[2] = '{0, 0};
    int trials = 0;
    int early = 0;
    int exact = 0;
    int busy = 0;
    int late = 0;
    int color = 0;
    ring_write(SURFACE_ODD, REGISTER_CLEAR, apply_colors[0]);
    while (trials < 40 && (early == 0 || exact == 0 || late == 0)) begin
      longint fall = -1;
      longint rise = -1;
      int waited = 0;
      int phase;
      drain();
      probe_clear();
      trials += 1;
      color = 1 - color;
      ring_queue.push_back(write_packet(SURFACE_ODD, REGISTER_CLEAR, apply_colors[color]));
      while (!(ring_busy && ring_words_driven == 3)) cycles(1);
      phase = int'(ring_last_word_edge % 2);
      while ((waited <= offset[phase] || ring_busy || expected.size() > 0 || presenting) && waited < 2000) begin
        if (waited == offset[phase]) begin
          send_tile(SURFACE_ODD, 4, 2, FLAG_PROBE);
          send_tile(SURFACE_ODD, 4, 2, FLAG_PROBE);
        end
        cycles(1);
        waited += 1;
        if (fall < 0 && req_ready === 1'b0) fall = core_edge;
        else if (fall >= 0 && rise < 0 && req_ready === 1'b1) rise = core_edge;
      end
      drain();
      if (!probes_seen(2, "apply edge")) break;
      if (fall < 0) begin
        fail("apply edge: req_ready did not fall for the write");
        break;
      end
      foreach (probe_accepted[i]) begin
        longint accepted = probe_accepted[i];
        bit fresh = accepted > fall || (accepted == fall && i == 0);
        logic [31:0] wanted = apply_colors[fresh ? color : 1 - color];
        string place;
        if (accepted < fall) begin
          place = "before";
          early += 1;
        end else if (accepted == fall && i == 0) begin
          place = "at";
          exact += 1;
        end else if (accepted == fall) begin
          place = "busy";
          busy += 1;
        end else begin
          place = "after";
          late += 1;
        end
        if (probe_texels[i] !== {4{wanted}})
          fail($sformatf("apply edge: footprint %0d accepted at edge %0d (%s), req_ready fell at %0d and rose at %0d, read %s, expected the %s color %08h",
                         i, accepted, place, fall, rise, texel_text(probe_texels[i]), fresh ? "new" : "old", wanted));
        if (trace || place == "at" || (place == "after" && i == 1 && probe_accepted[0] == fall))
          $display("note: apply edge: footprint %0d accepted at edge %0d (%s), req_ready fell at %0d and rose at %0d, read %08h (%s color)",
                   i, accepted, place, fall, rise, probe_texels[i][31:0], fresh ? "new" : "old");
      end
      if (probe_accepted[0] <= fall) offset[phase] += 1;
      else if (offset[phase] > 0) offset[phase] -= 1;
    end
    $display("note: apply edge: %0d trials, %0d footprints accepted before the edge at which req_ready fell, %0d at it on an idle cache, %0d at it behind another, %0d after it",
             trials, early, exact, busy, late);
    if (exact == 0 || early == 0 || late == 0)
      fail($sformatf("apply edge: %0d trials placed %0d footprints before the apply edge, %0d at it and %0d after it",
                     trials, early, exact, late));
    ring_write(SURFACE_ODD, REGISTER_CLEAR, target[SURFACE_ODD].clear);
  endtask

  // Surface 14 (BASE 600, pitch 2) places tile 601 at (1, 0) in set 1, surface 15 (BASE 601, pitch 1) at (0, 0) in
  // set 0. The tile is compressed in one sector, so each fill requests one sector.
  function automatic void split_sets();
    string label = "one tile in two sets";
    add_step(STEP_INVALIDATE, "");
    step_program(SURFACE_PITCH_TWO);
    step_program(SURFACE_PITCH_ONE);

    // Both surfaces read one metadata sector, at nibbles 0 and 1. The second write leaves the sector that both read.
    add_step(STEP_TILE, "", SURFACE_PITCH_ONE, 0, 0, 1);
    add_step(STEP_TILE, "", SURFACE_PITCH_TWO, 1, 0, 1);
    add_step(STEP_MARK, "");
    add_step(STEP_REFETCH, {label, ", surface 14"}, SURFACE_PITCH_TWO, 1, 0);
    add_step(STEP_IMAGE, {label, ", surface 14"}, SURFACE_PITCH_TWO, 1, 0);
    add_step(STEP_REFETCH, {label, ", surface 15"}, SURFACE_PITCH_ONE, 0, 0);
    add_step(STEP_IMAGE, {label, ", surface 15"}, SURFACE_PITCH_ONE, 0, 0);
    add_step(STEP_SECTORS, {label, ", both fills"}, 0, 0, 0, 2);
    add_step(STEP_HIT, {label, ", surface 14 again"}, SURFACE_PITCH_TWO, 1, 0);
    add_step(STEP_HIT, {label, ", surface 15 again"}, SURFACE_PITCH_ONE, 0, 0);
    step_write(SURFACE_PITCH_TWO, REGISTER_CLEAR, target[SURFACE_PITCH_TWO].clear);
    add_step(STEP_KEPT, {label, ", CLEAR of 14, line of 15"}, SURFACE_PITCH_ONE, 0, 0);
    add_step(STEP_REFETCH, {label, ", CLEAR of 14, line of 14"}, SURFACE_PITCH_TWO, 1, 0);
    add_step(STEP_IMAGE, {label, ", CLEAR of 14, line of 14"}, SURFACE_PITCH_TWO, 1, 0);
    step_write(SURFACE_PITCH_ONE, REGISTER_CLEAR, target[SURFACE_PITCH_ONE].clear);
    add_step(STEP_KEPT, {label, ", CLEAR of 15, line of 14"}, SURFACE_PITCH_TWO, 1, 0);
    add_step(STEP_REFETCH, {label, ", CLEAR of 15, line of 15"}, SURFACE_PITCH_ONE, 0, 0);
    add_step(STEP_IMAGE, {label, ", CLEAR of 15, line of 15"}, SURFACE_PITCH_ONE, 0, 0);
  endfunction

  task automatic run_steps(int surfaces[$]);
    foreach (steps[i]) begin
      step_t step = steps[i];
      int kind = step.kind;
      if (kind == STEP_KEPT) kind = invalidate_all ? STEP_REFETCH : STEP_HIT;
      case (kind)
        STEP_READ: read_tile(step.surface, step.tx, step.ty);
        STEP_HIT: expect_hit(step.label, step.surface, step.tx, step.ty, step.flags);
        STEP_REFETCH: expect_refetch(step.label, step.surface, step.tx, step.ty, step.flags);
        STEP_TEXELS: expect_texels(step.label, step.value);
        STEP_WRITE: ring_write(step.surface, step.tx, step.value);
        STEP_INVALIDATE: ring_invalidate();
        STEP_CONFIGURE: configure(surfaces);
        STEP_CORE_RESET: core_reset(step.tx);
        STEP_RING_RESET: begin
          ring_reset(step.tx, 0);
          drain();
        end
        STEP_REWRITE: rewrite_memory();
        STEP_DRAIN_WRITE: write_during_drain();
        STEP_BUSY_RING_RESET: busy_ring_reset();
        STEP_HELD_RING_RESET: held_ring_reset();
        STEP_RESET_WRITE: reset_write(step.surface, step.tx, step.value);
        STEP_TILE: place_tile(step.surface, step.tx, step.ty, int'(step.value));
        STEP_REWRITE_TILE: rewrite_tile(step.surface, step.tx, step.ty, int'(step.value));
        STEP_IMAGE: expect_image(step.label, step.surface, step.tx, step.ty);
        STEP_MARK: marked_sectors = l2_requests - meta_requests;
        STEP_SECTORS: expect_sectors(step.label, int'(step.value));
        STEP_APPLY_EDGE: apply_edge_trials();
        default: fail($sformatf("bench: step kind %0d", kind));
      endcase
    end
    steps.delete();
  endtask

  function automatic descriptor_t rebind_descriptor(logic [31:0] base, int pitch, logic [31:0] meta);
    descriptor_t d = '0;
    d.base = base;
    d.width_m1 = 63;
    d.height_m1 = 15;
    d.pitch = pitch[11:0];
    d.meta = meta;
    d.clear = random.next32();
    return d;
  endfunction

  task automatic test_surfaces();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD, SURFACE_FILLS, SURFACE_SHARED, SURFACE_SHARER, SURFACE_ZERO};
    descriptor_t zero = '0;
    zero.width_m1 = 31;
    zero.height_m1 = 7;
    zero.pitch = 4;
    target[SURFACE_SHARED] = target[SURFACE_SETS];
    target[SURFACE_SHARER] = target[SURFACE_SETS];
    target[SURFACE_ZERO] = zero;
    target[SURFACE_NARROWED] = rebind_descriptor(32'h0000_0200, 8, 32'h0020_0000);
    target[SURFACE_READER] = target[SURFACE_NARROWED];
    target[SURFACE_RETIRED] = rebind_descriptor(32'h0000_0300, 8, 32'h0030_0000);
    target[SURFACE_REBOUND] = rebind_descriptor(32'h0000_0380, 8, 32'h0038_0000);
    target[SURFACE_REBOUND].clear = target[SURFACE_RETIRED].clear;
    target[SURFACE_PITCH_TWO] = rebind_descriptor(32'h0000_0600, 2, 32'h0060_0000);
    target[SURFACE_PITCH_TWO].width_m1 = 15;
    target[SURFACE_PITCH_TWO].height_m1 = 7;
    target[SURFACE_PITCH_ONE] = target[SURFACE_PITCH_TWO];
    target[SURFACE_PITCH_ONE].base = 32'h0000_0601;
    target[SURFACE_PITCH_ONE].pitch = 1;
    target[SURFACE_PITCH_ONE].width_m1 = 7;

    // tile 1 raw, so that surface 13 reads two raw tiles at addresses 1 and 2
    builder.tile(32'd0, 22'd1, 32'd1, CODE_RAW, 0);
    model.forget_tiles();

    configure(surfaces);
    set_l2(4, 12, 1, 8);
    set_ready(READY_HIGH);
    other_surface_writes();
    own_size_pitch_writes();
    own_descriptor_writes();
    rewritten_memory();
    shared_tiles();
    drain_write();
    ring_resets_around_writes();
    core_resets_around_writes();
    contract_narrowed_owner();
    contract_retired_surface();
    add_step(STEP_APPLY_EDGE, "");
    split_sets();
    run_steps(surfaces);
  endtask

  // A hit stream on the window of surface 1 while surface 2 is rebound, all five registers, every REBIND_PERIOD
  // edges. The figure counts responses from the first to the last of the measured window, as the workload's does.
  task automatic test_rebind();
    int surfaces[$] = '{SURFACE_MAIN, SURFACE_ODD};
    descriptor_t layouts[2];
    logic [7:0] flags = invalidate_all ? 8'h00 : FLAG_HIT_PHASE;
    longint start;
    longint next_rebind;
    longint window_start = -1;
    longint window_responses;
    longint window_requests;
    longint window_packets;
    longint first_edge = -1;
    longint measured;
    longint latencies;
    int rebinds = 0;
    int window_rebinds = 0;
    configure(surfaces);
    set_l2(20, 20, 8, 8);
    set_ready(READY_HIGH);
    warm_window();
    isolated_hits(4);
    layouts[0] = target[SURFACE_ODD];
    layouts[1] = random_descriptor(SURFACE_ODD);

    start = core_edge;
    next_rebind = start + REBIND_PERIOD / 2;
    while (core_edge - start < REBIND_WARM + REBIND_WINDOW) begin
      while (send_queue.size() < 4) send_window(0, flags);
      if (core_edge >= next_rebind) begin
        descriptor_t d = layouts[(rebinds + 1) % 2];
        logic [31:0] values[5] = '{d.base, size_word(d), {20'd0, d.pitch}, d.meta, d.clear};
        foreach (values[number]) ring_queue.push_back(write_packet(SURFACE_ODD, number, values[number]));
        rebinds += 1;
        if (window_start >= 0) window_rebinds += 1;
        next_rebind += REBIND_PERIOD;
      end
      if (window_start < 0 && core_edge - start >= REBIND_WARM) begin
        window_start = core_edge;
        window_responses = responses;
        window_requests = l2_requests;
        window_packets = ring_packets_checked;
        latencies = hit_latency_count;
      end
      if (window_start >= 0 && first_edge < 0 && responses > window_responses) first_edge = core_edge;
      cycles(1);
    end
    drain();
    window_responses = responses - window_responses;
    window_requests = l2_requests - window_requests;
    window_packets = ring_packets_checked - window_packets;
    latencies = hit_latency_count - latencies;
    measured = last_response_edge - first_edge + 1;
    $display("note: rebind: %0d responses over %0d edges with %0d rebinds (%0d packets), %0d l2 requests, %0d edges lost per packet",
             window_responses, measured, window_rebinds, window_packets, window_requests,
             (measured - window_responses) / (window_packets > 0 ? window_packets : 1));
    $display("FIGURE rebind_texels_per_kcycle %0d", (4000 * window_responses) / measured);
    if (window_packets != 5 * window_rebinds)
      fail($sformatf("rebind: %0d packets came back in the window, not %0d", window_packets, 5 * window_rebinds));
    if (!invalidate_all && window_requests != 0)
      fail($sformatf("rebind: %0d l2 requests while surface 2 was rebound under a hit stream on surface 1",
                     window_requests));
    if (!invalidate_all && latencies < window_packets)
      fail($sformatf("rebind: %0d hit latencies measured after %0d packets", latencies, window_packets));
  endtask

  initial begin
    logic [63:0] seed_word;
    errors = 0;
    notes = 0;
    test_ready = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 30;
    // repair stages added between tag compare and resolve, each one edge on the hit path
    if (!$value$plusargs("added_stages=%d", added_stages)) added_stages = 0;
    hit_edges = HIT_EDGES + added_stages;
    trace = $test$plusargs("trace");
    invalidate_all = $test$plusargs("invalidate_all");
    if (invalidate_all) $display("note: release 1.0's rule, every applied write drops every line");
    skip_contract = $test$plusargs("skip_contract");
    if (skip_contract) $display("note: contract writes to the narrowed and the retired surface left out");
    ring_period_ns = 5.0;
    clock_high_ps = int'(period_ns * 500.0);
    clock_low_ps = int'(period_ns * 1000.0) - clock_high_ps;
    core_skew_ns = period_ns * 0.15;
    ring_skew_ns = 0.6;
    timeout_ns = 400000;

    // inputs and resets at time zero
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0000;
    req_valid = 1'b0;
    req_surface = '0;
    req_u = '0;
    req_v = '0;
    req_tag = '0;
    rsp_ready = 1'b0;
    l2_req_credit = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // bench state
    seed_word = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) seed_word = seed_word * 31 + 64'(test_name[i]);
    random = new(64'(seed) + 64'h1000);
    stimulus = new(seed_word);
    memory = new(64'h5EED_0000_0000_0000 ^ 64'(seed));
    model = new(memory);
    builder = new(memory, random);
    for (int s = 0; s < 16; s++) begin
      applied[s] = '0;
      proposed[s] = '0;
      walk_u[s] = 0;
      walk_v[s] = 0;
      seen_count[s] = 0;
    end
    packet_pending = 0;
    pending_invalidate = 0;
    pending_window = 0;
    window_counter = 0;
    ring_busy = 0;
    ring_words_driven = 0;
    ring_last_word_edge = 0;
    ring_start_edge = 0;
    ring_returned_count = 0;
    ring_sent = 0;
    ring_back = 0;
    ring_dropped = 0;
    seen_sent = 0;
    seen_back = 0;
    seen_dropped = 0;
    ring_garbage_armed = 0;
    ring_stray = '0;
    ring_stray_left = 0;
    ring_edge = 0;
    ring_low = 0;
    ring_high = 0;
    ring_reset_acted = 0;
    ring_packets_checked = 0;
    presenting = 0;
    idle_left = 0;
    hold_requests = 0;
    accepted_count = 0;
    accepted_now = 0;
    req_tag_held = 0;
    rsp_mode = READY_HIGH;
    rsp_percent = 100;
    rsp_on = 1;
    rsp_period = 2;
    previous_rsp_valid = 0;
    previous_rsp_ready = 0;
    previous_rsp_texel = '0;
    previous_rsp_tag = '0;
    rsp_load_edge = 0;
    last_transfer_edge = 0;
    last_ready_low_edge = 0;
    last_progress_edge = 0;
    responses = 0;
    core_edge = 0;
    core_low = 0;
    core_high = 0;
    last_hold = 0;
    core_reset_acted = 0;
    release_checks = 0;
    ring_low_clk = 0;
    ring_high_clk = 0;
    ring_window_until = -1;
    ring_release_edge = 0;
    flush_pending = 0;
    flush_exact = 0;
    ring_ready_failed = 0;
    flush_edge = 0;
    flush_checks = 0;
    flush_timed = 0;
    last_response_edge = 0;
    request_waits = 0;
    stale = 0;
    l2_loose = 0;
    credits = L2_CREDITS;
    last_beat_ready = 0;
    driving_beat = 0;
    driving_credit = 0;
    credit_hold = 0;
    l2_requests = 0;
    meta_requests = 0;
    l2_requests_since_reset = 0;
    meta_epoch_edge = 0;
    meta_bound = 0;
    invalidate_send_edge = 0;
    epoch = 0;
    hit_latency_max = -1;
    hit_latency_count = 0;
    decode_latency_max = -1;
    decode_latency_count = 0;
    decode_skipped = 0;
    r1_checks = 0;
    hit_phase_first = 0;
    hit_phase_last = 0;
    hit_phase_responses = 0;
    chain_previous_valid = 0;
    chain_previous_load = 0;
    chain_previous_clean = 0;
    accepted_at_release = 0;
    first_edge_packets = 0;
    must_fetch_checks = 0;
    texel_checks = 0;
    traffic_on = 0;
    set_l2(1, 1, 1, 1);

    self_test();
    build_memory();
    test_ready = 1;

    // release both resets
    repeat (6) @(posedge clk);
    wait (ring_low >= 5);
    @(posedge ring_clk);
    #(ring_skew_ns / 4.0);
    ring_rst_n = 1'b1;
    cycles(3);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    cycles(8);

    case (test_name)
      "workload": test_workload();
      "fills": test_fills();
      "footprints": test_footprints();
      "backpressure": test_backpressure();
      "l2": test_l2();
      "ring": test_ring();
      "resets": test_resets();
      "sets": test_sets();
      "random": test_random();
      "surfaces": test_surfaces();
      "rebind": test_rebind();
      default: fail({"unknown test ", test_name});
    endcase
    drain();

    // fills left incomplete
    foreach (group_count[tile_address])
      fail($sformatf("fill of tile %08h stopped after %0d sectors", tile_address, group_count[tile_address]));
    if (ring_packets_checked == 0) fail("no ring packet came back");

    $display("run %s seed %0d: %0d requests, %0d responses (%0d with texels compared), %0d l2 requests, %0d ring packets, %0d edges",
             test_name, seed, accepted_count, responses, texel_checks, l2_requests, ring_packets_checked, core_edge);
    $display("checked: %0d reset releases, %0d R1 orderings, %0d decode latencies (%0d not measured), %0d hit latencies, %0d refetches, %0d flushes after a ring reset (%0d timed exactly)",
             release_checks, r1_checks, decode_latency_count, decode_skipped, hit_latency_count, must_fetch_checks,
             flush_checks, flush_timed);
    if (hit_latency_count > 0) $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (decode_latency_count > 0) $display("FIGURE decode_latency_cycles %0d", decode_latency_max);
    $display("FIGURE decode_beats %0d", BEATS);
    if (test_name == "workload" && hit_latency_count == 0) fail("no hit latency measured");
    if (errors > 0) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
