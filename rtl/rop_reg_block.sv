// Register block with the AXI4-Lite slave, the register file and their pipelines.
module rop_reg_block
  import rop_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   clk_axi,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // AXI4-LITE
  input  logic                   s_axi_aresetn,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // PARTITION CONFIGURATION
  output logic [3:0]             cfg_run,
  output logic [4*WINDOW_W-1:0]  cfg_window,
  output logic [4*PAIRS-1:0]     cfg_mask,
  output logic [3:0]             lane_enable,

  // STATUS AND COUNTS
  input  logic [4*2*CNT_W-1:0]   cnt_overflow,
  input  logic [4*2*CNT_W-1:0]   cnt_late,
  input  logic [3:0]             partition_empty,
  input  logic [7:0]             unit_empty
);

  // CROSSING
  // clk_axi is clk_core divided by 2 with a fixed phase, so both directions are
  // timed as one core cycle and need no synchronizer.
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        core_alive;
  logic [1:0]  result_response;
  logic [31:0] result_data;

  rop_axi_slave u_axi_slave (
    .clk                (clk_axi),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .core_alive         (core_alive),
    .result_response    (result_response),
    .result_data        (result_data)
  );

  // REGISTER FILE
  logic                run;
  logic [WINDOW_W-1:0] window;
  logic [3:0]          lane_enable_register;
  logic [63:0]         mask;
  logic                all_empty;
  logic [8*CNT_W-1:0]  overflow_count;
  logic [8*CNT_W-1:0]  late_count;
  logic                config_load;
  logic                count_sample;

  rop_register_file u_register_file (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .core_alive         (core_alive),
    .result_response    (result_response),
    .result_data        (result_data),
    .run                (run),
    .window             (window),
    .lane_enable        (lane_enable_register),
    .mask               (mask),
    .config_load        (config_load),
    .count_sample       (count_sample),
    .all_empty          (all_empty),
    .overflow_count     (overflow_count),
    .late_count         (late_count)
  );

  // CONFIGURATION PIPELINES
  localparam int CONFIG_W = 1 + WINDOW_W + PAIRS;

  for (genvar partition = 0; partition < 4; partition++) begin : g_config
    rop_gated_pipeline #(
      .WIDTH       (CONFIG_W),
      .DEPTH       (DEPTH)
    ) u_pipeline (
      .clk     (clk_core),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (config_load),
      .d       ({run, window, mask[PAIRS*partition +: PAIRS]}),
      .q       ({cfg_run[partition], cfg_window[WINDOW_W*partition +: WINDOW_W], cfg_mask[PAIRS*partition +: PAIRS]})
    );
  end

  rop_pipeline #(
    .WIDTH       (4),
    .DEPTH       (DEPTH)
  ) u_lane_pipeline (
    .clk   (clk_core),
    .d     (lane_enable_register),
    .q     (lane_enable)
  );

  // RETURN PIPELINES
  // The empty flags go on in every cycle. The counts are read only through
  // the register file's count select, so their last stage loads only for a
  // request.
  localparam int RETURN_W = 4 * CNT_W + 1;

  logic [3:0] partition_empty_returned;
  logic [7:0] unit_empty_returned;

  for (genvar partition = 0; partition < 4; partition++) begin : g_return
    logic                partition_empty_early;
    logic [4*CNT_W-1:0]  count_early;
    logic [4*CNT_W-1:0]  count_held;  // no reset pin
    logic                count_clock;

    rop_pipeline #(
      .WIDTH       (RETURN_W),
      .DEPTH       (DEPTH - 1)
    ) u_pipeline (
      .clk   (clk_core),
      .d     ({partition_empty[partition], cnt_late[2*CNT_W*partition +: 2*CNT_W], cnt_overflow[2*CNT_W*partition +: 2*CNT_W]}),
      .q     ({partition_empty_early, count_early})
    );

    always_ff @(posedge clk_core) begin
      partition_empty_returned[partition] <= partition_empty_early;
    end

    rop_clock_gate u_count_gate (
      .clk         (clk_core),
      .enable      (count_sample),
      .test_enable (scan_en),
      .gclk        (count_clock)
    );

    always_ff @(posedge count_clock) begin
      count_held <= count_early;
    end

    assign {late_count[2*CNT_W*partition +: 2*CNT_W], overflow_count[2*CNT_W*partition +: 2*CNT_W]} = count_held;
  end

  rop_pipeline #(
    .WIDTH       (8),
    .DEPTH       (DEPTH)
  ) u_unit_pipeline (
    .clk   (clk_core),
    .d     (unit_empty),
    .q     (unit_empty_returned)
  );

  assign all_empty = (&partition_empty_returned) & (&unit_empty_returned);

endmodule
