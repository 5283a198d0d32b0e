// The read data of the metadata macro is left free, and the proof ties the two copies' read data together. Both
// macros see the same enabled accesses, which the proof asserts, so they would hold the same words.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] free_data;

  assign rd_out = free_data;

endmodule
