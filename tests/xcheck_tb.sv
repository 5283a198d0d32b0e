`timescale 1ps/1ps

module xcheck_tb;

  localparam int CORE_HALF_LOW = 454;
  localparam int CORE_HALF_HIGH = 455;
  localparam int RING_HALF = 2500;
  localparam int RESET_EDGES = 4;
  localparam int EFFECT_EDGE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [3:0] req_surface = '0;
  logic [13:0] req_u = '0;
  logic [13:0] req_v = '0;
  logic [15:0] req_tag = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [127:0] rsp_texel;
  logic [15:0] rsp_tag;
  logic l2_req_valid;
  logic [34:0] l2_req_addr;
  logic l2_req_credit = 1'b0;
  logic l2_rsp_valid = 1'b0;
  logic [255:0] l2_rsp_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  texel_cache dut (.*);

  // clocks, the ring clock offset by 1.3 ns
  always begin
    #CORE_HALF_LOW clk = 1'b1;
    #CORE_HALF_HIGH clk = 1'b0;
  end

  initial begin
    #1300;
    forever #RING_HALF ring_clk = !ring_clk;
  end

  // sampling just before each edge
  clocking core_edge @(posedge clk);
    input req_ready, rsp_valid, l2_req_valid;
  endclocking

  clocking ring_edge @(posedge ring_clk);
    input ring_out_valid;
  endclocking

  int cycles = 500;
  int core_edges = 0;
  int ring_edges = 0;
  bit finished = 0;
  int accepted = 0;
  int responses = 0;
  int l2_requests = 0;
  int ring_words = 0;

  typedef struct {
    int samples;
    int unknown;
    time first;
  } watch_t;

  watch_t watches[string];

  function automatic void observe(string name, logic value);
    if (!watches.exists(name)) begin
      watches[name] = '{samples: 0, unknown: 0, first: 0};
    end
    watches[name].samples++;
    if ($isunknown(value)) begin
      if (watches[name].unknown == 0) begin
        watches[name].first = $time;
      end
      watches[name].unknown++;
    end
  endfunction

  // core domain outputs
  // scan_out is left out: it carries test data only, and in functional mode it follows chain-end data registers
  // that have no reset, while the next copy's scan_in reaches nothing but scan inputs.
  // Edge counts start at the first edge that samples rst_n low, and the value sampled at edge N was loaded at N - 1.
  always @(core_edge) begin
    core_edges++;
    if (core_edges > EFFECT_EDGE && !finished) begin
      observe("req_ready", core_edge.req_ready);
      observe("rsp_valid", core_edge.rsp_valid);
      observe("l2_req_valid", core_edge.l2_req_valid);
    end
  end

  // ring domain outputs
  always @(ring_edge) begin
    ring_edges++;
    if (ring_edge.ring_out_valid === 1'b1) begin
      ring_words++;
    end
    if (ring_edges > EFFECT_EDGE && !finished) begin
      observe("ring_out_valid", ring_edge.ring_out_valid);
    end
  end

  // resets, both low from the start for the specified minimum edges
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #100 rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    #100 ring_rst_n = 1'b1;
  end

  // requests and the l2 far end, driven 100 ps after each edge
  // Sectors come back in request order 12 to 30 cycles after the request, credits 4 to 20 cycles after it.
  longint sector_due[$];
  longint credit_due[$];
  longint core_time = 0;
  bit traffic = 0;
  int tag = 0;
  longint last_due;

  always @(core_edge) begin
    core_time++;
    if (rst_n && core_edge.l2_req_valid === 1'b1) begin
      l2_requests++;
      last_due = sector_due.size() ? sector_due[$] : 0;
      sector_due.push_back(last_due > core_time + 12 ? last_due + 1 : core_time + 12 + $urandom_range(18));
      credit_due.push_back(core_time + 4 + $urandom_range(16));
      credit_due.sort();
    end
    #100;
    l2_rsp_valid = 1'b0;
    l2_req_credit = 1'b0;
    if (sector_due.size() && sector_due[0] <= core_time) begin
      void'(sector_due.pop_front());
      l2_rsp_valid = 1'b1;
      for (int word = 0; word < 8; word++) begin
        l2_rsp_data[32 * word +: 32] = $urandom;
      end
    end
    if (credit_due.size() && credit_due[0] <= core_time) begin
      void'(credit_due.pop_front());
      l2_req_credit = 1'b1;
    end
    if (core_edge.rsp_valid === 1'b1 && rsp_ready) begin
      responses++;
    end
    if (req_valid && core_edge.req_ready === 1'b1) begin
      accepted++;
      req_valid = 1'b0;
    end
    if (traffic && !req_valid && $urandom_range(3) == 0) begin
      req_valid = 1'b1;
      req_surface = 4'($urandom_range(1));
      req_u = 14'($urandom_range(40));
      req_v = 14'($urandom_range(40));
      req_tag = 16'(tag++);
    end
    rsp_ready = !traffic || $urandom_range(3) != 0;
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (rst_n && ring_rst_n);
    traffic = 1;
    repeat (cycles) @(posedge clk);
    traffic = 0;
    repeat (cycles / 2) @(posedge clk);
    finished = 1;
    report();
    $finish;
  end

  // ring controller: one packet at a time, each sent after the last has come back
  task automatic send_packet(logic [15:0] word0, logic [31:0] data);
    logic [15:0] words[3];
    words = '{word0, data[15:0], data[31:16]};
    foreach (words[index]) begin
      @(posedge ring_clk);
      #100;
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
    end
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    fork
      begin
        repeat (3) begin
          do @(ring_edge); while (ring_edge.ring_out_valid !== 1'b1);
        end
        $display("XCHECK packet %h back at %0t", word0, $time);
      end
      begin
        wait (finished);
      end
    join_any
    disable fork;
  endtask

  initial begin
    wait (ring_rst_n);
    repeat (6) @(posedge ring_clk);
    send_packet(16'h1101, 32'h003f_003f);
    send_packet(16'h1102, 32'h0000_0008);
    // a CLEAR write, which in release 1.1 drops lines by owner while most have never been allocated
    send_packet(16'h1104, 32'h1234_5678);
    send_packet(16'h2000, 32'h0000_0000);
  end

  // report
  function automatic void report();
    int faults = 0;
    foreach (watches[name]) begin
      $display("XCHECK %s samples %0d unknown %0d first %0t", name, watches[name].samples, watches[name].unknown,
               watches[name].first);
      if (watches[name].unknown) begin
        faults++;
      end
    end
    $display("XCHECK edges core %0d ring %0d", core_edges, ring_edges);
    $display("XCHECK traffic accepted %0d responses %0d l2_requests %0d ring_words %0d", accepted, responses,
             l2_requests, ring_words);
    if (faults) begin
      $error("%0d outputs unknown after reset", faults);
    end
    if (accepted == 0 || responses == 0 || l2_requests == 0 || ring_words == 0) begin
      $error("too little traffic to judge");
    end
    $display("XCHECK DONE");
  endfunction

endmodule
