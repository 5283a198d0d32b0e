// The metadata cache as built and a changed copy side by side, under one fill sequencer and one set of
// configuration registers. The fill sequencer hears the original alone, which holds because the proof shows that the
// copy answers alike at every step.
module metadata_lookup_proof
  import texel_cache_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                config_reset,

  // ring side of the handshake
  input  logic                                request,
  input  logic [3:0]                          packet_op,
  input  logic [3:0]                          packet_surface,
  input  logic [2:0]                          packet_register,
  input  logic [31:0]                         packet_data,

  // rest of the cache
  input  logic                                hit_idle,
  input  logic [3:0]                          miss_valid,
  input  logic [3:0][LINE_BITS-1:0]           miss_line,
  input  logic [3:0][TILE_ADDR_BITS-1:0]      miss_tile_addr,
  input  logic [3:0][TILE_INDEX_BITS-1:0]     miss_tile_index,
  input  logic [3:0]                          miss_surface,
  input  logic                                l2_req_credit,
  input  logic                                l2_rsp_valid,
  input  logic [SECTOR_BITS-1:0]              l2_rsp_data,
  input  logic [STAGING_SLOTS-1:0]            slot_free,
  input  logic [STAGING_SLOTS-1:0]            slot_full,
  input  logic                                decoder_busy
);

  localparam int ENTRIES = META_SETS * META_WAYS;

  // global clock of the proof steps, one clock edge a step
  wire formal_clock;

  logic                                acknowledge;
  logic                                cfg_drain;
  logic                                cfg_invalidate;
  logic [SURFACES-1:0][31:0]           cfg_base;
  logic [SURFACES-1:0][13:0]           cfg_width_m1;
  logic [SURFACES-1:0][13:0]           cfg_height_m1;
  logic [SURFACES-1:0][11:0]           cfg_pitch;
  logic [SURFACES-1:0][31:0]           cfg_meta;
  logic [SURFACES-1:0][31:0]           cfg_clear;

  logic                                miss_ready;
  logic                                fill_idle;
  logic                                l2_req_valid;
  logic [SECTOR_ADDR_BITS-1:0]         l2_req_addr;
  logic                                lookup_valid;
  logic [SECTOR_ADDR_BITS-1:0]         lookup_sector;
  logic [5:0]                          lookup_nibble;
  logic                                fetch_grant;
  logic                                landing_meta;
  logic [STAGING_SLOTS-1:0]            landing_slot;
  logic [STAGING_SLOTS-1:0]            slot_reserve;
  logic                                beat_valid;
  logic                                beat_raw;
  logic                                beat_decode;
  logic                                beat_first;
  logic                                beat_last;
  logic [2:0]                          beat_index;
  logic [LINE_BITS-1:0]                beat_line;
  logic [3:0]                          beat_surface;
  logic [STAGING_SLOTS-1:0]            beat_release;

  logic                                original_result_valid;
  logic [3:0]                          original_result_code;
  logic                                original_fetch_valid;
  logic                                mutant_result_valid;
  logic [3:0]                          mutant_result_code;
  logic                                mutant_fetch_valid;

  config_registers u_config_registers (
    .clk(clk),
    .reset(config_reset),
    .scan_en(1'b0),
    .request(request),
    .acknowledge(acknowledge),
    .packet_op(packet_op),
    .packet_surface(packet_surface),
    .packet_register(packet_register),
    .packet_data(packet_data),
    .core_reset(core_reset),
    .hit_idle(hit_idle),
    .fill_idle(fill_idle),
    .cfg_drain(cfg_drain),
    .cfg_invalidate(cfg_invalidate),
    .cfg_base(cfg_base),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_pitch(cfg_pitch),
    .cfg_meta(cfg_meta),
    .cfg_clear(cfg_clear)
  );

  fill_sequencer u_fill_sequencer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(1'b0),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_tile_addr(miss_tile_addr),
    .miss_tile_index(miss_tile_index),
    .miss_surface(miss_surface),
    .miss_ready(miss_ready),
    .fill_idle(fill_idle),
    .cfg_meta(cfg_meta),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .lookup_valid(lookup_valid),
    .lookup_sector(lookup_sector),
    .lookup_nibble(lookup_nibble),
    .result_valid(original_result_valid),
    .result_code(original_result_code),
    .fetch_valid(original_fetch_valid),
    .fetch_grant(fetch_grant),
    .landing_meta(landing_meta),
    .landing_slot(landing_slot),
    .slot_reserve(slot_reserve),
    .slot_free(slot_free),
    .slot_full(slot_full),
    .beat_valid(beat_valid),
    .beat_raw(beat_raw),
    .beat_decode(beat_decode),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_index(beat_index),
    .beat_line(beat_line),
    .beat_surface(beat_surface),
    .beat_release(beat_release),
    .decoder_busy(decoder_busy)
  );

  metadata_cache u_original (
    .clk(clk),
    .reset(core_reset),
    .scan_en(1'b0),
    .cfg_invalidate(cfg_invalidate),
    .lookup_valid(lookup_valid),
    .lookup_sector(lookup_sector),
    .lookup_nibble(lookup_nibble),
    .result_valid(original_result_valid),
    .result_code(original_result_code),
    .fetch_valid(original_fetch_valid),
    .fetch_grant(fetch_grant),
    .landing_meta(landing_meta),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data)
  );

  metadata_cache_mutant u_mutant (
    .clk(clk),
    .reset(core_reset),
    .scan_en(1'b0),
    .cfg_invalidate(cfg_invalidate),
    .lookup_valid(lookup_valid),
    .lookup_sector(lookup_sector),
    .lookup_nibble(lookup_nibble),
    .result_valid(mutant_result_valid),
    .result_code(mutant_result_code),
    .fetch_valid(mutant_fetch_valid),
    .fetch_grant(fetch_grant),
    .landing_meta(landing_meta),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data)
  );

  // clock and start
  localparam logic [7:0] START_STEPS = 8'd5;

  logic first = 1'b1;
  logic clk_before;
  logic rising;
  logic [7:0] start_steps = '0;
  logic [$bits(miss_valid) + $bits(miss_line) + $bits(miss_tile_addr) + $bits(miss_tile_index) + $bits(miss_surface)
         + $bits(l2_rsp_data) + 6:0] core_inputs, core_inputs_before;

  assign core_inputs = {core_reset, config_reset, hit_idle, miss_valid, miss_line, miss_tile_addr, miss_tile_index,
                        miss_surface, l2_req_credit, l2_rsp_valid, l2_rsp_data, decoder_busy};
  assign rising = !first && clk && !clk_before;

  always_ff @(posedge formal_clock) begin
    first <= 1'b0;
    clk_before <= clk;
    core_inputs_before <= core_inputs;
    if (start_steps != 8'hFF) start_steps <= start_steps + 8'd1;
  end

  // Both resets are held for the first steps, and the clock has one edge a step. The core inputs come from
  // registers in the cache, so they change only with a rising edge. The ring side is free at every step.
  always_comb begin
    if (!first) assume (clk != clk_before);
    if (!first && !rising) assume (core_inputs == core_inputs_before);
    if (start_steps < START_STEPS) assume (core_reset && config_reset);
  end

  // misses within miss_ready
  // The tag stage shows new misses only when miss_ready was high in the cycle before, and only as many as fit
  // beside those it showed then.
  logic [2:0] miss_count;
  logic [2:0] miss_count_before;
  logic miss_ready_before;

  assign miss_count = 3'(miss_valid[0]) + 3'(miss_valid[1]) + 3'(miss_valid[2]) + 3'(miss_valid[3]);

  always_ff @(posedge clk) begin
    miss_count_before <= miss_count;
    miss_ready_before <= miss_ready;
  end

  always_comb begin
    if (start_steps >= START_STEPS && miss_count != 0)
      assume (miss_ready_before && 4'(miss_count_before) + 4'(miss_count) <= 4'd4);
  end

  // same power-up state
  always_comb begin
    if (first) begin
      assume (u_mutant.state == u_original.state);
      assume (u_mutant.ram_read == u_original.ram_read);
      assume (u_mutant.ram_write == u_original.ram_write);
      assume (u_mutant.result_valid == u_original.result_valid);
      assume (u_mutant.fetch_valid == u_original.fetch_valid);
      assume (u_mutant.buffer_capture == u_original.buffer_capture);
      assume (u_mutant.buffer_entry == u_original.buffer_entry);
      assume (u_mutant.entry_valid == u_original.entry_valid);
      assume (u_mutant.plru == u_original.plru);
      assume (u_mutant.set_tag == u_original.set_tag);
      assume (u_mutant.set_valid == u_original.set_valid);
      assume (u_mutant.set_plru == u_original.set_plru);
      assume (u_mutant.way_q == u_original.way_q);
      assume (u_mutant.ram_address == u_original.ram_address);
      assume (u_mutant.line_buffer == u_original.line_buffer);
      assume (u_mutant.result_code == u_original.result_code);
      assume (u_mutant.u_buffer_gate.u_cell.open_q == u_original.u_buffer_gate.u_cell.open_q);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_start
    always_comb begin
      if (first) begin
        assume (u_mutant.g_entry[e].tag_q == u_original.g_entry[e].tag_q);
        assume (u_mutant.g_entry[e].u_gate.u_cell.open_q == u_original.g_entry[e].u_gate.u_cell.open_q);
      end
    end
  end

  // one macro image
  always_comb assume (u_mutant.ram_read_data == u_original.ram_read_data);

  // what the fill sequencer and the macro see
  always_comb begin
    if (start_steps >= START_STEPS) begin
      assert (mutant_result_valid == original_result_valid);
      assert (mutant_result_code == original_result_code);
      assert (mutant_fetch_valid == original_fetch_valid);
      assert (u_mutant.ram_enable == u_original.ram_enable);
      if (u_original.ram_enable) begin
        assert (u_mutant.ram_write == u_original.ram_write);
        assert (u_mutant.ram_address == u_original.ram_address);
        assert (u_mutant.line_buffer == u_original.line_buffer);
      end
    end
  end

  // invariants that carry the induction
  logic original_idle;
  logic original_compare;

  assign original_idle = u_original.state == 3'd0;
  assign original_compare = u_original.state == 3'd1;

  always_comb begin
    if (start_steps >= START_STEPS) begin
      assert (u_mutant.state == u_original.state);
      assert (u_mutant.ram_read == u_original.ram_read);
      assert (u_mutant.ram_write == u_original.ram_write);
      assert (u_mutant.buffer_capture == u_original.buffer_capture);
      assert (u_mutant.buffer_entry == u_original.buffer_entry);
      assert (u_mutant.entry_valid == u_original.entry_valid);
      assert (u_mutant.plru == u_original.plru);
      assert (u_mutant.set_tag == u_original.set_tag);
      assert (u_mutant.set_valid == u_original.set_valid);
      assert (u_mutant.set_plru == u_original.set_plru);
      assert (u_mutant.line_buffer == u_original.line_buffer);

      // macro reads in the read state, writes in the landing state
      if (u_original.ram_read) assert (u_original.state == 3'd2);
      if (u_original.ram_write) assert (u_original.state == 3'd6);
      assert (u_original.buffer_capture == (u_original.state == 3'd3));
      assert (u_original.fetch_valid == (u_original.state == 3'd5));

      // the way and address hold still from the compare to the end of the lookup
      if (!original_idle && !original_compare) begin
        assert (u_mutant.way_q == u_original.way_q);
        assert (u_mutant.ram_address == u_original.ram_address);
        assert (u_original.way_q == (u_original.hit ? u_original.hit_way : u_original.victim_way));
        assert (u_original.ram_address == {u_original.lookup_set, u_original.way_q});
      end

      // the set registers follow the tags of the looked-up set
      if (!original_idle) begin
        for (int w = 0; w < META_WAYS; w++) begin
          assert (u_original.set_tag[w] == u_original.entry_tag[{u_original.lookup_set, 2'(w)}]);
          assert (u_original.set_valid[w] == u_original.entry_valid[{u_original.lookup_set, 2'(w)}]);
        end
        assert (u_original.set_plru == u_original.plru[u_original.lookup_set]);
        assert (u_fill_sequencer.lookup_busy && !u_fill_sequencer.lookup_base);
      end

      // a lookup is one pulse from an idle cache, and no invalidate meets it
      if (lookup_valid) assert (original_idle && u_fill_sequencer.lookup_busy && !u_fill_sequencer.lookup_base);
      if (u_fill_sequencer.lookup_base) assert (original_idle && !lookup_valid && u_fill_sequencer.lookup_busy);
      if (cfg_invalidate) assert (original_idle && !lookup_valid);

      // queue pointers
      assert (4'(u_fill_sequencer.lookup_pointer - u_fill_sequencer.write_pointer)
              <= 4'(u_fill_sequencer.tail - u_fill_sequencer.write_pointer));
      assert (4'(u_fill_sequencer.tail - u_fill_sequencer.write_pointer) <= 4'd8);
      if (u_fill_sequencer.lookup_busy) assert (u_fill_sequencer.lookup_pointer != u_fill_sequencer.tail);
      if (fill_idle) assert (u_fill_sequencer.tail == u_fill_sequencer.write_pointer);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_tags
    always_comb begin
      if (start_steps >= START_STEPS) assert (u_mutant.g_entry[e].tag_q == u_original.g_entry[e].tag_q);
    end
  end

endmodule
