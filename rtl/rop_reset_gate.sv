// Reset gate that holds the reset inactive in test mode.
module rop_reset_gate (
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  sg13g2_or2_1 u_cell (
    .A (rst_n_in),
    .B (test_mode),
    .X (rst_n_out)
  );

endmodule
