// Core reset input register and its pipelines to the partitions and the top.
module rop_reset_pipe #(
  parameter int DEPTH = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [3:0] partition_rst_n,
  output logic       core_released,
  output logic       local_rst_n
);

  // INPUT REGISTER
  logic reset_sample;  // no reset pin

  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
  end

  // LOCAL RESET OF THE TOP
  logic local_sample;  // no reset pin

  always_ff @(posedge clk) begin
    local_sample <= reset_sample;
  end

  rop_reset_gate u_reset_gate (
    .rst_n_in  (local_sample),
    .test_mode (test_mode),
    .rst_n_out (local_rst_n)
  );

  // The clock divider takes the ungated register, so the AXI clock starts in
  // the same cycle as the top's flops leave reset.
  assign core_released = local_sample;

  // PARTITION PIPELINES
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [DEPTH-1:0] stage;  // no reset pin

    always_ff @(posedge clk) begin
      stage <= {stage[DEPTH-2:0], reset_sample};
    end

    assign partition_rst_n[partition] = stage[DEPTH-1];
  end

endmodule
