`timescale 1ns/1ps

module rop_latency_tb;

  // Single hits, one at a time, on every region of every partition. The latency runs from the edge
  // that takes the bin's last region buffer read to the edge that takes the record at the framer input.

  localparam real HALF_PERIOD = 4.1665;
  localparam real TIME_LIMIT = 200000.0;
  localparam int PARTITIONS = 4;
  localparam int REGIONS = 2;
  localparam int HITS_PER_REGION = 8;
  localparam int WINDOW = 4;

  // CLOCK AND PORTS
  logic           clk_core = 1'b0;
  logic           rst_n = 1'b0;
  logic           bx_strobe = 1'b0;
  logic [63:0]    drain_valid = '0;
  logic [1599:0]  drain_hit = '0;
  logic [63:0]    drain_ready;
  logic [263:0]   lane_data;
  logic           axi_aclk;
  logic           s_axi_aresetn = 1'b0;
  logic           s_axi_awvalid = 1'b0;
  logic           s_axi_awready;
  logic [7:0]     s_axi_awaddr = '0;
  logic           s_axi_wvalid = 1'b0;
  logic           s_axi_wready;
  logic [31:0]    s_axi_wdata = '0;
  logic           s_axi_bvalid;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arvalid = 1'b0;
  logic           s_axi_arready;
  logic [7:0]     s_axi_araddr = '0;
  logic           s_axi_rvalid;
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
    .lane_ready    (4'hf),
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
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // INTERNAL PROBES
  // Port B of every region buffer and the framer's input handshake.
  logic [PARTITIONS*REGIONS-1:0] read_strobe;
  logic                          record_taken;
  logic [10:0]                   record_addr;

  assign read_strobe[0] = dut.u_part0.g_region[0].u_buffer.read_en;
  assign read_strobe[1] = dut.u_part0.g_region[1].u_buffer.read_en;
  assign read_strobe[2] = dut.u_part1.g_region[0].u_buffer.read_en;
  assign read_strobe[3] = dut.u_part1.g_region[1].u_buffer.read_en;
  assign read_strobe[4] = dut.u_part2.g_region[0].u_buffer.read_en;
  assign read_strobe[5] = dut.u_part2.g_region[1].u_buffer.read_en;
  assign read_strobe[6] = dut.u_part3.g_region[0].u_buffer.read_en;
  assign read_strobe[7] = dut.u_part3.g_region[1].u_buffer.read_en;

  assign record_taken = dut.u_framer.fr_valid & dut.u_framer.fr_ready;
  assign record_addr = dut.u_framer.fr_addr;

  // MEASUREMENT
  // Probes are sampled on the falling edge, ahead of the rising edge that takes them.
  int unsigned edge_count = 0;
  int unsigned last_read [PARTITIONS*REGIONS];
  int          reads [PARTITIONS*REGIONS];
  int          records = 0;
  int          last_latency = -1;
  int          last_unit = -1;
  int          errors = 0;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  always @(negedge clk_core) begin
    for (int unit = 0; unit < PARTITIONS*REGIONS; unit++) begin
      if (read_strobe[unit] === 1'b1) begin
        last_read[unit] = edge_count;
        reads[unit]++;
      end
    end

    if (!rst_n) begin
      records = 0;
    end else if ($isunknown(record_taken)) begin
      errors++;
      $display("LATENCY framer handshake unknown at edge %0d", edge_count);
    end else if (record_taken) begin
      records++;
      last_unit = record_addr[10:8];
      if (reads[last_unit] == 0) begin
        errors++;
        $display("LATENCY record of partition %0d region %0d with no buffer read", last_unit / 2, last_unit % 2);
      end else begin
        last_latency = edge_count - last_read[last_unit];
      end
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
      errors++;
      $display("LATENCY write 0x%02h got no OKAY response (bvalid %b bresp %b)", address, s_axi_bvalid, s_axi_bresp);
    end
    @(posedge axi_aclk);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge axi_aclk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    for (int wait_cycles = 0; wait_cycles < 200 && s_axi_arvalid; wait_cycles++) begin
      @(posedge axi_aclk);
      if (s_axi_arready) s_axi_arvalid <= 1'b0;
    end
    for (int wait_cycles = 0; wait_cycles < 200 && s_axi_rvalid !== 1'b1; wait_cycles++) @(posedge axi_aclk);
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) begin
      errors++;
      $display("LATENCY read 0x%02h got no OKAY response (rvalid %b rresp %b)", address, s_axi_rvalid, s_axi_rresp);
    end
    @(posedge axi_aclk);
  endtask

  // ONE HIT
  // The hit is held until its drain port takes it, then the bench waits for its record.
  task automatic single_hit(int partition, int region, int index, output int latency);
    int pair;
    int row;
    int records_before;

    pair = 16 * partition + 8 * region + (index * 3 + partition) % 8;
    row = (37 * index + 11 * partition + 5 * region) % 256;
    records_before = records;
    latency = -1;

    @(posedge clk_core);
    drain_valid[pair] <= 1'b1;
    drain_hit[25*pair +: 25] <= {row[7:0], index[0], 4'd9, bx_count[11:0]};
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge clk_core);
      if (drain_ready[pair] === 1'b1) break;
    end
    drain_valid[pair] <= 1'b0;

    for (int wait_cycles = 0; wait_cycles < 600 && records == records_before; wait_cycles++) @(posedge clk_core);
    if (records != records_before + 1) begin
      errors++;
      $display("LATENCY hit on pair %0d gave %0d records at the framer", pair, records - records_before);
      return;
    end
    if (last_unit != REGIONS * partition + region) begin
      errors++;
      $display("LATENCY hit on pair %0d came out as partition %0d region %0d", pair, last_unit / 2, last_unit % 2);
      return;
    end
    latency = last_latency;

    // Quiet gap, so the next hit meets no other traffic
    repeat (20) @(posedge clk_core);
    if (records != records_before + 1) begin
      errors++;
      $display("LATENCY hit on pair %0d gave a second record", pair);
    end
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $error("LATENCY FAIL time limit reached");
    $finish;
  end

  // SEQUENCE
  initial begin
    int bound;
    int latency;
    int worst;
    int measured;
    int unit_min [PARTITIONS*REGIONS];
    int unit_max [PARTITIONS*REGIONS];
    logic [31:0] data;

    if (!$value$plusargs("latency_bound=%d", bound)) bound = 12;

    // Both resets at their minimum length
    repeat (16) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (2) @(posedge axi_aclk);
    s_axi_aresetn <= 1'b1;
    repeat (20) @(posedge clk_core);

    // Configuration
    axi_write(8'h04, WINDOW);
    axi_write(8'h00, 32'd1);
    axi_read(8'h04, data);
    if (data !== WINDOW) begin
      errors++;
      $display("LATENCY WINDOW reads %0d after writing %0d", data, WINDOW);
    end
    repeat (20) @(posedge clk_core);

    // Hits
    worst = -1;
    measured = 0;
    for (int unit = 0; unit < PARTITIONS*REGIONS; unit++) begin
      unit_min[unit] = 1 << 30;
      unit_max[unit] = -1;
    end
    for (int index = 0; index < HITS_PER_REGION; index++) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        for (int region = 0; region < REGIONS; region++) begin
          single_hit(partition, region, index, latency);
          if (latency >= 0) begin
            measured++;
            if (latency < unit_min[REGIONS*partition+region]) unit_min[REGIONS*partition+region] = latency;
            if (latency > unit_max[REGIONS*partition+region]) unit_max[REGIONS*partition+region] = latency;
            if (latency > worst) worst = latency;
          end
        end
      end
    end

    // RESULT
    $display("LATENCY partition region reads min max");
    for (int unit = 0; unit < PARTITIONS*REGIONS; unit++) begin
      $display("LATENCY %9d %6d %4d %3d %3d", unit / 2, unit % 2, reads[unit], unit_min[unit], unit_max[unit]);
      if (unit_max[unit] > bound) begin
        errors++;
        $display("LATENCY partition %0d region %0d takes %0d cycles, above the bound of %0d", unit / 2, unit % 2,
                 unit_max[unit], bound);
      end
    end
    if (measured != PARTITIONS * REGIONS * HITS_PER_REGION) begin
      errors++;
      $display("LATENCY %0d of %0d hits measured", measured, PARTITIONS * REGIONS * HITS_PER_REGION);
    end
    if (errors == 0) begin
      $display("LATENCY PASS worst %0d cycles over %0d records, bound %0d", worst, measured, bound);
    end else begin
      $error("LATENCY FAIL %0d errors, worst %0d cycles, bound %0d", errors, worst, bound);
    end
    $finish;
  end

endmodule
