// The tag array alone, every input free. It discharges the assumption of the pitch reset proof that the tag array's
// stall is low at each edge after one that sampled the core reset. One clock edge a step.
module tag_stall_reset_proof
  import texel_cache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic                                 lookup_valid,
  input  logic                                 lookup_step_x,
  input  logic                                 lookup_step_y,
  input  logic [3:0][TILE_ADDR_BITS-1:0]       lookup_tile_addr,
  input  logic [3:0][TILE_INDEX_BITS-1:0]      lookup_tile_index,
  input  logic [1:0][1:0]                      lookup_tile_x_low,
  input  logic [1:0][1:0]                      lookup_tile_y_low,
  input  logic [3:0][3:0]                      lookup_subset_select,
  input  logic [1:0][2:0]                      lookup_texel_x,
  input  logic [1:0][2:0]                      lookup_texel_y,
  input  logic [3:0]                           lookup_surface,
  input  logic [REQ_TAG_BITS-1:0]              lookup_tag,
  input  logic                                 miss_ready,
  input  logic                                 fill_done_valid,
  input  logic [LINE_BITS-1:0]                 fill_done_line,
  input  logic [3:0]                           release_valid,
  input  logic [3:0][LINE_BITS-1:0]            release_line,
  input  logic                                 cfg_invalidate,
  input  logic                                 cfg_drop,
  input  logic [3:0]                           cfg_drop_surface
);

  logic                            tag_stall;
  logic                            entry_valid;
  logic [3:0][LINE_BITS-1:0]       entry_line;
  logic [1:0][2:0]                 entry_texel_x;
  logic [1:0][2:0]                 entry_texel_y;
  logic [REQ_TAG_BITS-1:0]         entry_tag;
  logic [3:0]                      miss_valid;
  logic [3:0][LINE_BITS-1:0]       miss_line;
  logic [3:0][TILE_ADDR_BITS-1:0]  miss_tile_addr;
  logic [3:0][TILE_INDEX_BITS-1:0] miss_tile_index;
  logic [3:0]                      miss_surface;
  logic [LINES-1:0]                line_valid;

  // The visible task reads the patched copy under the same name.
  tag_array u_tag_array (
    .clk(clk),
    .reset(reset),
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

  // core reset, as the pitch reset proof takes it
  // The reset is high from power-up, and each time it is sampled high it stays high for the next two edges too, since
  // the core reset leaves its synchronizer at least three edges long. reset_edges counts the edges in a row that
  // sampled it, up to three; it is zero after an edge that sampled it low. The names match that proof, so that the
  // assertion below is its assumption word for word.
  localparam logic [1:0] RESET_EDGES = 2'd3;

  logic       first = 1'b1;
  logic [1:0] reset_edges = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!reset) reset_edges <= '0;
    else if (reset_edges != RESET_EDGES) reset_edges <= reset_edges + 2'd1;
  end

  always_comb begin
    if (first || (reset_edges != '0 && reset_edges != RESET_EDGES)) assume (reset);
  end

  // the stall after a reset edge
  always_comb begin
    if (reset_edges != '0) assert (!tag_stall);
  end

  // invariants
  // Every edge that samples the reset empties the compare stages, and with no footprint in the last one nothing is
  // needed, so neither a full set nor a full miss queue can stall. A run that looks for a stall leaves these out.
  always_comb begin
    if (first) assert (reset_edges == '0);
  end

`ifndef PORTS_ONLY
  always_comb begin
    if (reset_edges != '0) begin
      assert (u_tag_array.stage_valid == '0);
      assert (u_tag_array.stage_probe_valid == '0);
      assert (u_tag_array.need == '0);
    end
  end
`endif

endmodule
