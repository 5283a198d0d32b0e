module ring_node
  import texel_cache_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // handshake with config_registers
  output logic        request,
  input  logic        acknowledge,
  output logic [3:0]  packet_op,
  output logic [3:0]  packet_surface,
  output logic [2:0]  packet_register,
  output logic [31:0] packet_data
);

  logic [2:0][15:0] words;
  logic [1:0] count;
  logic held;
  logic releasing;
  logic acknowledge_sync;
  logic accept;
  logic last_word;
  logic handshake;

  synchronizer #(.WIDTH(1)) u_acknowledge_synchronizer (
    .clk(clk),
    .reset(reset),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // packet words, oldest in slot 0
  // Receiving and forwarding both shift toward slot 0, which is also the output register.
  assign accept = ring_in_valid && !held;

  always_ff @(posedge clk) begin
    if (accept || ring_out_valid) begin
      words[0] <= words[1];
      words[1] <= words[2];
      words[2] <= ring_in_data;
    end
  end

  assign ring_out_data = words[0];
  assign packet_op = words[0][15:12];
  assign packet_surface = words[0][11:8];
  assign packet_register = words[0][2:0];
  assign packet_data = {words[2], words[1]};

  // word 0 is in slot 1 when the last word arrives
  assign last_word = count == 2'd2;
  assign handshake = words[1][15:12] == RING_OP_WRITE || words[1][15:12] == RING_OP_INVALIDATE;

  // receive, four-phase handshake, forward
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      held <= 1'b0;
      request <= 1'b0;
      releasing <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      if (accept || ring_out_valid) begin
        count <= last_word ? 2'd0 : count + 2'd1;
      end

      if (accept && last_word) begin
        held <= 1'b1;
      end else if (ring_out_valid && last_word) begin
        held <= 1'b0;
      end

      if (accept && last_word && handshake) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end

      if (request && acknowledge_sync) begin
        releasing <= 1'b1;
      end else if (!acknowledge_sync) begin
        releasing <= 1'b0;
      end

      if (accept && last_word && !handshake) begin
        ring_out_valid <= 1'b1;
      end else if (releasing && !acknowledge_sync) begin
        ring_out_valid <= 1'b1;
      end else if (last_word) begin
        ring_out_valid <= 1'b0;
      end
    end
  end

endmodule
