`timescale 1ps/1ps

module reset_interlock_tb;

  localparam int CORE_HALF = 400;
  localparam int RING_HALF = 2500;
  localparam int RING_RESET_EDGES = 4;
  localparam int POWER_UP_EDGES = 300;
  localparam int TRAFFIC_EDGES = 8;
  localparam int FIRST_RESET_EDGE = 3;
  localparam int FIRST_READY_EDGE = 4;
  localparam int LOW_EDGES[2] = '{4, 10};

  typedef enum {NONE_LATE, REQUEST_LATE, CORE_LATE} late_t;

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
  logic rsp_ready = 1'b1;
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

  logic core_reset;

  assign core_reset = dut.core_reset;

  // clocks, the ring clock offset by 1.3 ns
  always begin
    #CORE_HALF clk = 1'b1;
    #CORE_HALF clk = 1'b0;
  end

  initial begin
    #1300;
    forever #RING_HALF ring_clk = !ring_clk;
  end

  // sampling just before each edge
  clocking core_edge @(posedge clk);
    input req_ready, req_valid, core_reset;
  endclocking

  string case_name = "power-up";
  string phase = "power-up";
  int phase_edge = 0;
  int failures = 0;
  int case_failures = 0;
  int cases_passed = 0;
  int cases_run = 0;
  bit traffic = 0;
  int taken = 0;
  int tag = 0;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    $display("FAIL case %s, %s edge %0d: %s", case_name, phase, phase_edge, message);
  endfunction

  // the interlock, checked at every edge
  task automatic next_edge();
    @(core_edge);
    phase_edge++;
    if (core_edge.core_reset === 1'b1 && core_edge.req_ready !== 1'b0) begin
      fail($sformatf("core reset asserted while req_ready is %b%s", core_edge.req_ready,
                     core_edge.req_valid === 1'b1 ? ", a request taken" : ""));
    end
  endtask

  // requests, driven 100 ps after each edge
  // Every descriptor is zero, so each footprint lands on the one tile of a 1x1 surface at tile address 0. No L2
  // data comes back, so the tile's miss waits until the next reset drops it.
  always @(core_edge) begin
    #100;
    if (req_valid && core_edge.req_ready === 1'b1) begin
      taken++;
      req_valid = 1'b0;
    end
    if (traffic && !req_valid) begin
      req_valid = 1'b1;
      req_surface = 4'($urandom_range(15));
      req_u = 14'($urandom_range(40));
      req_v = 14'($urandom_range(40));
      req_tag = 16'(tag++);
    end
  end

  // The late first stage is held at 1 through the edge at which the other stage takes rst_n low, as where rst_n
  // falls inside that flop's sampling window. Released 100 ps later, it keeps the 1 until the next edge loads it.
  task automatic hold_first_stage(late_t late, bit hold);
    case (late)
      REQUEST_LATE:
        if (hold) force dut.u_request_reset_synchronizer.first = 1'b1;
        else release dut.u_request_reset_synchronizer.first;
      CORE_LATE:
        if (hold) force dut.u_core_reset_synchronizer.first = 1'b1;
        else release dut.u_core_reset_synchronizer.first;
      default: ;
    endcase
  endtask

  task automatic run_case(string name, late_t late, int low_edges);
    int reset_edge = 0;
    int taken_before;
    int last_reset_edge;

    case_name = $sformatf("%s/%0d", name, low_edges);
    case_failures = 0;
    cases_run++;
    taken_before = taken;
    last_reset_edge = late == NONE_LATE ? FIRST_RESET_EDGE : FIRST_RESET_EDGE + 1;

    // traffic before the reset
    phase = "traffic";
    phase_edge = 0;
    repeat (TRAFFIC_EDGES) next_edge();

    // rst_n falls mid-cycle
    #300;
    rst_n = 1'b0;
    hold_first_stage(late, 1'b1);
    phase = "reset";
    phase_edge = 0;
    repeat (low_edges) begin
      next_edge();
      if (phase_edge == 1 && core_edge.req_ready !== 1'b1) begin
        fail("req_ready already low as rst_n falls, so the case tests nothing");
      end
      if (phase_edge == FIRST_RESET_EDGE && late == NONE_LATE && core_edge.req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b at the third edge", core_edge.req_ready));
      end
      if (reset_edge == 0 && core_edge.core_reset === 1'b1) begin
        reset_edge = phase_edge;
        if (reset_edge < FIRST_RESET_EDGE || reset_edge > last_reset_edge) begin
          fail($sformatf("core reset first asserted here, expected at edge %0d%s", FIRST_RESET_EDGE,
                         late == NONE_LATE ? "" : " or 4"));
        end
      end else if (reset_edge != 0 && core_edge.core_reset !== 1'b1) begin
        fail($sformatf("core reset %b while rst_n is still low", core_edge.core_reset));
        if (core_edge.req_ready !== 1'b0) begin
          fail($sformatf("req_ready %b after the core reset acted", core_edge.req_ready));
        end
      end
      if (phase_edge == 1) begin
        #100;
        hold_first_stage(late, 1'b0);
      end
    end
    if (reset_edge == 0) begin
      fail("no core reset while rst_n was low");
    end

    // rst_n rises mid-cycle, and the port opens at the fourth edge
    #300;
    rst_n = 1'b1;
    phase = "release";
    phase_edge = 0;
    repeat (FIRST_READY_EDGE) begin
      next_edge();
      if (phase_edge < FIRST_READY_EDGE && core_edge.req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b before edge %0d", core_edge.req_ready, FIRST_READY_EDGE));
      end
    end
    if (core_edge.req_ready !== 1'b1) begin
      fail($sformatf("req_ready %b, the first request is not taken", core_edge.req_ready));
    end else if (core_edge.req_valid !== 1'b1) begin
      fail("no request offered");
    end

    // traffic after it
    phase = "traffic";
    phase_edge = 0;
    repeat (TRAFFIC_EDGES) next_edge();

    if (case_failures == 0) begin
      cases_passed++;
      $display("PASS case %s: core reset from reset edge %0d, first request taken at release edge %0d, %0d taken",
               case_name, reset_edge, FIRST_READY_EDGE, taken - taken_before);
    end
  endtask

  // first reset of both domains
  // The ring reset leaves a flush pending, so the cases start only once req_ready has risen after it.
  initial begin
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    #100 ring_rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_EDGES) next_edge();
    #100 rst_n = 1'b1;
    while (core_edge.req_ready !== 1'b1 && phase_edge < POWER_UP_EDGES) begin
      next_edge();
    end
    if (core_edge.req_ready !== 1'b1) begin
      fail("req_ready never rose after the first reset");
    end else begin
      traffic = 1;

      // each case with the shortest allowed reset and a longer one
      foreach (LOW_EDGES[index]) begin
        run_case("plain", NONE_LATE, LOW_EDGES[index]);
        run_case("request-late", REQUEST_LATE, LOW_EDGES[index]);
        run_case("core-late", CORE_LATE, LOW_EDGES[index]);
      end
    end

    if (failures == 0 && cases_passed == 3 * $size(LOW_EDGES)) begin
      $display("PASS reset_interlock_tb");
    end else begin
      $display("FAIL reset_interlock_tb: %0d failures, %0d of %0d cases passed", failures, cases_passed, cases_run);
      $error("reset interlock failed");
    end
    $finish;
  end

endmodule
