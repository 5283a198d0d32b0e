module hit_fifo
  import texel_cache_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // write side, from the tag array
  input  logic                         entry_valid,
  input  logic [3:0][LINE_BITS-1:0]    entry_line,
  input  logic [1:0][2:0]              entry_texel_x,
  input  logic [1:0][2:0]              entry_texel_y,
  input  logic [REQ_TAG_BITS-1:0]      entry_tag,

  // read side, to the bank reader
  input  logic                         fifo_read_ready,
  output logic                         fifo_read_valid,
  output logic [3:0][LINE_BITS-1:0]    fifo_read_line,
  output logic [1:0][2:0]              fifo_read_texel_x,
  output logic [1:0][2:0]              fifo_read_texel_y,
  output logic [REQ_TAG_BITS-1:0]      fifo_read_tag
);

  localparam int ADDRESS_BITS = 7;
  localparam int ENTRY_BITS = 4 * (LINE_BITS + 6) + REQ_TAG_BITS;

  // pointers carry a lap bit above the address, so equal pointers mean empty
  logic [ADDRESS_BITS:0]   write_pointer;
  logic [ADDRESS_BITS:0]   read_pointer;
  logic [ADDRESS_BITS:0]   write_pointer_next;
  logic [ADDRESS_BITS:0]   read_pointer_next;
  logic                    occupied;
  logic                    read;
  logic [ENTRY_BITS-1:0]   write_data;
  logic [ENTRY_BITS-1:0]   read_data;

  // entry layout: texel k in bits 12k+11 to 12k as {line, y, x}, the request tag on top
  // Texel k lies at (x[k[0]], y[k[1]]). The read side takes x0 and y0 from texel 0, x1 from texel 1 and y1 from
  // texel 2, and leaves the other copies unread.
  always_comb begin
    for (int texel = 0; texel < 4; texel++) begin
      write_data[12 * texel +: 12] = {entry_line[texel], entry_texel_y[texel / 2], entry_texel_x[texel % 2]};
      fifo_read_line[texel] = read_data[12 * texel + 6 +: LINE_BITS];
    end
    write_data[ENTRY_BITS-1 -: REQ_TAG_BITS] = entry_tag;
    fifo_read_texel_x[0] = read_data[0 +: 3];
    fifo_read_texel_y[0] = read_data[3 +: 3];
    fifo_read_texel_x[1] = read_data[12 +: 3];
    fifo_read_texel_y[1] = read_data[24 + 3 +: 3];
    fifo_read_tag = read_data[ENTRY_BITS-1 -: REQ_TAG_BITS];
  end

  // An entry is read one edge after its write at the earliest. The macro returns the old word when both ports meet on
  // one address, and the fifo has no bypass.
  assign read = occupied & fifo_read_ready;
  assign write_pointer_next = write_pointer + (ADDRESS_BITS + 1)'(entry_valid);
  assign read_pointer_next = read_pointer + (ADDRESS_BITS + 1)'(read);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupied <= 1'b0;
      fifo_read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      occupied <= write_pointer_next != read_pointer_next;
      fifo_read_valid <= read;
    end
  end

  fifo_ram u_fifo_ram (
    .clk           (clk),
    .write_enable  (entry_valid),
    .write_address (write_pointer[ADDRESS_BITS-1:0]),
    .write_data    (write_data),
    .read_enable   (read),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_data)
  );

endmodule
