`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD = 5;
  localparam int MARGIN = 32;
  localparam int WALK_PERIOD = 17;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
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

  // both shift clocks in phase
  always begin
    #HALF_PERIOD;
    clk = !clk;
    ring_clk = !ring_clk;
  end

  clocking shift_edge @(posedge clk);
    input scan_out;
  endclocking

  int length[CHAINS];
  int longest = 0;
  int cycles;
  logic [15:0] pushed[];
  logic [15:0] seen[];

  // Every scan flop of the kit has only an inverting output, so a chain of odd length inverts.
  function automatic logic expected(int chain, int cycle);
    return pushed[cycle - length[chain]][chain] ^ 1'(length[chain] % 2);
  endfunction

  initial begin
    int faults;
    int mismatches;
    int first;

    faults = 0;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN chain %0d has no length", chain);
        faults++;
        length[chain] = 0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * (longest + MARGIN);
    pushed = new[cycles + 1];
    seen = new[cycles + 1];

    // patterns: alternating bits, then a one walking across the inputs
    // Each shift edge n takes pushed[n], set at the falling edge before it, and seen[n] is scan_out just before it.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (cycle <= longest + MARGIN) begin
        pushed[cycle] = cycle % 2 ? 16'h5555 : 16'haaaa;
      end else begin
        pushed[cycle] = cycle % WALK_PERIOD < CHAINS ? 16'(1) << (cycle % WALK_PERIOD) : '0;
      end
      @(negedge clk);
      scan_in = pushed[cycle];
      @(shift_edge);
      seen[cycle] = shift_edge.scan_out;
    end

    // compare each chain once it is full
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) continue;
      mismatches = 0;
      first = 0;
      for (int cycle = length[chain] + 1; cycle <= cycles; cycle++) begin
        if (seen[cycle][chain] !== expected(chain, cycle)) begin
          if (mismatches == 0) begin
            first = cycle;
          end
          mismatches++;
        end
      end
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d first %0d", chain, length[chain],
               cycles - length[chain], mismatches, first);
      if (mismatches) begin
        $display("SCAN chain %0d at cycle %0d: out %b, expected %b", chain, first, seen[first][chain],
                 expected(chain, first));
        faults++;
      end
    end

    if (faults) begin
      $error("%0d chains fail", faults);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
