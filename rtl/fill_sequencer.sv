module fill_sequencer
  import texel_cache_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // misses from the tag array
  input  logic [3:0]                          miss_valid,
  input  logic [3:0][LINE_BITS-1:0]           miss_line,
  input  logic [3:0][TILE_ADDR_BITS-1:0]      miss_tile_addr,
  input  logic [3:0][TILE_INDEX_BITS-1:0]     miss_tile_index,
  input  logic [3:0]                          miss_surface,
  output logic                                miss_ready,
  output logic                                fill_idle,

  input  logic [SURFACES-1:0][31:0]           cfg_meta,

  // l2 port
  output logic                                l2_req_valid,
  output logic [SECTOR_ADDR_BITS-1:0]         l2_req_addr,
  input  logic                                l2_req_credit,
  input  logic                                l2_rsp_valid,

  // metadata cache
  output logic                                lookup_valid,
  output logic [SECTOR_ADDR_BITS-1:0]         lookup_sector,
  output logic [5:0]                          lookup_nibble,
  input  logic                                result_valid,
  input  logic [3:0]                          result_code,
  input  logic                                fetch_valid,
  output logic                                fetch_grant,
  output logic                                landing_meta,

  // sector staging
  output logic [STAGING_SLOTS-1:0]            landing_slot,
  output logic [STAGING_SLOTS-1:0]            slot_reserve,
  input  logic [STAGING_SLOTS-1:0]            slot_free,
  input  logic [STAGING_SLOTS-1:0]            slot_full,

  // beat commands to the tile decoder
  output logic                                beat_valid,
  output logic                                beat_raw,
  output logic                                beat_decode,
  output logic                                beat_first,
  output logic                                beat_last,
  output logic [2:0]                          beat_index,
  output logic [LINE_BITS-1:0]                beat_line,
  output logic [3:0]                          beat_surface,
  output logic [STAGING_SLOTS-1:0]            beat_release,
  input  logic                                decoder_busy
);

  localparam int MISS_SLOTS = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int CREDIT_BITS = 4;
  localparam int LANDING_DEPTH = 8;
  localparam int PLACES = STAGING_SLOTS + 1;
  localparam int META_PLACE = STAGING_SLOTS;
  localparam int RAW_SECTORS = 8;
  localparam logic [2:0] LAST_SLOT = 3'(STAGING_SLOTS - 1);

  // miss queue
  logic [LINE_BITS-1:0]                      entry_line [QUEUE_DEPTH];
  logic [TILE_ADDR_BITS-1:0]                 entry_tile_addr [QUEUE_DEPTH];
  logic [TILE_INDEX_BITS-1:0]                entry_tile_index [QUEUE_DEPTH];
  logic [3:0]                                entry_surface [QUEUE_DEPTH];
  logic [3:0]                                entry_code [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][MISS_SLOTS-1:0]    entry_select;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0]    tail_distance;
  logic [MISS_SLOTS-1:0][2:0]                push_rank;
  logic [2:0]                                push_count;
  logic [POINTER_BITS-1:0]                   tail;
  logic [POINTER_BITS-1:0]                   lookup_pointer;
  logic [POINTER_BITS-1:0]                   issue_pointer;
  logic [POINTER_BITS-1:0]                   write_pointer;
  logic [POINTER_BITS-1:0]                   tail_next;
  logic [POINTER_BITS-1:0]                   count_kept;

  // lookup
  logic                                      lookup_start;
  logic                                      lookup_base;
  logic                                      lookup_busy;
  logic [INDEX_BITS-1:0]                     lookup_entry;
  logic [31:0]                               meta_base;
  logic [TILE_INDEX_BITS-1:0]                lookup_tile_index;
  logic [16:0]                               sector_low;
  logic [18:0]                               base_high_next;

  // issue
  logic [INDEX_BITS-1:0]                     issue_entry;
  logic                                      issue_ready;
  logic [3:0]                                issue_code;
  logic                                      issue_cleared;
  logic                                      issue_raw;
  logic                                      issue_compressed;
  logic [2:0]                                issue_sector;
  logic [2:0]                                issue_last_sector;
  logic                                      issue_at_last;
  logic [2:0]                                raw_issue_slot;
  logic [2:0]                                issue_slot;
  logic [STAGING_SLOTS-1:0]                  issue_slot_select;
  logic                                      earlier_written;
  logic [CREDIT_BITS-1:0]                    credits;
  logic                                      credit_return;
  logic                                      credit_available;
  logic                                      sector_request;
  logic                                      meta_request;
  logic                                      issue_step;
  logic                                      request_spend;

  // landing order
  logic [PLACES:0]                           landing_entry [LANDING_DEPTH];
  logic [POINTER_BITS-1:0]                   landing_head;
  logic [POINTER_BITS-1:0]                   landing_index;
  logic [POINTER_BITS-1:0]                   landing_tail;
  logic [POINTER_BITS-1:0]                   landing_pending;
  logic [INDEX_BITS-1:0]                     head_place;
  logic [INDEX_BITS-1:0]                     following_place;
  logic [PLACES:0]                           request_entry;
  logic                                      response_taken;
  logic [PLACES:0]                           head_entry;
  logic [PLACES:0]                           following_entry;
  logic [PLACES:0]                           current_entry;
  logic                                      landing_decode;

  // write
  logic [INDEX_BITS-1:0]                     write_entry;
  logic                                      write_ready;
  logic [3:0]                                write_code;
  logic                                      write_cleared;
  logic                                      write_raw;
  logic                                      write_compressed;
  logic [2:0]                                write_beat;
  logic [2:0]                                write_beat_q;
  logic                                      decoding;
  logic                                      decoding_q;
  logic                                      decode_first;
  logic                                      continued_valid;
  logic                                      continued_decode;
  logic [2:0]                                raw_write_slot;
  logic [2:0]                                raw_pending;
  logic                                      raw_write;
  logic [STAGING_SLOTS-1:0]                  raw_write_select;
  logic                                      last_beat;
  logic                                      decode_start;
  logic                                      beat_continue;
  logic                                      write_retire;

  // queue push in slot order
  always_comb begin
    push_count = '0;
    for (int k = 0; k < MISS_SLOTS; k++) begin
      push_rank[k] = push_count;
      push_count = push_count + 3'(miss_valid[k]);
    end
  end

  // Each entry's distance from the tail comes from registers alone, so the
  // misses, which arrive from across the block, only meet a short compare.
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      tail_distance[e] = INDEX_BITS'(e) - tail[INDEX_BITS-1:0];
      for (int k = 0; k < MISS_SLOTS; k++) begin
        entry_select[e][k] = miss_valid[k] && tail_distance[e] == push_rank[k];
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                       entry_clk;
    logic [LINE_BITS-1:0]       line_d;
    logic [TILE_ADDR_BITS-1:0]  tile_addr_d;
    logic [TILE_INDEX_BITS-1:0] tile_index_d;
    logic [LINE_BITS-1:0]       line_q;
    logic [TILE_ADDR_BITS-1:0]  tile_addr_q;
    logic [TILE_INDEX_BITS-1:0] tile_index_q;
    logic [3:0]                 surface_q;

    always_comb begin
      line_d = '0;
      tile_addr_d = '0;
      tile_index_d = '0;
      for (int k = 0; k < MISS_SLOTS; k++) begin
        line_d = line_d | (miss_line[k] & {LINE_BITS{entry_select[e][k]}});
        tile_addr_d = tile_addr_d | (miss_tile_addr[k] & {TILE_ADDR_BITS{entry_select[e][k]}});
        tile_index_d = tile_index_d | (miss_tile_index[k] & {TILE_INDEX_BITS{entry_select[e][k]}});
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|entry_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= line_d;
      tile_addr_q <= tile_addr_d;
      tile_index_q <= tile_index_d;
      surface_q <= miss_surface;
    end

    assign entry_line[e] = line_q;
    assign entry_tile_addr[e] = tile_addr_q;
    assign entry_tile_index[e] = tile_index_q;
    assign entry_surface[e] = surface_q;
  end

  // queue pointers and occupancy
  assign tail_next = tail + POINTER_BITS'(push_count);
  assign count_kept = tail_next - write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      write_pointer <= '0;
      miss_ready <= 1'b0;
      fill_idle <= 1'b1;
    end else begin
      tail <= tail_next;
      if (write_retire) begin
        write_pointer <= write_pointer + 1'b1;
      end

      // The retiring tile is decided late, so it only widens the room
      // compare, and it never meets an empty queue.
      miss_ready <= count_kept <= POINTER_BITS'(QUEUE_DEPTH - MISS_SLOTS)
                    || (write_retire && count_kept == POINTER_BITS'(QUEUE_DEPTH - MISS_SLOTS + 1));
      fill_idle <= count_kept == '0 && !beat_continue && !beat_valid && !decoder_busy;
    end
  end

  // metadata lookup, one tile at a time in queue order
  assign lookup_entry = lookup_pointer[INDEX_BITS-1:0];
  assign lookup_start = !lookup_busy && lookup_pointer != tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_busy <= 1'b0;
      lookup_base <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_pointer <= '0;
    end else begin
      lookup_base <= lookup_start;
      lookup_valid <= lookup_base;
      if (lookup_start) begin
        lookup_busy <= 1'b1;
      end else if (result_valid) begin
        lookup_busy <= 1'b0;
        lookup_pointer <= lookup_pointer + 1'b1;
      end
    end
  end

  // metadata sector address, upper bits by carry select
  assign sector_low = {1'b0, meta_base[12:0], 3'b000} + 17'(lookup_tile_index[TILE_INDEX_BITS-1:6]);
  assign base_high_next = meta_base[31:13] + 1'b1;

  always_ff @(posedge clk) begin
    meta_base <= cfg_meta[entry_surface[lookup_entry]];
    lookup_tile_index <= entry_tile_index[lookup_entry];
    if (lookup_base) begin
      lookup_sector <= {sector_low[16] ? base_high_next : meta_base[31:13], sector_low[15:0]};
      lookup_nibble <= lookup_tile_index[5:0];
    end
    if (result_valid) begin
      entry_code[lookup_entry] <= result_code;
    end
  end

  // sector requests, in queue order
  assign issue_entry = issue_pointer[INDEX_BITS-1:0];
  assign issue_ready = issue_pointer != lookup_pointer;
  assign issue_code = entry_code[issue_entry];
  assign issue_cleared = issue_code == META_CLEARED;
  assign issue_raw = issue_code >= META_RAW;
  assign issue_compressed = !issue_cleared && !issue_raw;
  assign issue_last_sector = issue_raw ? 3'(RAW_SECTORS - 1) : issue_code[2:0] - 3'd1;
  assign issue_at_last = issue_sector == issue_last_sector;

  // Raw sectors take the slots in turn. Sector s of a compressed tile takes
  // slot s, so that the decoder reads the tile's sectors in place.
  assign issue_slot = issue_raw ? raw_issue_slot : issue_sector;
  assign issue_slot_select = STAGING_SLOTS'(1 << issue_slot);

  // The last sector of a compressed tile waits until every earlier fill has
  // issued its last bank write, so that the decoder is free when it lands.
  assign earlier_written = write_pointer == issue_pointer && !beat_valid && !decoder_busy;

  assign credit_available = credits != '0;
  assign sector_request = issue_ready && !issue_cleared && credit_available
                          && |(slot_free & issue_slot_select)
                          && (!issue_compressed || !issue_at_last || earlier_written);
  assign meta_request = fetch_valid && credit_available && !sector_request;
  assign request_spend = sector_request || meta_request;
  assign issue_step = issue_ready && (issue_cleared || (sector_request && issue_at_last));

  assign slot_reserve = sector_request ? issue_slot_select : '0;
  assign fetch_grant = meta_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pointer <= '0;
      issue_sector <= '0;
      raw_issue_slot <= '0;
      credits <= CREDIT_BITS'(L2_CREDITS);
      credit_return <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      if (issue_step) begin
        issue_pointer <= issue_pointer + 1'b1;
        issue_sector <= '0;
      end else if (sector_request) begin
        issue_sector <= issue_sector + 3'd1;
      end
      if (sector_request && issue_raw) begin
        raw_issue_slot <= raw_issue_slot == LAST_SLOT ? 3'd0 : raw_issue_slot + 3'd1;
      end
      if (request_spend && !credit_return) begin
        credits <= credits - 1'b1;
      end else if (credit_return && !request_spend) begin
        credits <= credits + 1'b1;
      end
      credit_return <= l2_req_credit;
      l2_req_valid <= sector_request || meta_request;
    end
  end

  always_ff @(posedge clk) begin
    l2_req_addr <= sector_request ? {entry_tile_addr[issue_entry], issue_sector} : lookup_sector;
  end

  // landing place of each request in flight
  assign request_entry = {sector_request && issue_compressed && issue_at_last,
                          sector_request ? {1'b0, issue_slot_select} : PLACES'(1 << META_PLACE)};

  always_ff @(posedge clk) begin
    if (reset) begin
      landing_head <= '0;
      landing_tail <= '0;
      response_taken <= 1'b0;
    end else begin
      landing_head <= landing_index;
      if (sector_request || meta_request) begin
        landing_tail <= landing_tail + 1'b1;
      end
      response_taken <= l2_rsp_valid;
    end
  end

  // The response valid arrives late in the cycle and is only registered here.
  // The head entry and the one after it are read a cycle early, and the
  // registered valid picks the one that applies now. The head pointer also
  // takes the registered valid, a cycle late.
  assign landing_index = landing_head + POINTER_BITS'(response_taken);
  assign landing_pending = landing_tail - landing_index;
  assign head_place = landing_index[INDEX_BITS-1:0];
  assign following_place = head_place + 1'b1;

  // The staging slots open their clock gates on the landing place alone, so
  // an entry with no request in flight reads as zero rather than as the stale
  // place of an older request. The pointers carry a wrap bit because the
  // seven slots and the metadata buffer allow eight requests in flight.
  always_ff @(posedge clk) begin
    if (sector_request || meta_request) begin
      landing_entry[landing_tail[INDEX_BITS-1:0]] <= request_entry;
    end
    head_entry <= landing_pending != '0 ? landing_entry[head_place] : '0;
    following_entry <= landing_pending > POINTER_BITS'(1) ? landing_entry[following_place] : '0;
  end

  assign current_entry = response_taken ? following_entry : head_entry;
  assign landing_slot = current_entry[STAGING_SLOTS-1:0];
  assign landing_meta = current_entry[META_PLACE];
  assign landing_decode = current_entry[PLACES];

  // write beats in queue order
  assign write_entry = write_pointer[INDEX_BITS-1:0];
  assign write_ready = write_pointer != lookup_pointer;
  assign write_code = entry_code[write_entry];
  assign write_cleared = write_code == META_CLEARED;
  assign write_raw = write_code >= META_RAW;
  assign write_compressed = !write_cleared && !write_raw;
  assign raw_write_select = STAGING_SLOTS'(1 << raw_write_slot);
  assign last_beat = write_beat == (write_raw ? 3'(RAW_SECTORS - 1) : 3'(DECODE_BEATS - 1));

  // A full slot holds the next raw row only once that row has been requested,
  // because the slots of the tile before can still be full.
  assign raw_write = write_ready && write_raw && raw_pending != '0 && |(slot_full & raw_write_select);
  assign beat_continue = raw_write || (write_ready && (write_cleared || (write_compressed && decoding)));
  assign write_retire = beat_continue && last_beat;

  // The last sector of a compressed tile is flagged in the landing order. The
  // tile is then at the head, no beat is running and the decoder is empty, so
  // its arrival starts the decode at once. The response valid arrives late,
  // so the first decode beat has a register of its own, and the beat count
  // and decoding flag take it in a cycle later. A first decode beat is never
  // the last one, which keeps this input away from the queue pointers.
  assign decode_start = l2_rsp_valid && landing_decode;
  assign write_beat = write_beat_q | 3'(decode_first);
  assign decoding = decoding_q | decode_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat_q <= '0;
      decoding_q <= 1'b0;
      decode_first <= 1'b0;
      raw_write_slot <= '0;
      raw_pending <= '0;
      continued_valid <= 1'b0;
      continued_decode <= 1'b0;
      beat_raw <= 1'b0;
    end else begin
      if (beat_continue) begin
        write_beat_q <= last_beat ? 3'd0 : write_beat + 3'd1;
        decoding_q <= write_compressed && !last_beat;
      end else begin
        write_beat_q <= write_beat;
        decoding_q <= decoding;
      end
      decode_first <= decode_start;
      if (raw_write) begin
        raw_write_slot <= raw_write_slot == LAST_SLOT ? 3'd0 : raw_write_slot + 3'd1;
      end
      raw_pending <= raw_pending + 3'(sector_request && issue_raw) - 3'(raw_write);
      continued_valid <= beat_continue;
      continued_decode <= beat_continue && write_compressed;
      beat_raw <= beat_continue && write_raw;
    end
  end

  assign beat_valid = continued_valid | decode_first;
  assign beat_decode = continued_decode | decode_first;

  always_ff @(posedge clk) begin
    beat_first <= !decoding;
    beat_last <= last_beat;
    beat_index <= write_beat;
    beat_line <= entry_line[write_entry];
    beat_surface <= entry_surface[write_entry];
    if (write_raw) begin
      beat_release <= raw_write_select;
    end else if (write_compressed && last_beat) begin
      beat_release <= STAGING_SLOTS'((1 << write_code[2:0]) - 1);
    end else begin
      beat_release <= '0;
    end
  end

endmodule
