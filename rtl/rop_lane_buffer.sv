// Lane buffer on the kit's single-port 256x64 SRAM.
module rop_lane_buffer (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The read enable is driven only for an access that reads, so the macro's
  // read circuit stays off in idle cycles.
  logic read;

  assign read = enable & ~write;

  // read_data is the DOUT pin, 5.2 ns after the clock at the slow corner, so the
  // user captures it in a register with no logic in front.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    // PORT A
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),

    // BIST OFF
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
