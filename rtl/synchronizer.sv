module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
      q <= '0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule

// The first stage of a synchronizer whose second stage is a register of the unit that it feeds, which must be its
// only load.
module synchronizer_first_stage (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
  end

  assign q = first;

endmodule
