module response_crossbar
  import texel_cache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // bank read request, one edge ahead of the bank data
  input  logic                                 read_valid,
  input  logic [1:0][2:0]                      read_texel_x,
  input  logic [1:0][1:0]                      read_texel_y,
  input  logic [REQ_TAG_BITS-1:0]              read_tag,
  input  logic [BANKS-1:0][2*TEXEL_BITS-1:0]   bank_data,

  // response port
  output logic                                 rsp_valid,
  input  logic                                 rsp_ready,
  output logic [4*TEXEL_BITS-1:0]              rsp_texel,
  output logic [REQ_TAG_BITS-1:0]              rsp_tag,
  output logic                                 response_taken
);

  localparam int RESPONSE_BITS = 4 * TEXEL_BITS + REQ_TAG_BITS;
  localparam int SKID_ENTRIES = 3;

  // read capture, aligned with the bank data
  logic                                        captured_valid;
  logic [1:0][2:0]                             captured_texel_x;
  logic [1:0][1:0]                             captured_texel_y;
  logic [REQ_TAG_BITS-1:0]                     captured_tag;

  // crossbar
  logic [RESPONSE_BITS-1:0]                    selected;

  // response register and skid buffer, pointers one-hot
  logic [SKID_ENTRIES-1:0][RESPONSE_BITS-1:0]  skid;
  logic [1:0]                                  skid_count;
  logic [SKID_ENTRIES-1:0]                     skid_write_pointer;
  logic [SKID_ENTRIES-1:0]                     skid_read_pointer;
  logic [RESPONSE_BITS-1:0]                    skid_head;
  logic                                        response_free;
  logic                                        response_load;
  logic                                        response_clk;
  logic                                        skid_push;
  logic                                        skid_pop;
  logic [SKID_ENTRIES-1:0]                     skid_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_texel_x <= read_texel_x;
    captured_texel_y <= read_texel_y;
    captured_tag <= read_tag;
  end

  // crossbar
  // Texel k at (x[k[0]], y[k[1]]) takes the half x[2] of the word read from bank {y[0], x[0], x[1] ^ y[1]}.
  always_comb begin
    for (int texel = 0; texel < 4; texel++) begin
      logic [2:0] x;
      logic [1:0] y;
      logic [2:0] bank;
      x = captured_texel_x[texel % 2];
      y = captured_texel_y[texel / 2];
      bank = {y[0], x[0], x[1] ^ y[1]};
      selected[TEXEL_BITS * texel +: TEXEL_BITS] = bank_data[bank][TEXEL_BITS * x[2] +: TEXEL_BITS];
    end
    selected[RESPONSE_BITS-1 -: REQ_TAG_BITS] = captured_tag;
  end

  // response register and skid buffer
  // The bank reader keeps at most four footprints between its read request and the response port, so three skid
  // entries take every read already under way when rsp_ready falls.
  assign response_free = !rsp_valid | rsp_ready;
  assign response_load = response_free & ((skid_count != 2'd0) | captured_valid);
  assign skid_pop = response_free & (skid_count != 2'd0);
  assign skid_push = captured_valid & !(response_free & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_write_pointer <= SKID_ENTRIES'(1);
      skid_read_pointer <= SKID_ENTRIES'(1);
      response_taken <= 1'b0;
    end else begin
      if (response_free) begin
        rsp_valid <= (skid_count != 2'd0) | captured_valid;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write_pointer <= {skid_write_pointer[SKID_ENTRIES-2:0], skid_write_pointer[SKID_ENTRIES-1]};
      end
      if (skid_pop) begin
        skid_read_pointer <= {skid_read_pointer[SKID_ENTRIES-2:0], skid_read_pointer[SKID_ENTRIES-1]};
      end
      response_taken <= rsp_valid & rsp_ready;
    end
  end

  always_comb begin
    skid_head = '0;
    for (int entry = 0; entry < SKID_ENTRIES; entry++) begin
      if (skid_read_pointer[entry]) begin
        skid_head = skid_head | skid[entry];
      end
    end
  end

  // The response register loads through a clock gate so that rsp_ready, which arrives late, drives one enable
  // instead of every data bit.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    {rsp_tag, rsp_texel} <= (skid_count != 2'd0) ? skid_head : selected;
  end

  // Every captured read is written into the free entry at the write pointer, whether or not it goes on to the
  // response register, so the skid enables come from registers alone. The entry is kept only when the pointer moves.
  for (genvar entry = 0; entry < SKID_ENTRIES; entry++) begin : skid_entry
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (captured_valid & skid_write_pointer[entry]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      skid[entry] <= selected;
    end
  end

endmodule
