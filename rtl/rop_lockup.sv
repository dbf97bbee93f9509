// Lockup latch at the end of a scan chain, open while the clock is low.
module rop_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The reset is tied inactive so that no reset can clear a chain.
  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
