module texel_cache
  import texel_cache_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_surface,
  input  logic [13:0]  req_u,
  input  logic [13:0]  req_v,
  input  logic [15:0]  req_tag,

  // response
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_texel,
  output logic [15:0]  rsp_tag,

  // l2 request
  output logic         l2_req_valid,
  output logic [34:0]  l2_req_addr,
  input  logic         l2_req_credit,

  // l2 response
  input  logic         l2_rsp_valid,
  input  logic [255:0] l2_rsp_data,

  // ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

endmodule
