module texel_banks
  import texel_cache_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // fill write beat
  input  logic                                 fill_write_valid,
  input  logic [LINE_BITS-1:0]                 fill_write_line,
  input  logic [1:0]                           fill_write_pair,
  input  logic [1:0]                           fill_write_rows,
  input  logic [15:0][TEXEL_BITS-1:0]          fill_write_texels,

  // bank read request
  input  logic [BANKS-1:0]                     read_enable,
  input  logic [BANKS-1:0][7:0]                read_row,
  output logic [BANKS-1:0][2*TEXEL_BITS-1:0]   bank_data
);

  // write register, one bit per texel row of the pair: banks 0 to 3 hold the even row, banks 4 to 7 the odd one
  logic [1:0]                                  write_rows;
  logic [7:0]                                  write_address;
  logic [BANKS-1:0][2*TEXEL_BITS-1:0]          write_data;
  logic [BANKS-1:0][2*TEXEL_BITS-1:0]          beat_data;
  logic                                        write_clk;

  // macro inputs
  logic [BANKS-1:0]                            bank_enable;
  logic [BANKS-1:0]                            bank_write;
  logic [BANKS-1:0][7:0]                       bank_address;

  // beat swizzle
  // Texel j of the beat is (x, y) = (j[2:0], 2p + j[3]). Bank b takes y[0] = b[2], x[0] = b[1], x[1] = b[0] ^ p[0],
  // with x[2] selecting the half.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int half = 0; half < 2; half++) begin
        logic [3:0] texel;
        texel = {bank[2], half[0], bank[0] ^ fill_write_pair[0], bank[1]};
        beat_data[bank][TEXEL_BITS * half +: TEXEL_BITS] = fill_write_texels[texel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_rows <= 2'b00;
    end else begin
      write_rows <= {2{fill_write_valid}} & fill_write_rows;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {fill_write_line, fill_write_pair};
    write_data <= beat_data;
  end

  // fill writes win over reads
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = write_rows[bank / 4];
      bank_enable[bank] = bank_write[bank] | read_enable[bank];
      bank_address[bank] = bank_write[bank] ? write_address : read_row[bank];
    end
  end

  bank_ram u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[0]),
    .read_data  (bank_data[0])
  );

  bank_ram u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[1]),
    .read_data  (bank_data[1])
  );

  bank_ram u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data[2]),
    .read_data  (bank_data[2])
  );

  bank_ram u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data[3]),
    .read_data  (bank_data[3])
  );

  bank_ram u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_data[4]),
    .read_data  (bank_data[4])
  );

  bank_ram u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_data[5]),
    .read_data  (bank_data[5])
  );

  bank_ram u_bank_6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_data[6]),
    .read_data  (bank_data[6])
  );

  bank_ram u_bank_7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_data[7]),
    .read_data  (bank_data[7])
  );

endmodule
