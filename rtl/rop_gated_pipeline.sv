// Fixed-depth register pipeline whose stages load only when new data reaches them.
module rop_gated_pipeline #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,   // d is new in this cycle
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // LOAD FLAGS
  // The flags follow the data down the stages. A reset sets them, so the
  // stages fill with the reset values of their sources during the reset, as
  // an ungated pipeline does.
  logic [DEPTH-1:0] stage_load;

  assign stage_load[0] = load;

  for (genvar index = 1; index < DEPTH; index++) begin : g_flag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_load[index] <= 1'b1;
      end else begin
        stage_load[index] <= stage_load[index-1];
      end
    end
  end

  // STAGES
  logic [DEPTH-1:0][WIDTH-1:0] stage;  // no reset pin
  logic [DEPTH-1:0]            stage_clock;

  for (genvar index = 0; index < DEPTH; index++) begin : g_stage
    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[index]),
      .test_enable (scan_en),
      .gclk        (stage_clock[index])
    );

    if (index == 0) begin : g_first
      always_ff @(posedge stage_clock[index]) begin
        stage[index] <= d;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[index]) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign q = stage[DEPTH-1];

endmodule
