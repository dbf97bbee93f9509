`timescale 1ns/1ps

module rop_scan_tb;

  import rop_scan_chains::*;

  // Both resets stay asserted through the whole shift, so a reset that test mode fails to hold
  // off clears bits and shows as a mismatch.

  localparam real PERIOD = 40.0;
  localparam real SAMPLE = 15.0;
  localparam int EXTRA_BITS = 64;
  localparam int SEARCH = 8;

  // CLOCK AND INPUTS
  logic           clk_core = 1'b0;
  logic           scan_en = 1'b1;
  logic           test_mode = 1'b1;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;
  logic [63:0]    drain_ready;
  logic [263:0]   lane_data;
  logic           axi_aclk;
  logic           s_axi_awready;
  logic           s_axi_wready;
  logic           s_axi_bvalid;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arready;
  logic           s_axi_rvalid;
  logic [31:0]    s_axi_rdata;
  logic [1:0]     s_axi_rresp;

  rop_top dut (
    .clk_core      (clk_core),
    .rst_n         (1'b0),
    .bx_strobe     (1'b0),
    .drain_valid   (64'd0),
    .drain_hit     (1600'd0),
    .drain_ready   (drain_ready),
    .lane_data     (lane_data),
    .lane_ready    (4'd0),
    .axi_aclk      (axi_aclk),
    .s_axi_aresetn (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERNS
  // Each chain gets its own 16-bit LFSR sequence, which holds runs of both values up to 15 long.
  function automatic logic [15:0] advance(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int longest;
  int cycles;
  logic [15:0] state [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (FLOPS[chain] > longest) ? FLOPS[chain] : longest;
      state[chain] = 16'h1 + 16'(chain * 4099);
    end
    cycles = 2 * longest + EXTRA_BITS;

    // SHIFT
    // A bit applied in cycle c leaves the last flop after FLOPS rising edges. It is sampled late
    // in the low phase, where a chain that ends on a lockup latch has passed it too.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      #(SAMPLE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #(PERIOD / 2 - SAMPLE) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
    end

    check_chains();
    $finish;
  end

  // CHECK
  // Every bit that has passed the whole chain is compared, unknowns included.
  task automatic check_chains();
    int failed = 0;
    int compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int first = -1;
      for (int cycle = FLOPS[chain]; cycle < cycles; cycle++) begin
        logic expected = sent[chain][cycle - FLOPS[chain]] ^ INVERTED[chain];
        compared++;
        if (seen[chain][cycle] !== expected) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      if (mismatches > 0) begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d flops, first in cycle %0d (seen %b), delay found %0s",
                 chain, mismatches, cycles - FLOPS[chain], FLOPS[chain], first, seen[chain][first],
                 found_delay(chain));
      end else begin
        $display("chain %0d: %0d flops, %0d lockup latches, %0d bits through", chain, FLOPS[chain],
                 LATCHES[chain], cycles - FLOPS[chain]);
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains lost or changed bits", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits compared with test mode, scan enable and both resets asserted",
               CHAINS, compared);
    end
  endtask

  // The delay at which the chain's output matches its input, for the failure message.
  function automatic string found_delay(int chain);
    for (int delay = FLOPS[chain] - SEARCH; delay <= FLOPS[chain] + SEARCH; delay++) begin
      bit match = 1'b1;
      for (int cycle = FLOPS[chain] + SEARCH; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ INVERTED[chain])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return $sformatf("%0d", delay);
    end
    return "none";
  endfunction

endmodule
