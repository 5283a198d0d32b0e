module config_registers
  import texel_cache_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // ring handshake
  input  logic                        request,
  output logic                        acknowledge,
  input  logic [3:0]                  packet_op,
  input  logic [3:0]                  packet_surface,
  input  logic [2:0]                  packet_register,
  input  logic [31:0]                 packet_data,

  // drain
  input  logic                        core_reset,
  input  logic                        hit_idle,
  input  logic                        fill_idle,
  output logic                        cfg_drain,
  output logic                        cfg_invalidate,
  output logic                        cfg_drop,
  output logic [3:0]                  cfg_drop_surface,

  // descriptors
  output logic [SURFACES-1:0][31:0]   cfg_base,
  output logic [SURFACES-1:0][13:0]   cfg_width_m1,
  output logic [SURFACES-1:0][13:0]   cfg_height_m1,
  output logic [SURFACES-1:0][11:0]   cfg_pitch,
  output logic [SURFACES-1:0][31:0]   cfg_meta,
  output logic [SURFACES-1:0][31:0]   cfg_clear
);

  logic request_sync;
  logic idle;
  logic flush;
  logic apply;
  logic write;

  synchronizer #(.WIDTH(1)) u_request_synchronizer (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_sync)
  );

  // apply once the cache is idle
  // The core reset counts as idle, so that a copy in reset never stalls the ring.
  assign idle = (hit_idle && fill_idle) || core_reset;
  assign cfg_drain = (request_sync && !acknowledge) || flush;
  assign apply = request_sync && !acknowledge && idle;
  assign write = apply && packet_op != RING_OP_INVALIDATE;

  // An invalidate packet clears every tag line. A write to BASE, META or CLEAR drops the lines that its surface
  // allocated, because they hold texels decoded under that surface's old descriptor or clear color; SIZE and PITCH
  // enter no fill. Both clear the metadata entries. A ring reset leaves a flush pending, so that fills in flight
  // across it, made under zeroed descriptors, are dropped before the next request.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      cfg_invalidate <= 1'b0;
      cfg_drop <= 1'b0;
      flush <= 1'b1;
    end else begin
      if (apply) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      cfg_invalidate <= (apply && packet_op == RING_OP_INVALIDATE) || (flush && idle);
      cfg_drop <= write && (packet_register == REG_BASE || packet_register == REG_META
                            || packet_register == REG_CLEAR);
      if (idle) begin
        flush <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      cfg_drop_surface <= packet_surface;
    end
  end

  // descriptor table, one gate per register
  for (genvar surface = 0; surface < SURFACES; surface++) begin : g_surface
    logic [4:0] load;
    logic [4:0] field_clk;
    logic [31:0] base;
    logic [27:0] size;
    logic [11:0] pitch;
    logic [31:0] meta;
    logic [31:0] clear;

    for (genvar field = 0; field < 5; field++) begin : g_field
      assign load[field] = reset || (write && packet_surface == 4'(surface) && packet_register == 3'(field));
      clock_gate u_gate (.clk(clk), .enable(load[field]), .test_enable(scan_en), .gated_clk(field_clk[field]));
    end

    always_ff @(posedge field_clk[REG_BASE]) base <= reset ? '0 : packet_data;
    always_ff @(posedge field_clk[REG_SIZE]) size <= reset ? '0 : {packet_data[29:16], packet_data[13:0]};
    always_ff @(posedge field_clk[REG_PITCH]) pitch <= reset ? '0 : packet_data[11:0];
    always_ff @(posedge field_clk[REG_META]) meta <= reset ? '0 : packet_data;
    always_ff @(posedge field_clk[REG_CLEAR]) clear <= reset ? '0 : packet_data;

    assign cfg_base[surface] = base;
    assign cfg_width_m1[surface] = size[13:0];
    assign cfg_height_m1[surface] = size[27:14];
    assign cfg_pitch[surface] = pitch;
    assign cfg_meta[surface] = meta;
    assign cfg_clear[surface] = clear;
  end

endmodule
