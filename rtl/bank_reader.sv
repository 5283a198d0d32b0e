module bank_reader
  import texel_cache_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // fifo read side
  input  logic                              fifo_read_valid,
  input  logic [3:0][LINE_BITS-1:0]         fifo_read_line,
  input  logic [1:0][2:0]                   fifo_read_texel_x,
  input  logic [1:0][2:0]                   fifo_read_texel_y,
  input  logic [REQ_TAG_BITS-1:0]           fifo_read_tag,
  output logic                              fifo_read_ready,

  // line state and fill writes
  input  logic [LINES-1:0]                  line_valid,
  input  logic                              fill_write_valid,

  // response side
  input  logic                              rsp_valid,
  input  logic                              rsp_ready,

  // bank read request
  output logic                              read_valid,
  output logic [BANKS-1:0]                  read_enable,
  output logic [BANKS-1:0][7:0]             read_row,
  output logic [1:0][2:0]                   read_texel_x,
  output logic [1:0][1:0]                   read_texel_y,
  output logic [REQ_TAG_BITS-1:0]           read_tag,

  // reference release
  output logic [3:0]                        release_valid,
  output logic [3:0][LINE_BITS-1:0]         release_line
);

  // Every entry read from the fifo lands in one of three waiting slots, and the head is checked only from a slot, so
  // the macro's slow read data goes no further than a slot register. The fifo is read only while a slot is sure to be
  // free for it, counting the read still under way, so its read port stays on registers too.
  localparam int SLOTS = 3;

  // waiting slots, pointers one-hot
  logic [SLOTS-1:0][3:0][LINE_BITS-1:0]   slot_line;
  logic [SLOTS-1:0][1:0][2:0]             slot_texel_x;
  logic [SLOTS-1:0][1:0][2:0]             slot_texel_y;
  logic [SLOTS-1:0][REQ_TAG_BITS-1:0]     slot_tag;
  logic [1:0]                             waiting;
  logic [SLOTS-1:0]                       head_pointer;
  logic [SLOTS-1:0]                       tail_pointer;

  // head
  logic                                   head_present;
  logic [3:0][LINE_BITS-1:0]              head_line;
  logic [1:0][2:0]                        head_texel_x;
  logic [1:0][2:0]                        head_texel_y;
  logic [REQ_TAG_BITS-1:0]                head_tag;
  logic [SLOTS-1:0]                       slot_ready;
  logic                                   lines_ready;
  logic                                   room;
  logic                                   issue;
  logic [3:1]                             distinct;

  // bank addresses
  logic [3:0][2:0]                        texel_bank;
  logic [BANKS-1:0]                       bank_used;
  logic [BANKS-1:0][7:0]                  bank_row;

  // reads issued and reads taken at the response port, counted apart
  logic [2:0]                             issued_count;
  logic [2:0]                             taken_count;
  logic [2:0]                             outstanding;
  logic                                   response_pop;

  logic [1:0]                             waiting_kept;
  logic [1:0]                             waiting_issued;

  // fifo read
  assign fifo_read_ready = (waiting == 2'd0) | (waiting == 2'd1) | ((waiting == 2'd2) & !fifo_read_valid);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fifo_read_valid & tail_pointer[slot]) begin
        slot_line[slot] <= fifo_read_line;
        slot_texel_x[slot] <= fifo_read_texel_x;
        slot_texel_y[slot] <= fifo_read_texel_y;
        slot_tag[slot] <= fifo_read_tag;
      end
    end
  end

  // head check
  always_comb begin
    head_line = '0;
    head_texel_x = '0;
    head_texel_y = '0;
    head_tag = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_pointer[slot]) begin
        head_line = head_line | slot_line[slot];
        head_texel_x = head_texel_x | slot_texel_x[slot];
        head_texel_y = head_texel_y | slot_texel_y[slot];
        head_tag = head_tag | slot_tag[slot];
      end
    end
  end

  assign head_present = waiting != 2'd0;

  // Every slot looks up its own lines, and the head pointer picks one result after the lookups, which keeps the head
  // select out of the line_valid path.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_ready[slot] = line_valid[slot_line[slot][0]] & line_valid[slot_line[slot][1]]
                         & line_valid[slot_line[slot][2]] & line_valid[slot_line[slot][3]];
    end
  end

  assign lines_ready = |(head_pointer & slot_ready);

  // The response side holds four footprints, the response register and three skid entries. A read issues only while
  // fewer than four are outstanding. Issued and taken reads are counted in two registers, so rsp_ready reaches only
  // the taken count's enable, and the late issue only the issued count's.
  assign response_pop = rsp_valid & rsp_ready;
  assign outstanding = issued_count - taken_count;
  assign room = !outstanding[2];

  // A fill beat sampled at this edge takes the banks at the next one, which is when this read would be captured.
  assign issue = head_present & lines_ready & !fill_write_valid & room;

  // both outcomes of the waiting count come from registers, and the late issue picks one
  assign waiting_kept = waiting + 2'(fifo_read_valid);
  assign waiting_issued = fifo_read_valid ? waiting : waiting - 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 2'd0;
      head_pointer <= SLOTS'(1);
      tail_pointer <= SLOTS'(1);
      issued_count <= 3'd0;
      taken_count <= 3'd0;
    end else begin
      waiting <= issue ? waiting_issued : waiting_kept;
      if (issue) begin
        head_pointer <= {head_pointer[SLOTS-2:0], head_pointer[SLOTS-1]};
      end
      if (fifo_read_valid) begin
        tail_pointer <= {tail_pointer[SLOTS-2:0], tail_pointer[SLOTS-1]};
      end
      if (issue) begin
        issued_count <= issued_count + 3'd1;
      end
      if (response_pop) begin
        taken_count <= taken_count + 3'd1;
      end
    end
  end

  // bank addresses
  // Texel k at (x[k[0]], y[k[1]]) lies in bank {y[0], x[0], x[1] ^ y[1]}, row {line, y[2:1]}, and the crossbar picks
  // the half x[2]. Texels that clamping made equal share one bank word, so the rows of one bank can be merged by or.
  always_comb begin
    bank_used = '0;
    bank_row = '0;
    for (int texel = 0; texel < 4; texel++) begin
      logic [1:0] x;
      logic [2:0] y;
      x = head_texel_x[texel % 2][1:0];
      y = head_texel_y[texel / 2];
      texel_bank[texel] = {y[0], x[0], x[1] ^ y[1]};
      for (int bank = 0; bank < BANKS; bank++) begin
        if (texel_bank[texel] == 3'(bank)) begin
          bank_used[bank] = 1'b1;
          bank_row[bank] = bank_row[bank] | {head_line[texel], y[2:1]};
        end
      end
    end
  end

  // one release per distinct line
  assign distinct[1] = head_line[1] != head_line[0];
  assign distinct[2] = (head_line[2] != head_line[0]) & (head_line[2] != head_line[1]);
  assign distinct[3] = (head_line[3] != head_line[0]) & (head_line[3] != head_line[1]) & (head_line[3] != head_line[2]);

  // The banks capture the read at the next edge, and the references are released at that same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_enable <= '0;
      release_valid[3:1] <= '0;
    end else begin
      read_valid <= issue;
      read_enable <= {BANKS{issue}} & bank_used;
      release_valid[3:1] <= {3{issue}} & distinct[3:1];
    end
  end

  // the line of texel 0 is released with every read
  assign release_valid[0] = read_valid;

  always_ff @(posedge clk) begin
    read_row <= bank_row;
    read_texel_x <= head_texel_x;
    read_texel_y <= {head_texel_y[1][1:0], head_texel_y[0][1:0]};
    read_tag <= head_tag;
    release_line <= head_line;
  end

endmodule
