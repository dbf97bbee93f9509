// Core reset input register and its pipelines to the partitions and the groups of the top.
module rop_reset_pipe #(
  parameter int DEPTH = 2,
  parameter int GROUPS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [3:0]        partition_rst_n,
  output logic              core_released,
  output logic [GROUPS-1:0] local_rst_n
);

  // INPUT REGISTER
  logic reset_sample;  // no reset pin

  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
  end

  // LOCAL RESETS OF THE TOP
  // The top spans the die, so each group of its units gets a reset register of
  // its own, placed among its loads. The first group sits at the west edge
  // beside the input register. The others are far from it and take a second
  // stage, so the run across the band ends at a register and leaves the last
  // one free to sit among its loads. They leave reset one cycle after the
  // first group.
  logic [GROUPS-1:0] group_sample;  // no reset pin

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    if (group == 0) begin : g_west
      always_ff @(posedge clk) begin
        group_sample[group] <= reset_sample;
      end
    end else begin : g_far
      logic relay;  // no reset pin

      always_ff @(posedge clk) begin
        relay <= reset_sample;
        group_sample[group] <= relay;
      end
    end

    rop_reset_gate u_reset_gate (
      .rst_n_in  (group_sample[group]),
      .test_mode (test_mode),
      .rst_n_out (local_rst_n[group])
    );
  end

  // The clock divider takes the ungated register of the first group, so the
  // AXI clock starts in the same cycle as the register block leaves reset.
  assign core_released = group_sample[0];

  // PARTITION PIPELINES
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [DEPTH-1:0] stage;  // no reset pin

    always_ff @(posedge clk) begin
      stage <= {stage[DEPTH-2:0], reset_sample};
    end

    assign partition_rst_n[partition] = stage[DEPTH-1];
  end

endmodule
