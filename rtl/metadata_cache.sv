module metadata_cache
  import texel_cache_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        cfg_invalidate,

  // lookup from the fill sequencer, held until the result
  input  logic                        lookup_valid,
  input  logic [SECTOR_ADDR_BITS-1:0] lookup_sector,
  input  logic [5:0]                  lookup_nibble,
  output logic                        result_valid,
  output logic [3:0]                  result_code,

  // sector fetch through the fill sequencer
  output logic                        fetch_valid,
  input  logic                        fetch_grant,
  input  logic                        landing_meta,
  input  logic                        l2_rsp_valid,
  input  logic [SECTOR_BITS-1:0]      l2_rsp_data
);

  localparam int SET_BITS = 4;
  localparam int WAY_BITS = 2;
  localparam int ENTRIES = META_SETS * META_WAYS;
  localparam int TAG_BITS = SECTOR_ADDR_BITS - SET_BITS;

  typedef enum logic [2:0] {
    META_IDLE,
    META_COMPARE,
    META_READ,
    META_CAPTURE,
    META_SELECT,
    META_FETCH,
    META_LAND
  } meta_state_t;

  meta_state_t                    state;
  meta_state_t                    state_next;
  logic                           land_armed;
  logic [SET_BITS-1:0]            lookup_set;
  logic [TAG_BITS-1:0]            lookup_tag;
  logic [ENTRIES-1:0]             entry_valid;
  logic [TAG_BITS-1:0]            entry_tag [ENTRIES];
  logic [META_SETS-1:0][2:0]      plru;

  logic [META_WAYS-1:0][TAG_BITS-1:0] set_tag;
  logic [META_WAYS-1:0]           set_valid;
  logic [2:0]                     set_plru;
  logic [META_WAYS-1:0]           way_hit;
  logic [META_WAYS-1:0]           way_buffered;
  logic                           hit;
  logic                           buffer_hit;
  logic [WAY_BITS-1:0]            hit_way;
  logic [WAY_BITS-1:0]            victim_way;
  logic [WAY_BITS-1:0]            way_q;
  logic [SET_BITS+WAY_BITS-1:0]   buffer_entry;

  logic                           ram_enable;
  logic                           ram_read;
  logic                           ram_write;
  logic [SET_BITS+WAY_BITS-1:0]   ram_address;
  logic [SECTOR_BITS-1:0]         ram_read_data;

  logic                           buffer_capture;
  logic                           buffer_clk;
  logic [SECTOR_BITS-1:0]         line_buffer;
  logic                           tag_write;

  assign lookup_set = lookup_sector[SET_BITS-1:0];
  assign lookup_tag = lookup_sector[SECTOR_ADDR_BITS-1:SET_BITS];

  // The set is read into registers a cycle before the compare, which keeps the
  // wide set select and the compare in separate cycles. The registers reload
  // the same set while the lookup is held, and nothing writes it meanwhile.
  always_ff @(posedge clk) begin
    for (int w = 0; w < META_WAYS; w++) begin
      set_tag[w] <= entry_tag[{lookup_set, WAY_BITS'(w)}];
      set_valid[w] <= entry_valid[{lookup_set, WAY_BITS'(w)}];
    end
    set_plru <= plru[lookup_set];
  end

  // tag compare
  always_comb begin
    for (int w = 0; w < META_WAYS; w++) begin
      way_hit[w] = set_valid[w] && set_tag[w] == lookup_tag;
      way_buffered[w] = buffer_entry == {lookup_set, WAY_BITS'(w)};
    end
  end

  assign hit = |way_hit;
  assign buffer_hit = |(way_hit & way_buffered);

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < META_WAYS; w++) begin
      if (way_hit[w]) begin
        hit_way = WAY_BITS'(w);
      end
    end
  end

  // replacement takes an invalid way first, else pseudo-LRU
  always_comb begin
    if (!set_valid[0]) begin
      victim_way = 2'd0;
    end else if (!set_valid[1]) begin
      victim_way = 2'd1;
    end else if (!set_valid[2]) begin
      victim_way = 2'd2;
    end else if (!set_valid[3]) begin
      victim_way = 2'd3;
    end else if (set_plru[0]) begin
      victim_way = {1'b1, set_plru[2]};
    end else begin
      victim_way = {1'b0, set_plru[1]};
    end
  end

  // transitions decided from registers
  always_comb begin
    state_next = state;
    case (state)
      META_IDLE: begin
        if (lookup_valid) begin
          state_next = META_COMPARE;
        end
      end
      META_COMPARE: begin
        if (buffer_hit) begin
          state_next = META_SELECT;
        end else if (hit) begin
          state_next = META_READ;
        end else begin
          state_next = META_FETCH;
        end
      end
      META_READ: begin
        state_next = META_CAPTURE;
      end
      META_CAPTURE: begin
        state_next = META_SELECT;
      end
      META_SELECT: begin
        state_next = META_IDLE;
      end
      META_FETCH: begin
        if (fetch_grant) begin
          state_next = META_LAND;
        end
      end
      META_LAND: begin
        if (ram_write) begin
          state_next = META_IDLE;
        end
      end
    endcase
  end

  // The write cycle is marked by the write strobe alone, with the state still
  // in META_LAND, so the late response valid meets only registered terms in
  // one gate before the strobe.
  assign land_armed = state == META_LAND && landing_meta && !ram_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= META_IDLE;
      ram_read <= 1'b0;
      ram_write <= 1'b0;
      result_valid <= 1'b0;
      fetch_valid <= 1'b0;
      buffer_capture <= 1'b0;
      buffer_entry <= '0;
    end else begin
      state <= state_next;
      ram_read <= state_next == META_READ;
      ram_write <= l2_rsp_valid && land_armed;
      result_valid <= state == META_SELECT || ram_write;
      fetch_valid <= state_next == META_FETCH;
      buffer_capture <= state == META_READ;
      if (buffer_capture || state == META_LAND) begin
        buffer_entry <= {lookup_set, way_q};
      end
    end
  end

  assign ram_enable = ram_read | ram_write;

  // way and address of the lookup
  always_ff @(posedge clk) begin
    if (state == META_COMPARE) begin
      way_q <= hit ? hit_way : victim_way;
      ram_address <= {lookup_set, hit ? hit_way : victim_way};
    end
  end

  // valid bits and replacement state
  assign tag_write = ram_write;

  always_ff @(posedge clk) begin
    if (reset || cfg_invalidate) begin
      entry_valid <= '0;
    end else if (tag_write) begin
      entry_valid[{lookup_set, way_q}] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plru <= '0;
    end else if (state == META_SELECT || tag_write) begin
      plru[lookup_set][0] <= ~way_q[1];
      if (way_q[1]) begin
        plru[lookup_set][2] <= ~way_q[0];
      end else begin
        plru[lookup_set][1] <= ~way_q[0];
      end
    end
  end

  // tags, each entry behind its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                entry_clk;
    logic [TAG_BITS-1:0] tag_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write && {lookup_set, way_q} == (SET_BITS + WAY_BITS)'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= lookup_tag;
    end

    assign entry_tag[e] = tag_q;
  end

  // line buffer for a fetched sector and for a read
  // While the fetched sector is awaited the buffer loads the bus at every edge, so the late response valid never
  // reaches the gate's enable. Nothing reads the buffer then, and the load after the beat is shut off by the write
  // strobe.
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_capture | land_armed),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    line_buffer <= buffer_capture ? ram_read_data : l2_rsp_data;
  end

  metadata_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (line_buffer),
    .read_data  (ram_read_data)
  );

  // tile code
  always_ff @(posedge clk) begin
    result_code <= line_buffer[4 * lookup_nibble +: 4];
  end

endmodule
