module texel_cache
  import texel_cache_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_surface,
  input  logic [13:0]  req_u,
  input  logic [13:0]  req_v,
  input  logic [15:0]  req_tag,

  // response
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_texel,
  output logic [15:0]  rsp_tag,

  // l2 request
  output logic         l2_req_valid,
  output logic [34:0]  l2_req_addr,
  input  logic         l2_req_credit,

  // l2 response
  input  logic         l2_rsp_valid,
  input  logic [255:0] l2_rsp_data,

  // ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // resets
  logic core_reset_n;
  logic core_reset;
  logic request_reset_n;
  logic ring_reset_n;
  logic ring_reset;
  logic config_reset_n;
  logic config_reset;

  // configuration
  logic [SURFACES-1:0][TILE_ADDR_BITS-1:0] cfg_base;
  logic [SURFACES-1:0][COORD_BITS-1:0] cfg_width_m1;
  logic [SURFACES-1:0][COORD_BITS-1:0] cfg_height_m1;
  logic [SURFACES-1:0][11:0] cfg_pitch;
  logic [SURFACES-1:0][31:0] cfg_meta;
  logic [SURFACES-1:0][TEXEL_BITS-1:0] cfg_clear;
  logic cfg_drain;
  logic cfg_invalidate;
  logic cfg_drop;
  logic [3:0] cfg_drop_surface;
  logic hit_idle;
  logic fill_idle;

  // ring handshake
  logic ring_request;
  logic ring_acknowledge;
  logic [3:0] packet_op;
  logic [3:0] packet_surface;
  logic [2:0] packet_register;
  logic [31:0] packet_data;

  // lookup
  logic lookup_valid;
  logic lookup_step_x;
  logic lookup_step_y;
  logic [3:0][TILE_ADDR_BITS-1:0] lookup_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0] lookup_tile_index;
  logic [1:0][1:0] lookup_tile_x_low;
  logic [1:0][1:0] lookup_tile_y_low;
  logic [3:0][3:0] lookup_subset_select;
  logic [1:0][2:0] lookup_texel_x;
  logic [1:0][2:0] lookup_texel_y;
  logic [3:0] lookup_surface;
  logic [REQ_TAG_BITS-1:0] lookup_tag;
  logic tag_stall;

  // fifo entries
  logic entry_valid;
  logic [3:0][LINE_BITS-1:0] entry_line;
  logic [1:0][2:0] entry_texel_x;
  logic [1:0][2:0] entry_texel_y;
  logic [REQ_TAG_BITS-1:0] entry_tag;
  logic fifo_read_ready;
  logic fifo_read_valid;
  logic [3:0][LINE_BITS-1:0] fifo_read_line;
  logic [1:0][2:0] fifo_read_texel_x;
  logic [1:0][2:0] fifo_read_texel_y;
  logic [REQ_TAG_BITS-1:0] fifo_read_tag;

  // bank reads and response
  logic [LINES-1:0] line_valid;
  logic read_valid;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][7:0] read_row;
  logic [1:0][2:0] read_texel_x;
  logic [1:0][1:0] read_texel_y;
  logic [REQ_TAG_BITS-1:0] read_tag;
  logic [BANKS-1:0][2*TEXEL_BITS-1:0] bank_data;
  logic response_taken;
  logic [3:0] release_valid;
  logic [3:0][LINE_BITS-1:0] release_line;

  // misses
  logic [3:0] miss_valid;
  logic [3:0][LINE_BITS-1:0] miss_line;
  logic [3:0][TILE_ADDR_BITS-1:0] miss_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0] miss_tile_index;
  logic [3:0] miss_surface;
  logic miss_ready;

  // metadata
  logic metadata_lookup_valid;
  logic [SECTOR_ADDR_BITS-1:0] metadata_lookup_sector;
  logic [5:0] metadata_lookup_nibble;
  logic metadata_result_valid;
  logic [3:0] metadata_result_code;
  logic metadata_fetch_valid;
  logic metadata_fetch_grant;
  logic landing_meta;

  // staging
  logic [STAGING_SLOTS-1:0] landing_slot;
  logic [STAGING_SLOTS-1:0] slot_reserve;
  logic [STAGING_SLOTS-1:0] slot_release;
  logic [STAGING_SLOTS-1:0] slot_free;
  logic [STAGING_SLOTS-1:0] slot_full;
  logic [STAGING_SLOTS-1:0][SECTOR_BITS-1:0] staging_window;

  // decode beats
  logic beat_valid;
  logic beat_raw;
  logic beat_decode;
  logic beat_first;
  logic beat_last;
  logic [2:0] beat_index;
  logic [LINE_BITS-1:0] beat_line;
  logic [3:0] beat_surface;
  logic [STAGING_SLOTS-1:0] beat_release;
  logic decoder_busy;

  // fill writes
  logic fill_write_valid;
  logic [LINE_BITS-1:0] fill_write_line;
  logic [1:0] fill_write_pair;
  logic [1:0] fill_write_rows;
  logic [15:0][TEXEL_BITS-1:0] fill_write_texels;
  logic fill_done_valid;
  logic [LINE_BITS-1:0] fill_done_line;

  // scan
  // The chains are stitched in the layout, so the inputs have no load here.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // reset synchronizers
  synchronizer #(.WIDTH(1)) u_core_reset_synchronizer (
    .clk(clk),
    .reset(1'b0),
    .d(rst_n),
    .q(core_reset_n)
  );

  // req_ready is the second stage of a synchronizer of its own, so that it falls at the edge at which the core's
  // synchronizer asserts the core reset, and no request is taken at the edge at which the core's registers load
  // their reset values.
  synchronizer_first_stage u_request_reset_synchronizer (
    .clk(clk),
    .d(rst_n),
    .q(request_reset_n)
  );

  synchronizer #(.WIDTH(1)) u_ring_reset_synchronizer (
    .clk(ring_clk),
    .reset(1'b0),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  synchronizer #(.WIDTH(1)) u_config_reset_synchronizer (
    .clk(clk),
    .reset(1'b0),
    .d(ring_rst_n),
    .q(config_reset_n)
  );

  // The two synchronizers can take a falling rst_n at different edges. The core reset then waits for req_ready to
  // fall, which is one edge later, so that it never acts at an edge at which a request is taken.
  assign core_reset = !core_reset_n && !req_ready;
  assign ring_reset = !ring_reset_n;
  assign config_reset = !config_reset_n;

  // ring and configuration
  ring_node u_ring_node (
    .clk(ring_clk),
    .reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .acknowledge(ring_acknowledge),
    .packet_op(packet_op),
    .packet_surface(packet_surface),
    .packet_register(packet_register),
    .packet_data(packet_data)
  );

  config_registers u_config_registers (
    .clk(clk),
    .reset(config_reset),
    .scan_en(scan_en),
    .request(ring_request),
    .acknowledge(ring_acknowledge),
    .packet_op(packet_op),
    .packet_surface(packet_surface),
    .packet_register(packet_register),
    .packet_data(packet_data),
    .core_reset(core_reset),
    .hit_idle(hit_idle),
    .fill_idle(fill_idle),
    .cfg_drain(cfg_drain),
    .cfg_invalidate(cfg_invalidate),
    .cfg_drop(cfg_drop),
    .cfg_drop_surface(cfg_drop_surface),
    .cfg_base(cfg_base),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_pitch(cfg_pitch),
    .cfg_meta(cfg_meta),
    .cfg_clear(cfg_clear)
  );

  // hit path
  address_generator u_address_generator (
    .clk(clk),
    .reset(core_reset),
    .request_reset_n(request_reset_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_surface(req_surface),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .cfg_base(cfg_base),
    .cfg_width_m1(cfg_width_m1),
    .cfg_height_m1(cfg_height_m1),
    .cfg_pitch(cfg_pitch),
    .cfg_drain(cfg_drain),
    .tag_stall(tag_stall),
    .fifo_read_valid(fifo_read_valid),
    .response_taken(response_taken),
    .hit_idle(hit_idle),
    .lookup_valid(lookup_valid),
    .lookup_step_x(lookup_step_x),
    .lookup_step_y(lookup_step_y),
    .lookup_tile_addr(lookup_tile_addr),
    .lookup_tile_index(lookup_tile_index),
    .lookup_tile_x_low(lookup_tile_x_low),
    .lookup_tile_y_low(lookup_tile_y_low),
    .lookup_subset_select(lookup_subset_select),
    .lookup_texel_x(lookup_texel_x),
    .lookup_texel_y(lookup_texel_y),
    .lookup_surface(lookup_surface),
    .lookup_tag(lookup_tag)
  );

  tag_array u_tag_array (
    .clk(clk),
    .reset(core_reset),
    .lookup_valid(lookup_valid),
    .lookup_step_x(lookup_step_x),
    .lookup_step_y(lookup_step_y),
    .lookup_tile_addr(lookup_tile_addr),
    .lookup_tile_index(lookup_tile_index),
    .lookup_tile_x_low(lookup_tile_x_low),
    .lookup_tile_y_low(lookup_tile_y_low),
    .lookup_subset_select(lookup_subset_select),
    .lookup_texel_x(lookup_texel_x),
    .lookup_texel_y(lookup_texel_y),
    .lookup_surface(lookup_surface),
    .lookup_tag(lookup_tag),
    .tag_stall(tag_stall),
    .entry_valid(entry_valid),
    .entry_line(entry_line),
    .entry_texel_x(entry_texel_x),
    .entry_texel_y(entry_texel_y),
    .entry_tag(entry_tag),
    .miss_valid(miss_valid),
    .miss_line(miss_line),
    .miss_tile_addr(miss_tile_addr),
    .miss_tile_index(miss_tile_index),
    .miss_surface(miss_surface),
    .miss_ready(miss_ready),
    .fill_done_valid(fill_done_valid),
    .fill_done_line(fill_done_line),
    .release_valid(release_valid),
    .release_line(release_line),
    .cfg_invalidate(cfg_invalidate),
    .cfg_drop(cfg_drop),
    .cfg_drop_surface(cfg_drop_surface),
    .line_valid(line_valid)
  );

  hit_fifo u_hit_fifo (
    .clk(clk),
    .reset(core_reset),
    .entry_valid(entry_valid),
    .entry_line(entry_line),
    .entry_texel_x(entry_texel_x),
    .entry_texel_y(entry_texel_y),
    .entry_tag(entry_tag),
    .fifo_read_ready(fifo_read_ready),
    .fifo_read_valid(fifo_read_valid),
    .fifo_read_line(fifo_read_line),
    .fifo_read_texel_x(fifo_read_texel_x),
    .fifo_read_texel_y(fifo_read_texel_y),
    .fifo_read_tag(fifo_read_tag)
  );

  bank_reader u_bank_reader (
    .clk(clk),
    .reset(core_reset),
    .fifo_read_valid(fifo_read_valid),
    .fifo_read_line(fifo_read_line),
    .fifo_read_texel_x(fifo_read_texel_x),
    .fifo_read_texel_y(fifo_read_texel_y),
    .fifo_read_tag(fifo_read_tag),
    .fifo_read_ready(fifo_read_ready),
    .line_valid(line_valid),
    .fill_write_valid(fill_write_valid),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .read_valid(read_valid),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_texel_x(read_texel_x),
    .read_texel_y(read_texel_y),
    .read_tag(read_tag),
    .release_valid(release_valid),
    .release_line(release_line)
  );

  texel_banks u_texel_banks (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .fill_write_valid(fill_write_valid),
    .fill_write_line(fill_write_line),
    .fill_write_pair(fill_write_pair),
    .fill_write_rows(fill_write_rows),
    .fill_write_texels(fill_write_texels),
    .read_enable(read_enable),
    .read_row(read_row),
    .bank_data(bank_data)
  );

  response_crossbar u_response_crossbar (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_texel_x(read_texel_x),
    .read_texel_y(read_texel_y),
    .read_tag(read_tag),
    .bank_data(bank_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_texel(rsp_texel),
    .rsp_tag(rsp_tag),
    .response_taken(response_taken)
  );

  // fill path
  fill_sequencer u_fill_sequencer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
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
    .lookup_valid(metadata_lookup_valid),
    .lookup_sector(metadata_lookup_sector),
    .lookup_nibble(metadata_lookup_nibble),
    .result_valid(metadata_result_valid),
    .result_code(metadata_result_code),
    .fetch_valid(metadata_fetch_valid),
    .fetch_grant(metadata_fetch_grant),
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

  metadata_cache u_metadata_cache (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cfg_invalidate(cfg_invalidate | cfg_drop),
    .lookup_valid(metadata_lookup_valid),
    .lookup_sector(metadata_lookup_sector),
    .lookup_nibble(metadata_lookup_nibble),
    .result_valid(metadata_result_valid),
    .result_code(metadata_result_code),
    .fetch_valid(metadata_fetch_valid),
    .fetch_grant(metadata_fetch_grant),
    .landing_meta(landing_meta),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data)
  );

  sector_staging u_sector_staging (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .landing_slot(landing_slot),
    .slot_reserve(slot_reserve),
    .slot_release(slot_release),
    .slot_free(slot_free),
    .slot_full(slot_full),
    .staging_window(staging_window)
  );

  tile_decoder u_tile_decoder (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cfg_clear(cfg_clear),
    .staging_window(staging_window),
    .beat_valid(beat_valid),
    .beat_raw(beat_raw),
    .beat_decode(beat_decode),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_index(beat_index),
    .beat_line(beat_line),
    .beat_surface(beat_surface),
    .beat_release(beat_release),
    .slot_release(slot_release),
    .decoder_busy(decoder_busy),
    .fill_write_valid(fill_write_valid),
    .fill_write_line(fill_write_line),
    .fill_write_pair(fill_write_pair),
    .fill_write_rows(fill_write_rows),
    .fill_write_texels(fill_write_texels),
    .fill_done_valid(fill_done_valid),
    .fill_done_line(fill_done_line)
  );

endmodule
