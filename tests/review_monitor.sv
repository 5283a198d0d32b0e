module review_monitor;

  // Two rules of the specification's "Repair stages", watched inside the design: a victim never has a reference
  // taken or in flight, and a fill's first bank write comes at least fill_gap edges after its allocation.

  int  fill_gap;
  int  fills;
  int  allocations;
  int  smallest_gap;
  int  failures;
  longint edge_count;
  longint issued [64];
  bit  open_fill [64];

  initial begin
    if (!$value$plusargs("fill_gap=%d", fill_gap)) fill_gap = 14;
    fills = 0;
    allocations = 0;
    smallest_gap = 1 << 30;
    failures = 0;
    edge_count = 0;
    foreach (open_fill[line]) open_fill[line] = 0;
  end

  always @(posedge texel_cache_tb.dut.clk) begin
    int line;
    int gap;
    edge_count++;

    // dropped fills
    if (texel_cache_tb.dut.u_tag_array.reset) begin
      foreach (open_fill[index]) open_fill[index] = 0;
    end

    // first write beat of each fill, captured by the macros at this edge
    if (texel_cache_tb.dut.u_texel_banks.write_rows != 2'b00) begin
      line = int'(texel_cache_tb.dut.u_texel_banks.write_address[7:2]);
      if (open_fill[line]) begin
        open_fill[line] = 0;
        gap = int'(edge_count - issued[line]);
        fills++;
        if (gap < smallest_gap) smallest_gap = gap;
        if (gap < fill_gap) begin
          failures++;
          $error("monitor: line %0d first written %0d edges after its allocation, under %0d", line, gap, fill_gap);
        end
      end
    end

    // allocations at this edge, and their misses loaded with them
    for (int index = 0; index < 64; index++) begin
      if (texel_cache_tb.dut.u_tag_array.line_allocated[index]) begin
        allocations++;
        if (texel_cache_tb.dut.u_tag_array.line_count[index] != 0 ||
            (texel_cache_tb.dut.u_tag_array.line_present[index] && !texel_cache_tb.dut.u_tag_array.line_filled[index])) begin
          failures++;
          $error("monitor: line %0d allocated with %0d references, pending %0b", index,
                 texel_cache_tb.dut.u_tag_array.line_count[index],
                 texel_cache_tb.dut.u_tag_array.line_present[index] && !texel_cache_tb.dut.u_tag_array.line_filled[index]);
        end
        issued[index] = edge_count;
        open_fill[index] = 1;
      end
    end
  end

  final begin
    $display("monitor: %0d allocations, %0d fills, smallest gap %0d edges (rule %0d), %0d failures",
             allocations, fills, smallest_gap, fill_gap, failures);
    if (allocations == 0 || fills == 0) $error("monitor: nothing was watched");
  end

endmodule

bind texel_cache_tb review_monitor u_review_monitor();
