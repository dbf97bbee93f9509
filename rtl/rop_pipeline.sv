// Fixed-depth register pipeline without a reset pin.
module rop_pipeline #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages take no reset: they cross the die, and the core reset lasts long
  // enough to fill them with the reset values of their sources.
  logic [WIDTH-1:0] stage [DEPTH];  // no reset pin

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int index = 1; index < DEPTH; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign q = stage[DEPTH-1];

endmodule
