`timescale 1ns/1ps

module rop_xcheck_tb;

  // Flops and memories start unknown, so every control output must become known through the two
  // resets at their minimum length alone.

  localparam real HALF_PERIOD = 4.1665;
  localparam real TIME_LIMIT = 20000.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_EDGES = 2;
  localparam int RUN_CYCLES = 600;

  // CLOCK AND INPUTS
  logic           clk_core = 1'b0;
  logic           rst_n = 1'b0;
  logic           bx_strobe = 1'b0;
  logic [63:0]    drain_valid = '0;
  logic [1599:0]  drain_hit = '0;
  logic [63:0]    drain_ready;
  logic [263:0]   lane_data;
  logic [3:0]     lane_ready = 4'hf;
  logic           axi_aclk;
  logic           s_axi_aresetn = 1'b0;
  logic           s_axi_awvalid = 1'b0;
  logic           s_axi_awready;
  logic [7:0]     s_axi_awaddr = '0;
  logic           s_axi_wvalid = 1'b0;
  logic           s_axi_wready;
  logic [31:0]    s_axi_wdata = '0;
  logic           s_axi_bvalid;
  logic           s_axi_bready = 1'b1;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arvalid = 1'b0;
  logic           s_axi_arready;
  logic [7:0]     s_axi_araddr = '0;
  logic           s_axi_rvalid;
  logic           s_axi_rready = 1'b1;
  logic [31:0]    s_axi_rdata;
  logic [1:0]     s_axi_rresp;
  logic [7:0]     scan_out;

  always #(HALF_PERIOD) clk_core = ~clk_core;

  rop_top dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .bx_strobe     (bx_strobe),
    .drain_valid   (drain_valid),
    .drain_hit     (drain_hit),
    .drain_ready   (drain_ready),
    .lane_data     (lane_data),
    .lane_ready    (lane_ready),
    .axi_aclk      (axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CHECKS
  // Outputs change after the rising edge, so they are sampled on the falling edge.
  bit core_checked = 0;
  bit axi_checked = 0;
  int checked_cycles = 0;
  int errors = 0;
  int data_blocks = 0;
  int accepted_hits = 0;

  task automatic unknown(string name, string value);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK unknown %s = %s in checked cycle %0d", name, value, checked_cycles);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      checked_cycles++;
      if ($isunknown(drain_ready)) unknown("drain_ready", $sformatf("%h", drain_ready));
      if ($isunknown(axi_aclk)) unknown("axi_aclk", $sformatf("%b", axi_aclk));
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(lane_data[66*lane+64 +: 2])) begin
          unknown($sformatf("lane %0d header", lane), $sformatf("%b", lane_data[66*lane+64 +: 2]));
        end else if ($isunknown(lane_data[66*lane +: 64])) begin
          unknown($sformatf("lane %0d payload", lane), $sformatf("%h", lane_data[66*lane +: 64]));
        end
        if (lane_ready[lane] && lane_data[66*lane+64 +: 2] == 2'b01) data_blocks++;
      end
      accepted_hits += $countones(drain_valid & drain_ready);
    end

    if (axi_checked) begin
      if ($isunknown(s_axi_awready)) unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready)) unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if ($isunknown(s_axi_bresp)) unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if ($isunknown(s_axi_rresp)) unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) unknown("s_axi_rdata", $sformatf("%h", s_axi_rdata));
    end
  end

  // BUNCH CROSSING
  int bx_phase = 0;
  int bx_count = 0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      bx_phase <= 0;
      bx_count <= 0;
      bx_strobe <= 1'b0;
    end else begin
      bx_phase <= (bx_phase + 1) % 3;
      bx_strobe <= bx_phase == 2;
      if (bx_strobe) bx_count <= (bx_count + 1) % 4096;
    end
  end

  // AXI ACCESSES
  int bad_responses = 0;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge axi_aclk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    for (int wait_cycles = 0; wait_cycles < 200 && (s_axi_awvalid || s_axi_wvalid); wait_cycles++) begin
      @(posedge axi_aclk);
      if (s_axi_awready) s_axi_awvalid <= 1'b0;
      if (s_axi_wready) s_axi_wvalid <= 1'b0;
    end
    for (int wait_cycles = 0; wait_cycles < 200 && s_axi_bvalid !== 1'b1; wait_cycles++) @(posedge axi_aclk);
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00) begin
      bad_responses++;
      $display("XCHECK write 0x%02h got no OKAY response (bvalid %b bresp %b)", address, s_axi_bvalid, s_axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(posedge axi_aclk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    for (int wait_cycles = 0; wait_cycles < 200 && s_axi_arvalid; wait_cycles++) begin
      @(posedge axi_aclk);
      if (s_axi_arready) s_axi_arvalid <= 1'b0;
    end
    for (int wait_cycles = 0; wait_cycles < 200 && s_axi_rvalid !== 1'b1; wait_cycles++) @(posedge axi_aclk);
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) begin
      bad_responses++;
      $display("XCHECK read 0x%02h got no OKAY response (rvalid %b rresp %b)", address, s_axi_rvalid, s_axi_rresp);
    end
  endtask

  // HITS
  // One hit on each of a few column pairs, each held until its drain port takes it.
  task automatic offer_hit(int pair, int row);
    @(posedge clk_core);
    drain_valid[pair] <= 1'b1;
    drain_hit[25*pair +: 25] <= {row[7:0], 1'b0, 4'd5, bx_count[11:0]};
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge clk_core);
      if (drain_ready[pair] === 1'b1) break;
    end
    drain_valid[pair] <= 1'b0;
  endtask

  // FOUR-STATE START
  // Outputs that are known before any reset mean the simulator did not start from X.
  bit start_unknown = 0;

  initial begin
    @(negedge clk_core);
    start_unknown = $isunknown(lane_data) || $isunknown(drain_ready);
  end

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $error("XCHECK FAIL time limit reached");
    $finish;
  end

  // SEQUENCE
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    core_checked = 1;
    rst_n <= 1'b1;

    // s_axi_aresetn stays low for its minimum length once axi_aclk runs.
    repeat (AXI_RESET_EDGES) @(posedge axi_aclk);
    axi_checked = 1;
    s_axi_aresetn <= 1'b1;

    // A known workload after the resets
    repeat (40) @(posedge clk_core);
    axi_read(8'h0c);
    axi_write(8'h00, 32'd1);
    repeat (20) @(posedge clk_core);
    offer_hit(3, 17);
    offer_hit(20, 100);
    offer_hit(41, 200);
    offer_hit(62, 255);
    axi_read(8'h40);

    while (checked_cycles < RUN_CYCLES) @(posedge clk_core);
    axi_read(8'h0c);
    @(negedge clk_core);

    // RESULT
    if (accepted_hits != 4) begin
      $display("XCHECK %0d of 4 hits were taken", accepted_hits);
      errors++;
    end
    if (bad_responses != 0) errors++;
    if (!start_unknown) begin
      $display("XCHECK outputs were known before the reset, so the run did not start from X");
      errors++;
    end
    if (data_blocks == 0) begin
      $display("XCHECK no data block left a lane, so the payload was never checked");
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d cycles checked, %0d data blocks, %0d hits", checked_cycles, data_blocks, accepted_hits);
    end else begin
      $error("XCHECK FAIL %0d unknown or missing values", errors);
    end
    $finish;
  end

endmodule
