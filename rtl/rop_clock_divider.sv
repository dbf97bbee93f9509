// Divide-by-2 of the core clock for the AXI domain.
module rop_clock_divider (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  logic divided;  // no reset pin

  // The clear goes through D, so the output never gets a short high phase and
  // stays low from the first edge after enable falls.
  always_ff @(posedge clk) begin
    divided <= enable & ~divided;
  end

  assign clk_out = divided;

endmodule
