`timescale 1ns/1ps

module rop_registers_tb;

  import rop_pkg::*;

  localparam real HALF_PERIOD = 4.1665;
  localparam real TIME_LIMIT = 500000.0;
  localparam int REGIONS = 8;
  localparam int RESET_CYCLES = 16;      // rst_n minimum
  localparam int AXI_RESET_CYCLES = 2;   // s_axi_aresetn minimum, in axi_aclk cycles
  localparam int SETTLE_CYCLES = 16;     // counts held this long before a read
  localparam int RESPONSE_LIMIT = 64;    // axi_aclk cycles to wait for a handshake
  localparam int AGE_MIN = 4;            // a count read is this many cycles old at least
  localparam int AGE_MAX = 12;           // and this many at most
  localparam int HISTORY = 64;
  localparam int OKAY = 0;
  localparam int LATE = 1;
  localparam int OVERFLOW = 0;

  // CLOCKS AND PORTS
  // axi_aclk is clk_core divided by 2, held low in a core reset and started
  // with a rising edge at the first edge after it, as the top makes it.
  logic                     clk_core = 1'b0;
  logic                     clk_axi = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     s_axi_aresetn = 1'b0;
  logic                     s_axi_awvalid = 1'b0;
  logic                     s_axi_awready;
  logic [7:0]               s_axi_awaddr = '0;
  logic                     s_axi_wvalid = 1'b0;
  logic                     s_axi_wready;
  logic [31:0]              s_axi_wdata = '0;
  logic                     s_axi_bvalid;
  logic                     s_axi_bready = 1'b0;
  logic [1:0]               s_axi_bresp;
  logic                     s_axi_arvalid = 1'b0;
  logic                     s_axi_arready;
  logic [7:0]               s_axi_araddr = '0;
  logic                     s_axi_rvalid;
  logic                     s_axi_rready = 1'b0;
  logic [31:0]              s_axi_rdata;
  logic [1:0]               s_axi_rresp;
  logic [3:0]               cfg_run;
  logic [4*WINDOW_W-1:0]    cfg_window;
  logic [4*PAIRS-1:0]       cfg_mask;
  logic [3:0]               lane_enable;
  logic [4*2*CNT_W-1:0]     cnt_overflow = '0;
  logic [4*2*CNT_W-1:0]     cnt_late = '0;

  always #(HALF_PERIOD) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_axi <= rst_n & ~clk_axi;
  end

  rop_reg_block dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .clk_axi         (clk_axi),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg_run         (cfg_run),
    .cfg_window      (cfg_window),
    .cfg_mask        (cfg_mask),
    .lane_enable     (lane_enable),
    .cnt_overflow    (cnt_overflow),
    .cnt_late        (cnt_late),
    .partition_empty (4'hF),
    .unit_empty      (8'hFF)
  );

  // COUNTS AT THE PARTITION PORTS
  // Region k is region k & 1 of partition k >> 1, in bits [16r+15:16r] of
  // that partition's count port.
  function automatic int count_offset(input int region);
    return 2 * CNT_W * (region >> 1) + CNT_W * (region & 1);
  endfunction

  function automatic logic [7:0] count_address(input int region, input int kind);
    return 8'(8'h40 + 8 * region + 4 * kind);
  endfunction

  function automatic string count_name(input int region, input int kind);
    return $sformatf("%s[%0d]", kind == LATE ? "LATE" : "OVF", region);
  endfunction

  task automatic set_count(input int region, input int kind, input logic [CNT_W-1:0] value);
    if (kind == LATE) begin
      cnt_late[count_offset(region) +: CNT_W] = value;
    end else begin
      cnt_overflow[count_offset(region) +: CNT_W] = value;
    end
  endtask

  function automatic logic [CNT_W-1:0] get_count(input int region, input int kind);
    return kind == LATE ? cnt_late[count_offset(region) +: CNT_W] : cnt_overflow[count_offset(region) +: CNT_W];
  endfunction

  // Every count gets a value of its own in each pattern, and the second
  // pattern is the first inverted, so every bit is read once at 1 and once at 0.
  function automatic logic [CNT_W-1:0] pattern_value(input int pattern, input int region, input int kind);
    logic [3:0]       tag;
    logic [CNT_W-1:0] value;
    tag = {1'(kind), 3'(region)};
    value = {4{tag}};
    case (pattern)
      0: return value;
      1: return ~value;
      2: return {value[11:0], value[15:12]} ^ 16'h5a5a;
      default: return ~({value[11:0], value[15:12]} ^ 16'h5a5a);
    endcase
  endfunction

  // CORE CYCLES
  // LATE[5] as sampled on each clk_core edge. The count goes up before
  // axi_aclk rises on the same edge, so a read takes core_cycle - 1 as the
  // edge of its response.
  longint           core_cycle = 0;
  logic [CNT_W-1:0] ramp_history [HISTORY];

  always @(posedge clk_core) begin
    ramp_history[core_cycle % HISTORY] = get_count(5, LATE);
    core_cycle++;
  end

  // CHECKS
  int failures = 0;
  int reads = 0;

  function automatic void fail(input string text);
    failures++;
    $error("REGISTERS FAIL %s", text);
  endfunction

  // AXI4-LITE READ
  // Inputs change 1 ns after an axi_aclk edge and are sampled on the next.
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint response_cycle);
    int waited;

    @(posedge clk_axi);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < RESPONSE_LIMIT);
    if (s_axi_arready !== 1'b1) fail($sformatf("read of 0x%02h: arready stayed 0", address));
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_LIMIT);
    if (s_axi_rvalid !== 1'b1) fail($sformatf("read of 0x%02h: no response", address));
    response_cycle = core_cycle - 1;  // the edge just passed
    data = s_axi_rdata;
    response = s_axi_rresp;
    #1;
    s_axi_rready = 1'b0;
    reads++;
  endtask

  // STEADY COUNTS
  // Each count held for longer than a read can look back, then read and
  // compared with the value at the partition port.
  task automatic read_pattern(input int pattern);
    logic [31:0] data;
    logic [1:0]  response;
    longint      response_cycle;
    logic [31:0] expected;

    @(negedge clk_core);
    for (int region = 0; region < REGIONS; region++) begin
      set_count(region, LATE, pattern_value(pattern, region, LATE));
      set_count(region, OVERFLOW, pattern_value(pattern, region, OVERFLOW));
    end
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    for (int region = 0; region < REGIONS; region++) begin
      for (int kind = 0; kind < 2; kind++) begin
        expected = {16'h0, pattern_value(pattern, region, kind)};
        axi_read(count_address(region, kind), data, response, response_cycle);
        if (response !== 2'(OKAY)) begin
          fail($sformatf("%s response %0d, expected OKAY", count_name(region, kind), response));
        end
        if (data !== expected) begin
          fail($sformatf("%s read 0x%08h expected 0x%08h in pattern %0d", count_name(region, kind), data, expected,
                         pattern));
        end
      end
    end
  endtask

  // MOVING COUNT
  // LATE[5] goes up by one in every cycle, and each read must return one of
  // the values that it had 4 to 12 cycles before the response.
  task automatic read_ramp();
    logic [31:0]      data;
    logic [1:0]       response;
    longint           response_cycle;
    logic [CNT_W-1:0] value;
    bit               seen;
    bit               bit_2_read;
    string            window;

    bit_2_read = 1'b0;
    value = 16'h0ff0;
    fork
      begin : ramp
        forever begin
          @(negedge clk_core);
          value++;
          set_count(5, LATE, value);
        end
      end
    join_none
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    for (int read = 0; read < 24; read++) begin
      axi_read(count_address(5, LATE), data, response, response_cycle);
      seen = 1'b0;
      window = "";
      for (int age = AGE_MIN; age <= AGE_MAX; age++) begin
        if (data === {16'h0, ramp_history[(response_cycle - age) % HISTORY]}) seen = 1'b1;
      end
      if (data[2] === 1'b1) bit_2_read = 1'b1;
      if (response !== 2'(OKAY)) fail($sformatf("LATE[5] ramp response %0d, expected OKAY", response));
      if (!seen) begin
        for (int age = AGE_MAX; age >= AGE_MIN; age--) begin
          window = {window, $sformatf(" 0x%04h", ramp_history[(response_cycle - age) % HISTORY])};
        end
        fail($sformatf("LATE[5] ramp read 0x%08h, not among the values 12 to 4 cycles before the response:%s", data,
                       window));
      end
      repeat (read % 5) @(posedge clk_core);
    end
    disable fork;
    if (!bit_2_read) fail("the ramp never read LATE[5] with bit 2 set");
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $fatal(1, "REGISTERS FAIL time limit reached");
  end

  // SEQUENCE
  // Both resets at their minimum length, the interface reset released after
  // the core's.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (AXI_RESET_CYCLES + 1) @(posedge clk_axi);
    #1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(posedge clk_axi);

    for (int pattern = 0; pattern < 4; pattern++) begin
      read_pattern(pattern);
    end
    read_ramp();

    if (failures == 0) begin
      $display("REGISTERS PASS %0d count reads, every OVF and LATE register in 4 patterns and LATE[5] counting", reads);
    end else begin
      $display("REGISTERS FAIL %0d mismatches in %0d count reads", failures, reads);
    end
    $finish;
  end

endmodule
