module sector_staging
  import texel_cache_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  // l2 response
  input  logic                                      l2_rsp_valid,
  input  logic [SECTOR_BITS-1:0]                    l2_rsp_data,

  // slot control from the fill sequencer and the decoder
  input  logic [STAGING_SLOTS-1:0]                  landing_slot,
  input  logic [STAGING_SLOTS-1:0]                  slot_reserve,
  input  logic [STAGING_SLOTS-1:0]                  slot_release,
  output logic [STAGING_SLOTS-1:0]                  slot_free,
  output logic [STAGING_SLOTS-1:0]                  slot_full,

  output logic [STAGING_SLOTS-1:0][SECTOR_BITS-1:0] staging_window
);

  logic [STAGING_SLOTS-1:0] slot_land;
  logic [STAGING_SLOTS-1:0] slot_clk;
  logic [STAGING_SLOTS-1:0] slot_busy;

  // The response valid arrives too late for a clock gate, so the slot that
  // the next beat will land in takes the bus at every edge until the beat
  // comes. That slot is reserved and holds nothing yet, and only its full
  // flag waits for the valid.
  for (genvar s = 0; s < STAGING_SLOTS; s++) begin : g_slot
    logic [SECTOR_BITS-1:0] slot_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (landing_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_data <= l2_rsp_data;
    end

    assign staging_window[s] = slot_data;
  end

  // slot state
  assign slot_land = landing_slot & {STAGING_SLOTS{l2_rsp_valid}};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      slot_busy <= (slot_busy | slot_reserve) & ~slot_release;
      slot_full <= (slot_full | slot_land) & ~slot_release;
    end
  end

  assign slot_free = ~slot_busy;

endmodule
