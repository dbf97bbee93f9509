// Bunch-crossing counter with its pipelines to the partitions.
module rop_bx_counter
  import rop_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bx_strobe,
  output logic [3:0]        partition_strobe,
  output logic [4*TS_W-1:0] partition_bcid
);

  // STROBE INPUT
  // Both strobe registers have no reset pin. The matrix counts a strobe in the
  // first cycle after the reset, and the count register, released a cycle after
  // the input register, still sees it through the second one.
  logic strobe_sample;
  logic strobe_delayed;

  always_ff @(posedge clk) begin
    strobe_sample <= bx_strobe;
    strobe_delayed <= strobe_sample;
  end

  // COUNT
  logic [TS_W-1:0] count;
  logic            advanced;  // count took a new value

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      advanced <= 1'b0;
    end else begin
      count <= count + TS_W'(strobe_delayed);
      advanced <= strobe_delayed;
    end
  end

  // PARTITION PIPELINES
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    rop_pipeline #(
      .WIDTH (TS_W + 1),
      .DEPTH (DEPTH)
    ) u_pipeline (
      .clk   (clk),
      .d     ({advanced, count}),
      .q     ({partition_strobe[partition], partition_bcid[TS_W*partition +: TS_W]})
    );
  end

endmodule
