// The configuration registers as built beside a changed copy, under one ring node and one address generator that
// hear the original alone. Every register of the cache reads the configuration at rising clk edges, and the address
// generator reads the descriptor base only into its clamp stage, so the proof compares what the two copies show at
// each rising edge and the base that a footprint takes.
module descriptor_edge_proof
  import texel_cache_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  // ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,

  // request port
  input  logic                        req_valid,
  input  logic [3:0]                  req_surface,
  input  logic [COORD_BITS-1:0]       req_u,
  input  logic [COORD_BITS-1:0]       req_v,
  input  logic [REQ_TAG_BITS-1:0]     req_tag,

  // rest of the cache
  input  logic                        tag_stall,
  input  logic                        fifo_read_valid,
  input  logic                        response_taken,
  input  logic                        fill_idle
);

  // global clock of the proof steps, one clock edge a step
  wire formal_clock;

  // resets
  logic core_reset_n;
  logic core_reset;
  logic ring_reset_n;
  logic ring_reset;
  logic config_reset_n;
  logic config_reset;

  synchronizer #(.WIDTH(1)) u_core_reset_synchronizer (
    .clk(clk),
    .reset(1'b0),
    .d(rst_n),
    .q(core_reset_n)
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

  assign core_reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;
  assign config_reset = !config_reset_n;

  // both copies
  logic                                    original_acknowledge;
  logic                                    original_drain;
  logic                                    original_invalidate;
  logic [SURFACES-1:0][31:0]               original_base;
  logic [SURFACES-1:0][13:0]               original_width_m1;
  logic [SURFACES-1:0][13:0]               original_height_m1;
  logic [SURFACES-1:0][11:0]               original_pitch;
  logic [SURFACES-1:0][31:0]               original_meta;
  logic [SURFACES-1:0][31:0]               original_clear;
  logic                                    original_hit_idle;

  logic                                    mutant_acknowledge;
  logic                                    mutant_drain;
  logic                                    mutant_invalidate;
  logic [SURFACES-1:0][31:0]               mutant_base;
  logic [SURFACES-1:0][13:0]               mutant_width_m1;
  logic [SURFACES-1:0][13:0]               mutant_height_m1;
  logic [SURFACES-1:0][11:0]               mutant_pitch;
  logic [SURFACES-1:0][31:0]               mutant_meta;
  logic [SURFACES-1:0][31:0]               mutant_clear;

  // ring node
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        request;
  logic [3:0]  packet_op;
  logic [3:0]  packet_surface;
  logic [2:0]  packet_register;
  logic [31:0] packet_data;

  ring_node u_ring_node (
    .clk(ring_clk),
    .reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .acknowledge(original_acknowledge),
    .packet_op(packet_op),
    .packet_surface(packet_surface),
    .packet_register(packet_register),
    .packet_data(packet_data)
  );

  config_registers u_original_config (
    .clk(clk),
    .reset(config_reset),
    .scan_en(1'b0),
    .request(request),
    .acknowledge(original_acknowledge),
    .packet_op(packet_op),
    .packet_surface(packet_surface),
    .packet_register(packet_register),
    .packet_data(packet_data),
    .core_reset(core_reset),
    .hit_idle(original_hit_idle),
    .fill_idle(fill_idle),
    .cfg_drain(original_drain),
    .cfg_invalidate(original_invalidate),
    .cfg_base(original_base),
    .cfg_width_m1(original_width_m1),
    .cfg_height_m1(original_height_m1),
    .cfg_pitch(original_pitch),
    .cfg_meta(original_meta),
    .cfg_clear(original_clear)
  );

  config_registers_mutant u_mutant_config (
    .clk(clk),
    .reset(config_reset),
    .scan_en(1'b0),
    .request(request),
    .acknowledge(mutant_acknowledge),
    .packet_op(packet_op),
    .packet_surface(packet_surface),
    .packet_register(packet_register),
    .packet_data(packet_data),
    .core_reset(core_reset),
    .hit_idle(original_hit_idle),
    .fill_idle(fill_idle),
    .cfg_drain(mutant_drain),
    .cfg_invalidate(mutant_invalidate),
    .cfg_base(mutant_base),
    .cfg_width_m1(mutant_width_m1),
    .cfg_height_m1(mutant_height_m1),
    .cfg_pitch(mutant_pitch),
    .cfg_meta(mutant_meta),
    .cfg_clear(mutant_clear)
  );

  address_generator u_original (
    .clk(clk),
    .reset(core_reset),
    .req_valid(req_valid),
    .req_ready(),
    .req_surface(req_surface),
    .req_u(req_u),
    .req_v(req_v),
    .req_tag(req_tag),
    .cfg_base(original_base),
    .cfg_width_m1(original_width_m1),
    .cfg_height_m1(original_height_m1),
    .cfg_pitch(original_pitch),
    .cfg_drain(original_drain),
    .tag_stall(tag_stall),
    .fifo_read_valid(fifo_read_valid),
    .response_taken(response_taken),
    .hit_idle(original_hit_idle),
    .lookup_valid(),
    .lookup_step_x(),
    .lookup_step_y(),
    .lookup_tile_addr(),
    .lookup_tile_index(),
    .lookup_tile_x_low(),
    .lookup_tile_y_low(),
    .lookup_texel_x(),
    .lookup_texel_y(),
    .lookup_surface(),
    .lookup_tag()
  );

  // clocks and start
  // Both resets are held low for the first eight steps, with both clocks running, and ring_rst_n stays high after
  // them. The clk inputs change only with a rising clk edge and the ring inputs only with a rising ring_clk edge.
  localparam int START_STEPS = 8;
  localparam int CHECK_STEPS = 12;

  logic first = 1'b1;
  logic [7:0] steps = '0;
  logic clk_before;
  logic ring_clk_before;
  logic ring_rst_n_before;
  logic clk_rising;
  logic ring_rising;
  logic [$bits(req_surface) + 2 * COORD_BITS + REQ_TAG_BITS + 4:0] core_inputs, core_inputs_before;
  logic [16:0] ring_inputs, ring_inputs_before;

  assign core_inputs = {req_valid, req_surface, req_u, req_v, req_tag, tag_stall, fifo_read_valid, response_taken,
                        fill_idle};
  assign ring_inputs = {ring_in_valid, ring_in_data};
  assign clk_rising = clk && !clk_before;
  assign ring_rising = ring_clk && !ring_clk_before;

  always_ff @(posedge formal_clock) begin
    first <= 1'b0;
    clk_before <= clk;
    ring_clk_before <= ring_clk;
    core_inputs_before <= core_inputs;
    ring_inputs_before <= ring_inputs;
    ring_rst_n_before <= ring_rst_n;
    if (steps != 8'hFF) steps <= steps + 8'd1;
  end

  always_comb begin
    if (!first) begin
      assume (clk != clk_before);
      if (!clk_rising) assume (core_inputs == core_inputs_before);
      if (!ring_rising) assume (ring_inputs == ring_inputs_before);
      if (steps < 8'(START_STEPS)) assume (ring_clk != ring_clk_before);
    end
    if (steps < 8'(START_STEPS)) assume (!rst_n && !ring_rst_n);
`ifdef RING_RESET_ANY_TIME
    // one ring reset after the start, held to the end of the run
    else if (!ring_rst_n_before && steps > 8'(START_STEPS)) assume (!ring_rst_n);
`else
    else assume (ring_rst_n);
`endif
  end

  // The hit path answers only footprints that have left the address generator, so a response never finds none.
  logic [7:0] passed;
  logic       leaving;

  assign leaving = u_original.lookup_valid && !tag_stall;

  always_ff @(posedge clk) begin
    if (core_reset) passed <= '0;
    else passed <= passed + 8'(leaving) - 8'(response_taken);
  end

  // It holds at most 200 of them, because the FIFO holds 128.
  always_comb begin
    if (response_taken) assume (passed != 8'd0);
    assume (passed <= 8'd200);
  end

  // same power-up state
  always_comb begin
    if (first) begin
      assume (mutant_base == original_base);
      assume (mutant_width_m1 == original_width_m1);
      assume (mutant_height_m1 == original_height_m1);
      assume (mutant_pitch == original_pitch);
      assume (mutant_meta == original_meta);
      assume (mutant_clear == original_clear);
      assume (mutant_acknowledge == original_acknowledge);
      assume (mutant_invalidate == original_invalidate);
      assume (u_mutant_config.flush == u_original_config.flush);
      assume (u_mutant_config.request_sync == u_original_config.request_sync);
      assume (u_mutant_config.u_request_synchronizer.first == u_original_config.u_request_synchronizer.first);
    end
  end

  for (genvar surface = 0; surface < SURFACES; surface++) begin : g_start
    for (genvar field = 0; field < 5; field++) begin : g_field
      always_comb begin
        if (first && (surface != 4 || field != 0))
          assume (u_mutant_config.g_surface[surface].g_field[field].u_gate.u_cell.open_q
                  == u_original_config.g_surface[surface].g_field[field].u_gate.u_cell.open_q);
      end
    end
  end

  // descriptor of surface 4 in the changed copy
  // The changed gate opens at the falling edge, so in the second half of a loading cycle the register already holds
  // what the original loads at the next rising edge.
  logic [31:0] base_data;
  logic        base_open;
  logic [SURFACES-1:0][31:0] base_mask;

  assign base_data = config_reset ? 32'd0 : packet_data;
  assign base_open = u_mutant_config.g_surface[4].g_field[0].u_gate.u_cell.open_q;
  assign base_mask = {{11{32'hFFFF_FFFF}}, 32'd0, {4{32'hFFFF_FFFF}}};

  // handshake between the ring node and the configuration registers, a Johnson code
  logic [5:0] handshake;

  assign handshake = {u_ring_node.request, u_original_config.u_request_synchronizer.first,
                      u_original_config.request_sync, original_acknowledge,
                      u_ring_node.u_acknowledge_synchronizer.first, u_ring_node.acknowledge_sync};

  // A footprint takes the base of its surface into the clamp stage at a rising edge with no stall.
  logic taking;

  assign taking = !clk && u_original.request_valid && !tag_stall && !core_reset;

`ifdef RING_RESET_ANY_TIME
  always_comb begin
    if (steps >= 8'(CHECK_STEPS) && taking)
      assert (mutant_base[u_original.request_surface] == original_base[u_original.request_surface]);
  end
`else
  always_comb begin
    // A window of the induction that starts before the checks is then a run from power-up.
    assert (first == (steps == 8'd0));

    if (steps >= 8'(CHECK_STEPS)) begin
      // what the rest of the cache sees
      if (taking) assert (mutant_base[u_original.request_surface] == original_base[u_original.request_surface]);
      assert (mutant_acknowledge == original_acknowledge);
      assert (mutant_drain == original_drain);
      assert (mutant_invalidate == original_invalidate);
      assert ((mutant_base & base_mask) == (original_base & base_mask));
      assert (mutant_width_m1 == original_width_m1);
      assert (mutant_height_m1 == original_height_m1);
      assert (mutant_pitch == original_pitch);
      assert (mutant_meta == original_meta);
      assert (mutant_clear == original_clear);
      assert (u_mutant_config.request_sync == u_original_config.request_sync);
      assert (u_mutant_config.u_request_synchronizer.first == u_original_config.u_request_synchronizer.first);
      assert (u_mutant_config.flush == u_original_config.flush);

      if (clk) assert (mutant_base[4] == original_base[4]);
      else assert (mutant_base[4] == (base_open ? base_data : original_base[4]));
      if (base_open && !clk) assert (u_original_config.g_surface[4].load[0]);

      // a packet is applied only to an empty request register
      assert (u_original.in_flight == passed + 8'(u_original.request_valid) + 8'(u_original.skid_valid)
              + 8'(u_original.clamp_valid) + 8'(u_original.product_valid) + 8'(u_original.row_valid)
              + 8'(u_original.lookup_valid));
      if (original_hit_idle) assert (u_original.in_flight == 8'd0);

      // the ring node is in reset until its synchronizer has seen ring_rst_n high
      assert (u_config_reset_synchronizer.first && config_reset_n);
      if (!u_ring_reset_synchronizer.first) assert (!ring_reset_n);
      if (!ring_reset_n) begin
        assert (handshake == 6'b000000 && !u_ring_node.held && !u_ring_node.ring_out_valid);
        assert (!u_ring_node.releasing && u_ring_node.count == 2'd0);
      end

      // the packet holds still while the handshake runs
      assert (handshake inside {6'b000000, 6'b100000, 6'b110000, 6'b111000, 6'b111100, 6'b111110, 6'b111111,
                                6'b011111, 6'b001111, 6'b000111, 6'b000011, 6'b000001});
      if (handshake != 6'b000000) assert (u_ring_node.held);
      if (u_ring_node.request) assert (u_ring_node.held && !u_ring_node.ring_out_valid && !u_ring_node.releasing);
      if (u_ring_node.releasing) assert (u_ring_node.held && !u_ring_node.ring_out_valid);
      if (u_ring_node.ring_out_valid) assert (u_ring_node.held && handshake == 6'b000000);
      if (u_original_config.g_surface[4].load[0] && !config_reset) assert (handshake == 6'b111000);
      if (u_original.skid_valid) assert (u_original.request_valid && !u_original.req_ready);

      // the descriptor is read by the one-hot copy of the surface
      if (u_original.request_valid) assert (u_original.request_select == SURFACES'(1) << u_original.request_surface);
    end
  end
`endif

endmodule
