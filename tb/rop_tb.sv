`timescale 1ns/1ps

module rop_tb;

  import rop_model::*;
  import rop_axi::*;

  // CLOCK
  real period_ns = 8.333;
  logic clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic bx_strobe = 1'b0;
  logic [63:0] drain_valid = '0;
  logic [1599:0] drain_hit = '0;
  wire [63:0] drain_ready;
  wire [263:0] lane_data;
  logic [3:0] lane_ready = '0;
  wire axi_aclk;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hf;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rop_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .bx_strobe(bx_strobe),
    .drain_valid(drain_valid),
    .drain_hit(drain_hit),
    .drain_ready(drain_ready),
    .lane_data(lane_data),
    .lane_ready(lane_ready),
    .axi_aclk(axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  int strobe_phase = 0;
  int bx = 0;
  int abs_bx = 0;
  int epoch_base = 0;
  bit live = 1'b0;                 // a core reset has been released since time 0
  int reset_low = 0;               // consecutive cycles with rst_n sampled at 0
  int since_release = 1000;
  bit no_traffic_since_release = 1'b1;
  bit axi_clock_seen = 1'b0;
  scoreboard board = new();
  stream_reader reader = new();

  // SAMPLED OUTPUTS (after each falling edge, valid for the next rising edge)
  logic [63:0] seen_ready = '0;
  logic [263:0] seen_lane = '0;
  logic seen_aclk = 1'b0;
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_arready = 1'b0;
  logic seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0] seen_rresp = '0;

  // REGISTER MIRROR
  bit run_now = 1'b0;
  int window_now = 16;
  int lane_enable_now = 4'hf;
  bit [63:0] mask_now = '0;
  bit unsure_open [64];
  longint unsure_until [64];

  // MATRIX
  int port_queue [64][$];
  int port_offer [64];
  longint port_last [64];
  bit [63:0] pair_hold = '0;
  int traffic_mode = 0;            // 0 none, 1 clusters inside one core, 2 clusters at random positions
  real traffic_rate = 0.0;
  real traffic_budget = 0.0;
  bit [63:0] traffic_pairs = '1;
  longint made_hits = 0;
  longint made_first_cycle = -1;
  longint made_last_cycle = -1;
  int made_crossings = 0;
  int made_ids [$];
  bit used_pixel [int];
  bit used_core [int];
  bit unique_keys = 1'b0;          // no pixel fires twice with one 12-bit timestamp in the run
  bit used_key [int];

  // LANES
  int lane_mode = 0;               // 0 always ready, 1 random, 2 stalled, 3 lane 2 random and the others ready
  int lane_ready_percent = 100;

  // AXI MASTER
  axi_op axi_queue [$];
  axi_op axi_now = null;
  int axi_low_edges = 0;
  int axi_release_after = 0;       // edges with s_axi_aresetn low before the bench releases it, 0 for never
  bit axi_edge = 1'b0;             // axi_aclk rose at the last rising edge of clk_core
  longint axi_edges = 0;
  bit b_held = 1'b0;               // bvalid was 1 and bready 0 at the last edge
  logic [1:0] b_held_resp = '0;
  bit r_held = 1'b0;               // rvalid was 1 and rready 0 at the last edge
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;

  // FIGURES
  longint recovered_cycle = -1;
  int recovery_margin_bx = 12;
  bit watch_recovery = 1'b0;

  // STATUS SEEN BY THE BENCH
  bit idle_claimed = 1'b0;         // a write that needs IDLE was taken, and RUN is still 0

  // HOLD LIMIT REPLAY
  bit replay_hold = 1'b0;
  longint replay_stop = 0;
  longint replay_resume = 0;
  longint replay_free = 0;
  longint replay_first_block = 0;

  // BOUNDS OF THE LAG RUN
  // Each is checked wherever the ports show it. The plusargs set them tighter for the bad cases.
  int take_bound = 24;             // cycles from a hit's handshake to its region writer
  int trail_bound = 16;            // BX by which a region's BX count trails the bench's
  int framer_bound = 16;           // blocks that the framer holds of its own
  localparam int QUIET_CYCLES = 200;
  longint handshake_cycle [64][$]; // last two handshakes of each drain port
  bit handshake_stored [64][$];    // the hit went into the port's buffer
  longint wait_reported [64];
  int longest_wait = -1;
  longint region_last_hit [REGIONS];
  int quiet_excess [int];          // hit id: age at the handshake less the window, in a quiet region
  int framer_hold_ts = -1;         // read pointer of a region stopped at the hold limit
  longint framer_hold_blocks = 0;

  // HELPERS
  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int eligibility(int pair);
    if (unsure_open[pair] || cycle < unsure_until[pair]) return -1;
    return (run_now && !mask_now[pair]) ? 1 : 0;
  endfunction

  // CLUSTERS
  function automatic void add_hit(int pair, int row, int col);
    hit_item item;
    int key;
    if (unique_keys) begin
      key = (((pair * 256 + row) * 2 + col) << 12) | (abs_bx & 12'hfff);
      if (used_key.exists(key)) return;
      used_key[key] = 1;
    end
    item = board.make_hit(pair, row, col, urange(0, 15), abs_bx, cycle);
    port_queue[pair].push_back(item.id);
    made_ids.push_back(item.id);
    made_hits++;
  endfunction

  function automatic bit pick_pair(output int pair);
    for (int attempt = 0; attempt < 200; attempt++) begin
      pair = urange(0, 63);
      if (traffic_pairs[pair] && !pair_hold[pair]) return 1;
    end
    return 0;
  endfunction

  function automatic int core_cluster();
    int pair;
    int core;
    int size;
    int rows [$];
    int cols [$];
    int pick;
    int row;
    int col;
    int step;
    bit taken;

    if (!pick_pair(pair)) return 4;
    core = urange(0, 31);
    if (used_core.exists(pair * 32 + core)) return 0;
    used_core[pair * 32 + core] = 1;
    size = urange(1, 4);
    rows.push_back(urange(0, 7));
    cols.push_back(urange(0, 1));
    for (int attempt = 0; attempt < 64 && rows.size() < size; attempt++) begin
      pick = urange(0, rows.size() - 1);
      row = rows[pick];
      col = cols[pick];
      step = urange(0, 3);
      if (step == 0) row++;
      if (step == 1) row--;
      if (step == 2) col++;
      if (step == 3) col--;
      if (row < 0 || row > 7 || col < 0 || col > 1) continue;
      taken = 0;
      foreach (rows[i]) if (rows[i] == row && cols[i] == col) taken = 1;
      if (taken) continue;
      rows.push_back(row);
      cols.push_back(col);
    end
    foreach (rows[i]) add_hit(pair, core * 8 + rows[i], cols[i]);
    return rows.size();
  endfunction

  function automatic int loose_cluster();
    int columns [$];
    int rows [$];
    int size;
    int pick;
    int column;
    int row;
    int pair;

    size = urange(1, 4);
    for (int attempt = 0; attempt < 20 && columns.size() == 0; attempt++) begin
      column = urange(0, 127);
      row = urange(0, 255);
      if (!traffic_pairs[column / 2] || used_pixel.exists(column * 256 + row)) continue;
      columns.push_back(column);
      rows.push_back(row);
      used_pixel[column * 256 + row] = 1;
    end
    if (columns.size() == 0) return 4;
    for (int attempt = 0; attempt < 64 && columns.size() < size; attempt++) begin
      pick = urange(0, columns.size() - 1);
      column = columns[pick] + urange(-1, 1);
      row = rows[pick] + urange(-1, 1);
      if (column < 0 || column > 127 || row < 0 || row > 255) continue;
      if (!traffic_pairs[column / 2] || used_pixel.exists(column * 256 + row)) continue;
      used_pixel[column * 256 + row] = 1;
      columns.push_back(column);
      rows.push_back(row);
    end
    foreach (columns[i]) begin
      pair = columns[i] / 2;
      add_hit(pair, rows[i], columns[i] % 2);
    end
    return columns.size();
  endfunction

  // A new crossing has started: the matrix fires its clusters with this BX count.
  function automatic void new_crossing();
    used_pixel.delete();
    used_core.delete();
    if (traffic_mode == 0) return;
    if (made_first_cycle < 0) made_first_cycle = cycle;
    made_last_cycle = cycle + 2;
    made_crossings++;
    traffic_budget += 3.0 * traffic_rate;
    while (traffic_budget > 0.0) begin
      if (traffic_mode == 1) traffic_budget -= core_cluster();
      else traffic_budget -= loose_cluster();
    end
  endfunction

  // CORE RESET EVENTS
  function automatic void core_reset_asserted();
    for (int p = 0; p < 64; p++) begin
      port_queue[p].delete();
      port_offer[p] = -1;
      handshake_cycle[p].delete();
      handshake_stored[p].delete();
    end
  endfunction

  function automatic void core_reset_released();
    epoch_base += 8192;
    abs_bx = epoch_base;
    board.core_reset(epoch_base);
    reader.reset(4'hf);
    run_now = 0;
    window_now = 16;
    lane_enable_now = 4'hf;
    mask_now = '0;
    for (int p = 0; p < 64; p++) begin
      unsure_open[p] = 0;
      unsure_until[p] = 0;
    end
    axi_low_edges = 0;
    live = 1;
    no_traffic_since_release = 1;
  endfunction

  // AXI MASTER: one step at each rising edge of axi_aclk
  function automatic void axi_settle(axi_op op);
    if (op.is_write && op.aw_done && op.w_done && op.is_read && op.ar_done && op.accept_cycle < 0) op.accept_cycle = cycle;
    if (op.is_write && !op.is_read && op.aw_done && op.w_done && op.accept_cycle < 0) op.accept_cycle = cycle;
    if (op.is_read && !op.is_write && op.ar_done && op.accept_cycle < 0) op.accept_cycle = cycle;
  endfunction

  // A response offered and not taken must be offered unchanged at the next edge.
  function automatic void check_response_hold();
    if (b_held && (seen_bvalid !== 1'b1 || seen_bresp !== b_held_resp))
      log::error($sformatf("bvalid %b bresp %0d at the edge after a write response with bresp %0d was not taken",
                           seen_bvalid, seen_bresp, b_held_resp));
    if (r_held && (seen_rvalid !== 1'b1 || seen_rresp !== r_held_resp || seen_rdata !== r_held_data))
      log::error($sformatf("rvalid %b rresp %0d rdata 0x%08h at the edge after a read response with rresp %0d rdata 0x%08h was not taken",
                           seen_rvalid, seen_rresp, seen_rdata, r_held_resp, r_held_data));
    b_held = seen_bvalid === 1'b1 && !s_axi_bready;
    b_held_resp = seen_bresp;
    r_held = seen_rvalid === 1'b1 && !s_axi_rready;
    r_held_resp = seen_rresp;
    r_held_data = seen_rdata;
  endfunction

  function automatic void axi_step();
    axi_op op;
    op = axi_now;

    if (!s_axi_aresetn) begin
      axi_low_edges++;
      if (axi_low_edges >= 2 && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid))
        log::error($sformatf("AXI handshake output high while s_axi_aresetn is low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                             seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
      if (op != null) begin
        op.aborted = 1;
        op.done = 1;
        axi_now = null;
        for (int p = 0; p < 64; p++) begin
          if (unsure_open[p]) begin
            unsure_open[p] = 0;
            unsure_until[p] = cycle + 20;
          end
        end
      end
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      b_held = 0;
      r_held = 0;
      if (axi_release_after > 0 && axi_low_edges >= axi_release_after) begin
        s_axi_aresetn = 1;
        axi_release_after = 0;
        axi_low_edges = 0;
      end
      return;
    end

    // handshakes at this edge
    check_response_hold();
    if (op == null) begin
      if (live && seen_bvalid) log::error("bvalid with no write waiting for its response");
      if (live && seen_rvalid) log::error("rvalid with no read waiting for its data");
      return;
    end
    if (live && seen_bvalid && !(op.is_write && op.aw_done && op.w_done && !op.b_done))
      log::error($sformatf("bvalid while %s has no response due", op.show()));
    if (live && seen_rvalid && !(op.is_read && op.ar_done && !op.r_done))
      log::error($sformatf("rvalid while %s has no read data due", op.show()));
    if (s_axi_awvalid && seen_awready) op.aw_done = 1;
    if (s_axi_wvalid && seen_wready) op.w_done = 1;
    if (s_axi_arvalid && seen_arready) op.ar_done = 1;
    if (reset_low > 0 && ((s_axi_awvalid && seen_awready) || (s_axi_wvalid && seen_wready) || (s_axi_arvalid && seen_arready)))
      op.reset_during = 1;
    axi_settle(op);
    if (s_axi_bready && seen_bvalid && op.is_write && op.aw_done && op.w_done && !op.b_done) begin
      op.b_done = 1;
      op.bresp = seen_bresp;
    end
    if (s_axi_rready && seen_rvalid && op.is_read && op.ar_done && !op.r_done) begin
      op.r_done = 1;
      op.rresp = seen_rresp;
      op.rdata = seen_rdata;
    end

    // next drives
    if (op.aw_delay > 0) op.aw_delay--;
    if (op.w_delay > 0) op.w_delay--;
    if (op.ar_delay > 0) op.ar_delay--;
    if (seen_bvalid && !s_axi_bready && op.b_delay > 0) op.b_delay--;
    if (seen_rvalid && !s_axi_rready && op.r_delay > 0) op.r_delay--;
    s_axi_awvalid = op.is_write && !op.aw_done && op.aw_delay == 0;
    s_axi_wvalid = op.is_write && !op.w_done && op.w_delay == 0;
    s_axi_arvalid = op.is_read && !op.ar_done && op.ar_delay == 0;
    s_axi_bready = op.is_write && op.b_delay == 0;
    s_axi_rready = op.is_read && op.r_delay == 0;
    if ((!op.is_write || op.b_done) && (!op.is_read || op.r_done)) begin
      op.done = 1;
      op.response_cycle = cycle;
      axi_now = null;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      axi_finished(op);
    end
  endfunction

  function automatic void axi_start();
    axi_op op;
    if (axi_now != null || axi_queue.size() == 0 || !s_axi_aresetn) return;
    op = axi_queue.pop_front();
    axi_now = op;
    op.started = 1;
    op.start_cycle = cycle;
    s_axi_awaddr = op.write_addr;
    s_axi_wdata = op.write_data;
    s_axi_araddr = op.read_addr;
    s_axi_awvalid = op.is_write && op.aw_delay == 0;
    s_axi_wvalid = op.is_write && op.w_delay == 0;
    s_axi_arvalid = op.is_read && op.ar_delay == 0;
    s_axi_bready = op.is_write && op.b_delay == 0;
    s_axi_rready = op.is_read && op.r_delay == 0;
    if (op.is_write) config_may_change(op.write_addr, op.write_data);
  endfunction

  // Pairs whose RUN or mask may change are not predictable from the first valid until 10 cycles after the response.
  function automatic void config_may_change(int addr, int data);
    for (int p = 0; p < 64; p++) begin
      if (addr == CTRL && data[0] != run_now) unsure_open[p] = 1;
      if (addr == MASK0 && p < 32 && data[p] != mask_now[p]) unsure_open[p] = 1;
      if (addr == MASK1 && p >= 32 && data[p - 32] != mask_now[p]) unsure_open[p] = 1;
    end
  endfunction

  function automatic void axi_finished(axi_op op);
    if (op.reset_during && op.is_write && op.bresp != SLVERR)
      log::error($sformatf("%s accepted before or during a core reset answered %0d, expected SLVERR", op.show(), op.bresp));
    if (op.reset_during && op.is_read && op.rresp != SLVERR)
      log::error($sformatf("%s accepted before or during a core reset answered %0d, expected SLVERR", op.show(), op.rresp));
    for (int p = 0; p < 64; p++) begin
      if (unsure_open[p]) begin
        unsure_open[p] = 0;
        unsure_until[p] = cycle + 10;
      end
    end
    if (!op.is_write || op.bresp != OKAY || op.reset_during) return;
    case (op.write_addr)
      CTRL: run_now = op.write_data[0];
      WINDOW: begin
        window_now = op.write_data[4:0];
        board.set_window(window_now);
      end
      LANE_EN: begin
        lane_enable_now = op.write_data[3:0];
        reader.set_lanes(lane_enable_now);
      end
      MASK0: mask_now[31:0] = op.write_data;
      MASK1: mask_now[63:32] = op.write_data;
      default: ;
    endcase
  endfunction

  // ONE CYCLE
  // At each falling edge the bench first takes what happened at the rising edge before it, then sets its inputs for
  // the next rising edge, and samples the outputs shortly after.
  event cycle_done;

  always @(negedge clk_core) begin
    cycle_step();
    #1;
    sample_outputs();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  function automatic void cycle_step();
    bit [24:0] word;
    hit_item item;

    cycle++;

    // RESET AS SAMPLED
    if (!rst_n) begin
      reset_low++;
      since_release = 1000;
      if (reset_low == 1) core_reset_asserted();
      if (reset_low == 5 && axi_now != null) begin
        if (axi_now.any_handshake() && !axi_now.done && !seen_bvalid && !seen_rvalid) axi_now.reset_during = 1;
      end
    end
    else if (reset_low > 0) begin
      reset_low = 0;
      since_release = 0;
      core_reset_released();
    end
    else if (since_release < 1000) begin
      since_release++;
    end

    // DRAIN HANDSHAKES
    for (int p = 0; p < 64; p++) begin
      if (drain_valid[p] && seen_ready[p] && port_offer[p] >= 0) begin
        item = board.hits[port_offer[p]];
        board.accept(item, cycle, (bx - item.ts) & 12'hfff, eligibility(p));
        if (!item.off_timeline && abs_bx - item.abs_ts > AGE_LIMIT)
          log::error($sformatf("%s taken %0d BX after its crossing, past the limit of %0d", item.show(),
                               abs_bx - item.abs_ts, AGE_LIMIT));
        note_handshake(p, item);
        port_last[p] = cycle;
        port_offer[p] = -1;
        no_traffic_since_release = 0;
      end
    end

    // LANES
    if (live) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_ready[l]) reader.take(l, seen_lane[66 * l +: 66]);
      end
    end

    // BX COUNT
    if (!rst_n) begin
      bx = 0;
    end
    else if (bx_strobe) begin
      bx = (bx + 1) & 12'hfff;
      abs_bx++;
      board.strobe(cycle, abs_bx);
      new_crossing();
    end

    // AXI EDGE
    axi_edge = !seen_aclk && axi_aclk;
    if (axi_edge) begin
      axi_edges++;
      axi_step();
    end
    seen_aclk = axi_aclk;

    // MODEL AND READER
    board.step(cycle);
    reader.cycle = cycle;
    reader.service();
    while (reader.records.size() > 0) deliver(reader.records.pop_front());

    // NEXT INPUTS
    strobe_phase = (strobe_phase + 1) % 3;
    bx_strobe = strobe_phase == 0;
    for (int p = 0; p < 64; p++) begin
      if (port_offer[p] < 0 && port_queue[p].size() > 0 && cycle + 1 - port_last[p] >= 4 && since_release > 8) begin
        port_offer[p] = port_queue[p].pop_front();
        word = board.hits[port_offer[p]].word();
        drain_hit[25 * p +: 25] = word;
      end
      drain_valid[p] = port_offer[p] >= 0;
    end
    for (int l = 0; l < 4; l++) begin
      case (lane_mode)
        0: lane_ready[l] = 1'b1;
        1: lane_ready[l] = urange(1, 100) <= lane_ready_percent;
        2: lane_ready[l] = 1'b0;
        default: lane_ready[l] = l != 2 || urange(1, 100) <= lane_ready_percent;
      endcase
    end
    if (!live || reset_low > 0) lane_ready = 4'hf;
    axi_start();
  endfunction

  function automatic void sample_outputs();
    seen_ready = drain_ready;
    seen_lane = lane_data;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;
    check_reset_outputs();
    check_buffer_waits();
  endfunction

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // PORT RULES AROUND A CORE RESET
  function automatic void check_reset_outputs();
    if (!live) return;
    if (reset_low >= 5) begin
      if (drain_ready != 0) log::error($sformatf("drain_ready %h while rst_n is low", drain_ready));
      if (axi_aclk) log::error("axi_aclk high while rst_n is low");
      for (int l = 0; l < 4; l++) begin
        if (lane_data[66 * l +: 66] != {2'b10, 64'd0})
          log::error($sformatf("lane %0d carries %h while rst_n is low, expected an idle block", l, lane_data[66 * l +: 66]));
      end
    end
    if (reset_low == 0 && since_release <= 2) begin
      if (since_release < 2 && axi_aclk)
        log::error($sformatf("axi_aclk high %0d cycles after the first cycle with rst_n at 1", since_release));
      if (since_release == 2 && !axi_aclk)
        log::error("axi_aclk has no rising edge 2 cycles after the first cycle with rst_n at 1");
    end
    if (reset_low == 0 && since_release == 8 && no_traffic_since_release && drain_ready != '1)
      log::error($sformatf("drain_ready %h 8 cycles after reset, expected all ones", drain_ready));
  endfunction

  // TAKE BOUND
  // While drain_ready is 0 the port's buffer holds the last two hits that went into it, so the older one has not
  // reached its writer yet.
  function automatic void note_handshake(int pair, hit_item item);
    int region;
    int age;
    handshake_cycle[pair].push_back(cycle);
    handshake_stored[pair].push_back(item.eligible == 1);
    if (handshake_cycle[pair].size() > 2) begin
      void'(handshake_cycle[pair].pop_front());
      void'(handshake_stored[pair].pop_front());
    end

    // A hit in a region that took none for QUIET_CYCLES finds its clusterer idle, so its bin opens as soon as the
    // region's count reaches the window.
    region = pair / 8;
    age = (bx - item.ts) & 12'hfff;
    if (item.eligible == 1 && !board.unsure_zone && lane_mode != 2 && age < 2048 &&
        cycle - region_last_hit[region] > QUIET_CYCLES)
      quiet_excess[item.id] = age - window_now;
    region_last_hit[region] = cycle;
  endfunction

  function automatic void check_buffer_waits();
    longint wait_cycles;
    if (!live || reset_low > 0) return;
    for (int p = 0; p < 64; p++) begin
      if (drain_ready[p] || handshake_cycle[p].size() < 2) continue;
      if (!handshake_stored[p][0] || !handshake_stored[p][1]) continue;
      wait_cycles = cycle - handshake_cycle[p][0];
      if (wait_cycles > longest_wait) longest_wait = wait_cycles;
      if (wait_cycles >= take_bound && wait_reported[p] != handshake_cycle[p][0]) begin
        wait_reported[p] = handshake_cycle[p][0];
        log::error($sformatf("take bound: a hit on pair %0d is still in its drain buffer %0d cycles after its handshake, bound %0d",
                             p, wait_cycles, take_bound));
      end
    end
  endfunction

  // TRAIL BOUND
  // A hit stored although it was older than the window when it was taken shows how far the region's count
  // trailed the bench's count.
  function automatic void check_quiet_hits();
    int excess;
    excess = -1000;
    foreach (quiet_excess[id]) begin
      if (!board.hits[id].delivered) continue;
      if (quiet_excess[id] > excess) excess = quiet_excess[id];
      if (quiet_excess[id] > trail_bound)
        log::error($sformatf("trail bound: %s stored although %0d BX past its window, bound %0d", board.hits[id].show(),
                             quiet_excess[id], trail_bound));
    end
    if (excess > -1000) $display("NOTE trail: stored hits of quiet regions up to %0d BX past the window", excess);
    quiet_excess.delete();
  endfunction

  // FRAMER BOUND
  // Every record up to the watermark under the hold limit has been taken by the framer, and the lane FIFO and its
  // prefetch registers hold at most 258 blocks past those that the lane took, so the rest is in the framer.
  function automatic void check_framer_hold();
    int watermark;
    longint taken_end;
    longint held;
    watermark = framer_hold_ts - 1 - LAG_LIMIT;
    taken_end = 0;
    foreach (board.delivered[i]) begin
      if (board.delivered[i].abs_ts <= watermark && board.delivered[i].position + board.delivered[i].stream_bits() > taken_end)
        taken_end = board.delivered[i].position + board.delivered[i].stream_bits();
    end
    held = taken_end - 64 * (framer_hold_blocks + 258);
    $display("NOTE framer: watermark at crossing %0d under the hold limit, framer holding at least %0d bits of its own",
             watermark - epoch_base, held);
    if (held > 64 * framer_bound)
      log::error($sformatf("framer bound: the framer holds at least %0d bits of its own, bound %0d blocks", held,
                           framer_bound));
  endfunction

  // DECODED RECORDS
  function automatic void deliver(record_item record);
    if (idle_claimed)
      log::error($sformatf("record decoded after a write that needs IDLE was taken: %s", record.show()));
    board.deliver(record, abs_bx);
    if (watch_recovery && recovered_cycle < 0 && record.abs_ts >= abs_bx - window_now - recovery_margin_bx)
      recovered_cycle = cycle;
  endfunction

  // AXI ACCESSES
  task automatic axi_wait(axi_op op, int limit = 3000);
    for (int i = 0; i < limit && !op.done; i++) tick();
    if (!op.done) log::error($sformatf("%s not answered within %0d cycles", op.show(), limit));
  endtask

  task automatic axi_write(int addr, int data, int expected = OKAY, int aw_delay = 0, int w_delay = 0, int b_delay = 0);
    axi_op op;
    op = new(1, 0, addr, data, 0);
    op.aw_delay = aw_delay;
    op.w_delay = w_delay;
    op.b_delay = b_delay;
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.done && !op.aborted && expected >= 0 && op.bresp != expected)
      log::error($sformatf("%s answered %0d, expected %0d", op.show(), op.bresp, expected));
  endtask

  task automatic axi_read(int addr, output int data, input int expected = OKAY, input int r_delay = 0);
    axi_op op;
    op = new(0, 1, 0, 0, addr);
    op.r_delay = r_delay;
    axi_queue.push_back(op);
    axi_wait(op);
    data = op.rdata;
    if (op.done && !op.aborted && expected >= 0 && op.rresp != expected)
      log::error($sformatf("%s answered %0d, expected %0d", op.show(), op.rresp, expected));
  endtask

  task automatic expect_register(int addr, int value, string why = "");
    int data;
    axi_read(addr, data);
    if (data != value) log::error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h %s", addr, data, value, why));
  endtask

  task automatic wait_idle(int limit = 6000);
    int data;
    data = 0;
    for (int i = 0; i < 200 && !data[0]; i++) begin
      axi_read(STATUS, data);
      if (!data[0]) ticks(limit / 200);
    end
    if (!data[0]) log::error("STATUS.IDLE does not rise after RUN was cleared");
  endtask

  // RESETS
  task automatic core_reset(int length = 16);
    rst_n = 0;
    ticks(length);
    rst_n = 1;
  endtask

  task automatic wait_axi_release(int limit = 200);
    for (int i = 0; i < limit && !s_axi_aresetn; i++) tick();
    if (!s_axi_aresetn) log::error("axi_aclk did not run for the AXI reset");
  endtask

  // Both resets from any state: rst_n for 16 cycles, s_axi_aresetn until 2 axi_aclk cycles after that.
  task automatic joint_reset();
    rst_n = 0;
    s_axi_aresetn = 0;
    axi_release_after = 2;
    ticks(16);
    rst_n = 1;
    wait_axi_release();
  endtask

  task automatic axi_reset();
    for (int i = 0; i < 8 && !axi_edge; i++) tick();
    s_axi_aresetn = 0;
    axi_low_edges = 0;
    axi_release_after = 2;
    wait_axi_release();
  endtask

  // TRAFFIC
  task automatic traffic(int mode, real rate, bit [63:0] pairs = '1);
    traffic_mode = mode;
    traffic_rate = rate;
    traffic_pairs = pairs;
    traffic_budget = 0.0;
  endtask

  function automatic bit ports_empty();
    for (int p = 0; p < 64; p++) if (port_offer[p] >= 0 || port_queue[p].size() > 0) return 0;
    return 1;
  endfunction

  task automatic quiet(int extra = 0);
    traffic_mode = 0;
    for (int i = 0; i < 4000 && !ports_empty(); i++) tick();
    if (!ports_empty()) log::error("drain ports do not take the last hits");
    ticks(3 * window_now + 250 + extra);
  endtask

  // A mask change with no hits on the changed pairs until it has reached the partitions
  task automatic mask_write(int addr, bit [31:0] value);
    bit [63:0] changed;
    changed = '0;
    if (addr == MASK0) changed[31:0] = value ^ mask_now[31:0];
    else changed[63:32] = value ^ mask_now[63:32];
    pair_hold |= changed;
    for (int i = 0; i < 100; i++) begin
      if ((drain_valid & changed) == 0 && held_queues_empty(changed)) break;
      tick();
    end
    axi_write(addr, value);
    ticks(10);
    pair_hold &= ~changed;
  endtask

  function automatic bit held_queues_empty(bit [63:0] pairs);
    for (int p = 0; p < 64; p++) if (pairs[p] && (port_queue[p].size() > 0 || port_offer[p] >= 0)) return 0;
    return 1;
  endfunction

  task automatic enable_readout(int lanes = 4'hf, int window = 16);
    if (window != window_now) axi_write(WINDOW, window);
    if (lanes != lane_enable_now) axi_write(LANE_EN, lanes);
    axi_write(CTRL, 1);
    ticks(12);
  endtask

  task automatic power_up();
    rst_n = 0;
    s_axi_aresetn = 0;
    axi_release_after = 2;
    ticks(16);
    rst_n = 1;
    wait_axi_release();
    ticks(2);
  endtask

  // COUNTERS AND END OF RUN
  task automatic read_counters(output int overflow_count [REGIONS], output int late_count [REGIONS]);
    int data;
    for (int k = 0; k < REGIONS; k++) begin
      axi_read(OVF0 + 8 * k, data);
      overflow_count[k] = data;
      if (data[31:16] != 0) log::error($sformatf("OVF[%0d] has bits above 15 set: %h", k, data));
      axi_read(LATE0 + 8 * k, data);
      late_count[k] = data;
      if (data[31:16] != 0) log::error($sformatf("LATE[%0d] has bits above 15 set: %h", k, data));
    end
  endtask

  int final_lost = 0;
  int final_surprise = 0;

  task automatic close_run(bit counters = 1);
    int overflow_count [REGIONS];
    int late_count [REGIONS];
    int watermark_low;
    int watermark_high;
    quiet();
    if (replay_hold) begin
      board.watermark_bounds(replay_first_block, framer_bound, watermark_low, watermark_high);
      $display("NOTE hold limit: framer watermark during the stop between crossing %0d and %0d (%0d blocks out before it)",
               watermark_low - epoch_base, watermark_high - epoch_base, replay_first_block);
      board.hold_replay(replay_stop, replay_resume, replay_free, watermark_low, watermark_high);
    end
    for (int k = 0; k < REGIONS; k++) begin
      overflow_count[k] = 0;
      late_count[k] = 0;
    end
    if (counters) read_counters(overflow_count, late_count);
    if (lag_probes.size() > 0) classify_lag_probes();
    if (framer_hold_ts >= 0) check_framer_hold();
    check_quiet_hits();
    board.finish(overflow_count, late_count, counters, final_lost, final_surprise);
    if (reader.broken) log::error("the output stream could not be parsed to its end");
    if (reader.blocks.size() > 0 || reader.available() > 0)
      log::error($sformatf("%0d bits left in the output stream after the run", reader.available()));
  endtask

  function automatic int delivered_of_made();
    int count;
    count = 0;
    foreach (made_ids[i]) if (board.hits[made_ids[i]].delivered) count++;
    return count;
  endfunction

  task automatic conclude();
    $display("FIGURE cycles %0d", cycle);
    if (longest_wait >= 0) $display("NOTE take: longest wait seen in a full drain buffer %0d cycles", longest_wait);
    $display("NOTE hits accepted %0d, records decoded %0d, data blocks %0d", accepted_count(), reader.record_count,
             reader.data_blocks);
    if (log::errors == 0) $display("BENCH PASS");
    else begin
      $display("NOTE %0d errors", log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int accepted_count();
    int count;
    count = 0;
    foreach (board.hits[i]) if (board.hits[i].accepted) count++;
    return count;
  endfunction

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int length;
    int delivered;
    real rate;
    if (!$value$plusargs("cycles=%d", length)) length = 6000;
    power_up();
    enable_readout();
    traffic(1, 2.0);
    ticks(length);
    traffic(0, 0.0);
    close_run();
    delivered = delivered_of_made();
    rate = delivered / (3.0 * made_crossings);
    $display("NOTE workload: %0d hits made in %0d crossings (%0d cycles), %0d delivered, %0d accepted", made_hits,
             made_crossings, 3 * made_crossings, delivered, accepted_count());
    $display("FIGURE sustained_hits_per_cycle %0.4f", rate);
    $display("FIGURE sustained_lost_hits %0d", made_hits - delivered);
    if (rate < 2.0) log::error($sformatf("sustained rate %0.4f hits per cycle is below 2.0", rate));
    if (made_hits != delivered) log::error($sformatf("%0d hits of the workload were not delivered", made_hits - delivered));
  endtask

  // TEST: CLUSTERS AT RANDOM POSITIONS
  task automatic test_straddle();
    int length;
    int delivered;
    int records;
    if (!$value$plusargs("cycles=%d", length)) length = 3000;
    power_up();
    enable_readout();
    board.unsure_zone = 1;
    traffic(2, 2.0);
    ticks(length);
    traffic(0, 0.0);
    close_run();
    delivered = delivered_of_made();
    records = board.delivered.size();
    $display("FIGURE straddle_records_per_cycle %0.4f", records / (3.0 * made_crossings));
    $display("FIGURE straddle_dropped_hits %0d", made_hits - delivered);
    $display("FIGURE straddle_hits_per_cycle %0.4f", delivered / (3.0 * made_crossings));
  endtask

  // TEST: DROPS, FULL BINS AND OPEN CORES
  task automatic send_now(int pair, int row, int col, int age);
    hit_item item;
    item = board.make_hit(pair, row, col, urange(0, 15), abs_bx - age, cycle);
    port_queue[pair].push_back(item.id);
  endtask

  // One hit of each age on its own pair, each in its own crossing
  task automatic send_ages(int ages [$]);
    foreach (ages[i]) begin
      wait_crossing();
      send_now((7 * i) % 64, urange(0, 255), urange(0, 1), ages[i]);
    end
  endtask

  task automatic wait_crossing();
    int start;
    start = abs_bx;
    while (abs_bx == start) tick();
  endtask

  // Late counts past 4096 in every region. Four pairs of a region offer a late hit every 4 cycles each, so its
  // writer drops one in every cycle, and each count passes 2048 in a first run and 4096 in a second. The second
  // run starts after a gap of 8 cycles in one region of each partition and 9 in the other, so in one of the two
  // the passes fall in cycles of opposite parity.
  localparam int LATE_FIRST_RUN = 2080;
  localparam int LATE_SECOND_RUN = 2048;

  task automatic late_runs();
    int gap [REGIONS];
    int sent [REGIONS];
    int start;
    int data;

    foreach (gap[k]) gap[k] = 8 + ((k ^ (k >> 1)) & 1);
    foreach (sent[k]) sent[k] = 0;
    start = cycle;
    while (cycle - start < LATE_FIRST_RUN + LATE_SECOND_RUN + 9) begin
      for (int k = 0; k < REGIONS; k++) begin
        if (cycle - start >= LATE_FIRST_RUN && cycle - start < LATE_FIRST_RUN + gap[k]) continue;
        if (sent[k] == LATE_FIRST_RUN + LATE_SECOND_RUN) continue;
        send_now(8 * k + sent[k] % 4, urange(0, 255), urange(0, 1), 40);
        sent[k]++;
      end
      tick();
    end
    quiet();
    for (int k = 0; k < REGIONS; k++) begin
      axi_read(LATE0 + 8 * k, data);
      if (data != LATE_FIRST_RUN + LATE_SECOND_RUN)
        log::error($sformatf("LATE[%0d] reads %0d after %0d late hits", k, data, LATE_FIRST_RUN + LATE_SECOND_RUN));
      axi_read(OVF0 + 8 * k, data);
      if (data != 0) log::error($sformatf("OVF[%0d] reads %0d after late hits only", k, data));
    end
  endtask

  task automatic test_drops();
    int ages [$];
    int pair;
    int count;
    int core;
    power_up();
    enable_readout();

    // late counts past 4096
    late_runs();

    // late hits around the window, one pair each
    ages = '{0, 2, 5, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 22, 25, 40, 100, 600, 1500, 2000};
    send_ages(ages);
    foreach (ages[i]) ages[i] = ages[i] + 1;
    send_ages(ages);
    quiet();

    // twenty hits for one bin of region 2
    wait_crossing();
    count = 0;
    for (int row = 0; row < 3 && count < 20; row++) begin
      for (int p = 16; p < 24 && count < 20; p++) begin
        send_now(p, 40 + row, p % 2, 0);
        count++;
      end
    end
    quiet();

    // region 5: one core more than OPEN_CORES and a second hit of the first one, three cycles apart
    wait_crossing();
    for (int i = 0; i <= OPEN_CORES; i++) begin
      send_now(40 + i % 8, 8 * i + 1, 0, 0);
      ticks(3);
    end
    send_now(40, 5, 1, 0);
    quiet();

    // region 4: twice OPEN_CORES cores, two hits each, for split records
    wait_crossing();
    for (int i = 0; i < 2 * OPEN_CORES; i++) begin
      send_now(32 + i % 8, 8 * (i + 4) + 2, 0, 0);
      send_now(32 + i % 8, 8 * (i + 4) + 3, 1, 0);
    end
    quiet();

    // region 6: exactly OPEN_CORES cores in one bin
    wait_crossing();
    for (int i = 0; i < OPEN_CORES; i++) send_now(48 + i, 8 * (3 * i) + i % 8, i % 2, 0);
    quiet();

    // region 7: all sixteen pixels of one core, the longest record
    wait_crossing();
    for (int m = 0; m < 16; m++) send_now(56 + m % 2, 200 + m / 2, m % 2, 0);
    quiet();

    // every drain buffer full: four hits on each of the 64 pairs, each pair starting 0 to 3 cycles late, so that
    // each port's second entry, and a take in the cycle of a new hit, meet random hit bits
    for (int round = 0; round < 8; round++) begin
      int start [64];
      wait_crossing();
      foreach (start[p]) start[p] = urange(0, 3);
      for (int delay = 0; delay < 4; delay++) begin
        for (int p = 0; p < 64; p++) begin
          if (start[p] != delay) continue;
          for (int age = 3; age >= 0; age--) send_now(p, urange(0, 255), urange(0, 1), age + (delay > 0));
        end
        tick();
      end
      quiet();
    end

    // four pairs of one region offered a hit every 4 cycles keep its writer busy, so a port's hit is often taken in
    // the cycle in which the next one arrives, and each pair's hits of 4 BX fill one core
    for (int parity = 0; parity < 2; parity++) begin
      for (int region = 0; region < REGIONS; region++) begin
        for (int b = 0; b < 24; b++) begin
          wait_crossing();
          if (b % 4 == 0) core = urange(0, 31);
          for (int q = 0; q < 4; q++) send_now(8 * region + 2 * q + parity, 8 * core + 2 * (b % 4) + q % 2, q / 2, b % 4);
        end
      end
      quiet();
    end

    // drop counters past 1024 in every region, under WINDOW 24. In each group of 20 BX two cores of eight hits
    // fill a bin of each region, then 24 more hits for that bin are dropped as overflow. Then three hits a BX
    // for each region, 30 BX old, are dropped as late.
    axi_write(CTRL, 0);
    wait_idle();
    enable_readout(4'hf, 24);
    for (int group = 0; group < 46; group++) begin
      for (int b = 0; b < 20; b++) begin
        wait_crossing();
        for (int region = 0; region < REGIONS; region++) begin
          if (b < 8) begin
            send_now(8 * region, 8 * (group % 32) + b / 2, b % 2, b);
            send_now(8 * region + 1, 8 * (group % 32) + b / 2, b % 2, b);
          end
          if (b >= 12) begin
            for (int j = 0; j < 3; j++) send_now(8 * region + 2 + (3 * b + j) % 6, 3 * b + j, j % 2, b);
          end
        end
      end
    end
    for (int b = 0; b < 370; b++) begin
      wait_crossing();
      for (int region = 0; region < REGIONS; region++) begin
        for (int j = 0; j < 3; j++) send_now(8 * region + (3 * b + j) % 8, 100 + j, j % 2, 30);
      end
    end
    quiet();
    axi_write(CTRL, 0);
    wait_idle();
    enable_readout(4'hf, 16);

    // hits while RUN is 0 are discarded and counted nowhere
    axi_write(CTRL, 0);
    ticks(12);
    wait_crossing();
    for (int p = 0; p < 64; p += 5) send_now(p, 7, 0, 0);
    quiet();
    axi_write(CTRL, 1);
    ticks(12);
    traffic(1, 0.5);
    ticks(600);
    close_run();

    // saturating counters, in an epoch of their own
    if ($test$plusargs("saturation")) saturation_runs();
  endtask

  // SATURATING DROP COUNTERS
  // Lane 0 alone is enabled, and it is stopped for the whole phase. Every region fills a bin every SATURATION_BIN_BX
  // crossings with 16 hits, and is offered more hits of its timestamp until its window nears. Up to the stop bin
  // each hit has a core of its own, and later ones share four cores, for fewer records. The first 32 bins of each
  // region are fresh, so their hits are stored, and the records up to the stop bin hold 36,864 bits, twice what the
  // lane FIFO, its prefetch registers and the framer's 16 blocks can take. The framer's watermark stays below the
  // stop bin, so no region opens a bin more than 1023 BX past it. From hold_ts on, every hit of a region is for one
  // bin index that never opens, so each one after the first 16 is overflow in every reading: its bin holds 16 hits,
  // or hits of another timestamp, or has been opened and not read out, or the region is 1024 BX behind. A region
  // with records waiting may stop opening bins, so its late hits are older than its first bin. The eight regions
  // take their drops side by side, one per cycle each. Each overflow count is read once its first hits past hold_ts
  // are in, then stopped at 65534 and read, takes one more and reads 65535, then passes it by 40 and reads 65535
  // again. Every late count is 4 to 7, so bit 2 is set in every LATE read. The lag run with +saturation drives the
  // late counts of all eight regions past 65535.
  localparam int SATURATION_BIN_BX = 15;
  localparam int SATURATION_OVERFLOW_EXTRA = 40;
  localparam int SATURATION_AGE = 60;
  localparam int SATURATION_EXTRA = 100;
  localparam int SATURATION_STOP_BINS = 12;
  localparam int SATURATION_HOLD_BX = SATURATION_BIN_BX * (SATURATION_STOP_BINS - 1) + LAG_LIMIT + 1;

  int saturation_late_first [REGIONS] = '{4, 5, 6, 7, 4, 5, 6, 7};
  int saturation_late_sent [REGIONS];
  int saturation_sure [REGIONS];            // overflow in every reading
  int saturation_taken [REGIONS];           // every hit of the overflow streams
  int saturation_first_ts = 0;
  int saturation_hold_ts = 0;
  semaphore saturation_reads = new(1);      // the streams' reads one at a time

  task automatic saturation_read(int addr, output int data);
    saturation_reads.get(1);
    axi_read(addr, data);
    saturation_reads.put(1);
  endtask

  task automatic saturation_expect(int addr, int value, string why);
    saturation_reads.get(1);
    expect_register(addr, value, why);
    saturation_reads.put(1);
  endtask

  // Late hits are older than the region's first bin
  task automatic send_late(int region);
    hit_item item;
    int sent;
    sent = saturation_late_sent[region];
    item = board.make_hit(8 * region + 4 + sent % 4, sent / 4, 0, urange(0, 15),
                          epoch_base + sent % (saturation_first_ts - epoch_base), cycle);
    item.off_timeline = 1;
    item.sure_late = 1;
    port_queue[item.pair].push_back(item.id);
    saturation_late_sent[region]++;
  endtask

  function automatic void send_overflow(int region, int pair, int row, int col, int ts, bit sure);
    hit_item item;
    item = board.make_hit(8 * region + pair, row, col, urange(0, 15), ts, cycle);
    item.off_timeline = 1;
    item.sure_overflow = sure;
    port_queue[item.pair].push_back(item.id);
    saturation_taken[region]++;
    if (sure) saturation_sure[region]++;
  endfunction

  // Hit number sent past hold_ts, on all eight pairs of the region, so that its timestamp moves on by one bin
  // round only every 4096 hits. Most are taken far past the age limit, but neither their crossing nor one a
  // multiple of 4096 BX later lies before the region's read pointer, so none is late.
  function automatic void send_held(int region, int sent, bit sure);
    send_overflow(region, sent % 8, (sent / 8) % 256, (sent / 2048) % 2, saturation_hold_ts + BINS * (sent / 4096), sure);
  endfunction

  task automatic wait_region_ports(int region);
    for (int i = 0; i < 200; i++) begin
      if (held_queues_empty(64'hff << (8 * region))) break;
      tick();
    end
    ticks(30);
  endtask

  // Bins of SATURATION_BIN_BX crossings until hold_ts, then one bin index above the hold limit. The region stops
  // for a read of its count once its first hits there are in, at 65534, at 65535 and after the extra drops.
  task automatic overflow_stream(int region, int extra);
    int goal;
    int bin_ts;
    int bin_hits;
    int total;
    int sent;
    int data;
    int least;
    int opened;
    bin_ts = abs_bx;
    bin_hits = 0;
    total = 0;
    opened = 1;
    while (abs_bx < saturation_hold_ts) begin
      if (abs_bx - bin_ts >= SATURATION_BIN_BX) begin
        bin_ts = abs_bx;
        bin_hits = 0;
        opened++;
      end
      if (opened <= SATURATION_STOP_BINS)
        send_overflow(region, total % 4, 8 * (bin_hits / 4), 0, bin_ts, bin_hits >= BIN_HITS);
      else
        send_overflow(region, total % 4, (bin_hits / 4) % 8, bin_hits / 32, bin_ts, bin_hits >= BIN_HITS);
      bin_hits++;
      total++;
      tick();
    end

    sent = 0;
    goal = COUNT_FULL - 1;
    while (saturation_sure[region] < goal) begin
      send_held(region, sent, sent >= BIN_HITS);
      sent++;
      tick();
      if (sent == BIN_HITS) begin
        wait_region_ports(region);
        saturation_read(OVF0 + 8 * region, data);
        least = saturation_sure[region];
        if (data < least || data > saturation_taken[region])
          log::error($sformatf("saturation: OVF[%0d] reads %0d after %0d hits that can overflow, %0d of them certainly",
                               region, data, saturation_taken[region], least));
        goal = goal - data + least;
        $display("NOTE saturation: OVF[%0d] reads %0d with %0d certain overflow drops, %0d more to 65534", region, data,
                 least, goal - least);
      end
    end
    wait_region_ports(region);
    saturation_expect(OVF0 + 8 * region, COUNT_FULL - 1, "after 65534 overflow drops");
    send_held(region, sent, 1);
    sent++;
    tick();

    // at 65535, then past it
    wait_region_ports(region);
    saturation_expect(OVF0 + 8 * region, COUNT_FULL, "after 65535 overflow drops");
    for (int i = 0; i < extra; i++) begin
      send_held(region, sent, 1);
      sent++;
      tick();
    end
    wait_region_ports(region);
    saturation_expect(OVF0 + 8 * region, COUNT_FULL, $sformatf("after %0d overflow drops", COUNT_FULL + extra));
  endtask

  task automatic late_streams();
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int k = 0; k < REGIONS; k++) begin
        if (saturation_late_sent[k] >= saturation_late_first[k]) continue;
        busy = 1;
        if (abs_bx - saturation_first_ts >= SATURATION_AGE) send_late(k);
      end
      tick();
    end
  endtask

  task automatic saturation_runs();
    int expected_late [REGIONS];
    int data;
    longint start;
    longint blocks;
    int still;

    power_up();
    lane_mode = 2;
    enable_readout(4'b0001, 24);
    foreach (saturation_late_sent[k]) begin
      saturation_late_sent[k] = 0;
      saturation_sure[k] = 0;
      saturation_taken[k] = 0;
    end
    start = cycle;
    saturation_first_ts = abs_bx;
    saturation_hold_ts = saturation_first_ts + SATURATION_HOLD_BX;
    fork
      overflow_stream(0, SATURATION_OVERFLOW_EXTRA);
      overflow_stream(1, SATURATION_OVERFLOW_EXTRA);
      overflow_stream(2, SATURATION_OVERFLOW_EXTRA);
      overflow_stream(3, SATURATION_OVERFLOW_EXTRA);
      overflow_stream(4, SATURATION_OVERFLOW_EXTRA);
      overflow_stream(5, SATURATION_OVERFLOW_EXTRA);
      overflow_stream(6, SATURATION_OVERFLOW_EXTRA);
      overflow_stream(7, SATURATION_OVERFLOW_EXTRA);
      late_streams();
    join
    $display("NOTE saturation: %0d cycles with the lane stopped", cycle - start);

    // the lane takes every block, and the bins above the hold limit are read
    lane_mode = 0;
    blocks = reader.data_blocks;
    still = 0;
    for (int i = 0; i < 12000 && still < 200; i++) begin
      tick();
      still = reader.data_blocks == blocks ? still + 1 : 0;
      blocks = reader.data_blocks;
    end
    quiet();

    foreach (expected_late[k])
      expected_late[k] = saturation_late_sent[k] < COUNT_FULL ? saturation_late_sent[k] : COUNT_FULL;
    for (int k = 0; k < REGIONS; k++) begin
      axi_read(OVF0 + 8 * k, data);
      if (data != COUNT_FULL)
        log::error($sformatf("saturation: OVF[%0d] reads %0d, expected %0d", k, data, COUNT_FULL));
      axi_read(LATE0 + 8 * k, data);
      if (data != expected_late[k])
        log::error($sformatf("saturation: LATE[%0d] reads %0d after %0d late drops, expected %0d", k, data,
                             saturation_late_sent[k], expected_late[k]));
    end
    $display("NOTE saturation: overflow drops certain %p of %p hits, late drops %p, %0d cycles", saturation_sure,
             saturation_taken, saturation_late_sent, cycle - start);
    close_run();
  endtask

  // TEST: END MARKER AT EVERY BIT POSITION OF A BLOCK
  int burst_ts [$];
  int burst_bits [$];
  int burst_records [$];
  int train_spacing [2] = '{4, 7};
  int train_ts [2][$];

  task automatic test_flush();
    int extra [5] = '{0, 28, 30, 32, 34};
    int singles;
    int pair_bits;
    int found;
    int length;
    int region;
    int core;
    longint position;
    int index;
    int record_total;
    record_item record;
    int tots [16];

    power_up();
    enable_readout(4'b1101);
    lane_mode = 1;
    lane_ready_percent = 70;
    reader.keep_items = 1;
    for (int residue = 0; residue < 64; residue += 2) begin
      found = 0;
      for (int k = 0; k < 8 && !found; k++) begin
        for (int x = 0; x < 5 && !found; x++) begin
          if ((TAG_BITS + 24 * k + extra[x]) % 64 == residue && k + (x > 0) > 0) begin
            singles = k;
            pair_bits = extra[x];
            found = 1;
          end
        end
      end
      if (!found) log::error($sformatf("no burst for residue %0d", residue));
      wait_crossing();
      length = TAG_BITS;
      record_total = 0;
      for (int i = 0; i < singles; i++) begin
        region = i;
        core = urange(0, 31);
        send_now(8 * region + urange(0, 7), 8 * core + urange(0, 7), urange(0, 1), 0);
        length += 24;
        record_total++;
      end
      if (pair_bits > 0) begin
        core = 8 * urange(0, 31);
        case (pair_bits)
          28: begin
            send_now(63, core, 0, 0);
            send_now(63, core, 1, 0);
          end
          30: begin
            send_now(63, core, 0, 0);
            send_now(63, core + 1, 0, 0);
          end
          32: begin
            send_now(63, core, 0, 0);
            send_now(63, core + 2, 0, 0);
          end
          default: begin
            send_now(63, core, 0, 0);
            send_now(63, core + 4, 0, 0);
          end
        endcase
        length += pair_bits;
        record_total++;
      end
      burst_ts.push_back(abs_bx & 12'hfff);
      burst_bits.push_back(length);
      burst_records.push_back(record_total);
      ticks(3 * 11);
    end

    // trains of single records 4 BX apart (12 cycles, no flush) and 7 BX apart (21 cycles, a flush after each)
    foreach (train_spacing[s]) begin
      for (int i = 0; i < 6; i++) begin
        wait_crossing();
        send_now(24 + i % 8, 8 * urange(0, 31), 0, 0);
        train_ts[s].push_back(abs_bx & 12'hfff);
        if (i < 5) ticks(3 * train_spacing[s] - 3);
      end
      ticks(3 * 12);
    end

    // 1, 2 or 4 single records, then in the next BX three records of ten hits of one core each (rows 3 to 7, so
    // the upper half of the map is full), whose 76 bits
    // (90 with the tag) often close two blocks. Lane 2 is ready at random and the others always, so the lane
    // after lane 0 is now and then busy when an item needs both.
    // The second half runs on lane 2 alone, where every item that closes two blocks waits with its remainder.
    lane_mode = 3;
    lane_ready_percent = 50;
    for (int i = 0; i < 18; i++) begin
      if (i == 9) begin
        quiet();
        axi_write(CTRL, 0);
        wait_idle();
        axi_write(LANE_EN, 4'b0100);
        axi_write(CTRL, 1);
        ticks(12);
      end
      wait_crossing();
      for (int r = 0; r < (i % 3 == 2 ? 4 : 1 + i % 3); r++)
        send_now(8 * r + urange(0, 7), 8 * urange(0, 31) + urange(0, 7), urange(0, 1), 0);
      wait_crossing();
      for (int k = 0; k < 3; k++) begin
        core = 8 * urange(0, 31);
        for (int m = 6; m < 16; m++) send_now(8 * ((i + 3 * k) % REGIONS) + i % 8, core + m / 2, m % 2, 0);
      end
      ticks(3 * 24);
    end
    lane_mode = 0;
    close_run();

    // each burst starts a block, and its end marker follows its last record
    index = 0;
    foreach (burst_ts[b]) begin
      while (index < reader.item_kind.size() &&
             !(reader.item_kind[index] == ITEM_TAG && reader.item_value[index] == burst_ts[b])) index++;
      if (index >= reader.item_kind.size()) begin
        log::error($sformatf("burst %0d with timestamp %0d not found in the stream", b, burst_ts[b]));
        break;
      end
      position = reader.item_position[index];
      if (position % 64 != 0)
        log::error($sformatf("burst %0d starts at bit %0d of a block, expected a new block", b, 63 - position % 64));
      for (int r = 1; r <= burst_records[b]; r++) begin
        if (index + r >= reader.item_kind.size() || reader.item_kind[index + r] != ITEM_RECORD)
          log::error($sformatf("burst %0d: item %0d after its tag is not a record", b, r));
      end
      index += burst_records[b] + 1;
      if (burst_bits[b] % 64 != 0) begin
        if (index >= reader.item_kind.size() || reader.item_kind[index] != ITEM_MARKER ||
            reader.item_position[index] != position + burst_bits[b])
          log::error($sformatf("burst %0d of %0d bits: no end marker at bit %0d of its last block", b, burst_bits[b],
                               63 - burst_bits[b] % 64));
      end
      else begin
        if (index < reader.item_kind.size() && reader.item_kind[index] == ITEM_MARKER)
          log::error($sformatf("burst %0d fills its last block exactly, but an end marker follows", b));
      end
    end
    $display("NOTE flush: %0d bursts, end markers checked at even bit positions 0 to 62", burst_ts.size());

    foreach (train_spacing[s]) begin
      index = 0;
      while (index < reader.item_kind.size() &&
             !(reader.item_kind[index] == ITEM_TAG && reader.item_value[index] == train_ts[s][0])) index++;
      for (int i = 0; i < 6; i++) begin
        if (index + 1 >= reader.item_kind.size() || reader.item_kind[index] != ITEM_TAG ||
            reader.item_value[index] != train_ts[s][i] || reader.item_kind[index + 1] != ITEM_RECORD) begin
          log::error($sformatf("train %0d BX apart: record %0d with its tag not found in order", train_spacing[s], i));
          break;
        end
        index += 2;
        if (i == 5) break;
        if (train_spacing[s] < 5 && reader.item_kind[index] != ITEM_TAG)
          log::error($sformatf("records %0d BX apart are split by an end marker after record %0d", train_spacing[s], i));
        if (train_spacing[s] > 6 && reader.item_kind[index] == ITEM_TAG && reader.item_position[index] % 64 != 0)
          log::error($sformatf("records %0d BX apart: no end marker after record %0d", train_spacing[s], i));
        if (reader.item_kind[index] == ITEM_MARKER) index++;
      end
    end
  endtask

  // TEST: REGISTERS, CONFIGURATION CHANGES, MASKS AND AN AXI RESET
  task automatic test_config();
    int data;
    axi_op op;
    bit [31:0] mask_low;
    power_up();

    // reset values and access rules
    expect_register(CTRL, 0);
    expect_register(WINDOW, 16);
    expect_register(LANE_EN, 4'hf);
    expect_register(STATUS, 1);
    expect_register(MASK0, 0);
    expect_register(MASK1, 0);
    for (int k = 0; k < REGIONS; k++) begin
      expect_register(OVF0 + 8 * k, 0);
      expect_register(LATE0 + 8 * k, 0);
    end
    axi_read(8'h18, data, DECERR);
    if (data != 0) log::error($sformatf("read of an unlisted address returns 0x%08h", data));
    axi_read(8'h80, data, DECERR);
    axi_read(8'hfc, data, DECERR);
    axi_write(8'h3c, 1, DECERR);
    axi_write(STATUS, 0, SLVERR);
    axi_write(OVF0 + 24, 5, SLVERR);
    axi_write(LATE0, 5, SLVERR);
    axi_write(WINDOW, 1, SLVERR);
    axi_write(WINDOW, 25, SLVERR);
    axi_write(WINDOW, 0, SLVERR);
    expect_register(WINDOW, 16, "after refused writes");
    axi_write(WINDOW, 2);
    axi_write(WINDOW, 24);
    expect_register(WINDOW, 24);
    axi_write(LANE_EN, 0);
    axi_write(CTRL, 1, SLVERR);
    expect_register(CTRL, 0, "after RUN = 1 with no lane");
    axi_write(LANE_EN, 4'hf);
    axi_write(WINDOW, 16);

    // address before data, data before address, and a read in the same cycle as a write
    axi_write(MASK0, 32'h1234_5678, OKAY, 0, 3);
    expect_register(MASK0, 32'h1234_5678);
    axi_write(MASK0, 32'h8765_4321, OKAY, 3, 0);
    expect_register(MASK0, 32'h8765_4321);
    op = new(1, 1, MASK1, 32'h0f0f_0f0f, MASK1);
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.bresp != OKAY || op.rresp != OKAY || op.rdata != 32'h0f0f_0f0f)
      log::error($sformatf("write and read in one cycle: bresp %0d rresp %0d data 0x%08h, expected the written 0x0f0f0f0f",
                           op.bresp, op.rresp, op.rdata));

    // responses held by bready or rready at 0 for 1 to 3 edges
    for (int held = 1; held <= 3; held++) begin
      axi_write(MASK0, 32'h0101_0101 * held, OKAY, 0, 0, held);
      axi_read(MASK0, data, OKAY, held);
      if (data != 32'h0101_0101 * held)
        log::error($sformatf("MASK0 read with rready held reads 0x%08h, expected 0x%08h", data, 32'h0101_0101 * held));
    end
    axi_write(STATUS, 0, SLVERR, 0, 0, 2);
    axi_write(8'h3c, 1, DECERR, 0, 0, 2);
    axi_read(8'h18, data, DECERR, 2);
    op = new(1, 1, MASK1, 32'h3c3c_3c3c, MASK1);
    op.b_delay = 3;
    op.r_delay = 1;
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.bresp != OKAY || op.rresp != OKAY || op.rdata != 32'h3c3c_3c3c)
      log::error($sformatf("write and read in one cycle, responses held: bresp %0d rresp %0d data 0x%08h, expected the written 0x3c3c3c3c",
                           op.bresp, op.rresp, op.rdata));
    axi_write(MASK0, 0);
    axi_write(MASK1, 0);

    // hits while RUN is 0 go nowhere
    traffic(1, 0.5);
    ticks(300);
    quiet();

    // masks: traffic on all pairs while masks change
    enable_readout();
    traffic(1, 1.0);
    ticks(300);
    mask_low = $urandom;
    mask_write(MASK0, mask_low);
    ticks(300);
    mask_write(MASK1, $urandom);
    ticks(300);
    mask_write(MASK0, 0);
    ticks(200);
    expect_register(STATUS, 0, "while RUN is 1");

    // WINDOW and LANE_EN while busy are refused and change nothing
    axi_write(WINDOW, 8, SLVERR);
    axi_write(LANE_EN, 4'b0011, SLVERR);
    axi_write(LANE_EN, 0, SLVERR);
    ticks(200);
    traffic(0, 0.0);
    for (int i = 0; i < 100 && !ports_empty(); i++) tick();
    axi_write(CTRL, 0);
    axi_write(WINDOW, 4, SLVERR);
    axi_write(LANE_EN, 4'b0101, SLVERR);
    expect_register(WINDOW, 16, "after a refused write while not idle");
    expect_register(LANE_EN, 4'hf, "after a refused write while not idle");
    wait_idle();

    // new window and lanes once idle
    axi_write(WINDOW, 24);
    axi_write(LANE_EN, 4'b0101);
    enable_readout(4'b0101, 24);
    lane_mode = 1;
    lane_ready_percent = 80;
    send_ages('{0, 8, 14, 17, 19, 30, 34, 60});
    traffic(1, 1.0);
    ticks(600);

    // AXI reset alone in mid-traffic: readout goes on, configuration kept, then an access at once
    mask_write(MASK1, 32'h0000_00ff);
    ticks(50);
    axi_reset();
    axi_read(CTRL, data);
    if (data != 1) log::error($sformatf("CTRL reads 0x%08h after an AXI reset, expected RUN kept at 1", data));
    expect_register(WINDOW, 24, "after an AXI reset");
    expect_register(LANE_EN, 4'b0101, "after an AXI reset");
    expect_register(MASK1, 32'h0000_00ff, "after an AXI reset");
    ticks(400);
    traffic(0, 0.0);
    for (int i = 0; i < 100 && !ports_empty(); i++) tick();
    axi_write(CTRL, 0);
    wait_idle();
    lane_mode = 0;

    // smallest window and a single lane
    axi_write(WINDOW, 2);
    axi_write(LANE_EN, 4'b1000);
    mask_write(MASK1, 0);
    enable_readout(4'b1000, 2);
    send_ages('{6, 8, 12, 16, 30});
    traffic(1, 0.5);
    ticks(600);
    close_run();
  endtask

  // FRESH BINS AFTER A POWER-UP
  // The run starts in reset, and its reset pipelines may start at 0, so the partitions may see no falling edge of
  // their reset and must clear each bin's count through its open gate. One hit in every bin of every region, which
  // a stale count would drop or join to stale hits, then 4 to 7 late hits in each region, so that every LATE read
  // has bit 2 set.
  task automatic fresh_bins_round();
    hit_item sent [$];
    hit_item item;
    int late_hits;
    int missing;
    for (int b = 0; b < BINS; b++) begin
      wait_crossing();
      for (int k = 0; k < REGIONS; k++) begin
        item = board.make_hit(8 * k + b % 8, 8 * (b / 8) + k % 8, b % 2, urange(0, 15), abs_bx, cycle);
        port_queue[item.pair].push_back(item.id);
        sent.push_back(item);
      end
    end
    wait_crossing();
    for (int k = 0; k < REGIONS; k++) begin
      for (int i = 0; i < 4 + k % 4; i++) send_now(8 * k + i, 100 + i, 0, 45);
    end
    quiet();
    missing = 0;
    foreach (sent[i]) begin
      if (sent[i].delivered) continue;
      missing++;
      log::error($sformatf("fresh bins: %s not delivered after the power-up", sent[i].show()));
    end
    for (int k = 0; k < REGIONS; k++) begin
      expect_register(OVF0 + 8 * k, 0, "after one hit in each bin");
      expect_register(LATE0 + 8 * k, 4 + k % 4, "after its late hits");
    end
    $display("NOTE resets: %0d of %0d hits in fresh bins delivered", sent.size() - missing, sent.size());
  endtask

  // TEST: RESETS
  task automatic test_resets();
    int data;
    int duration;
    int wrong;
    axi_op op;

    // both resets at their minimum length from the power-up state, then an access at once
    power_up();
    axi_write(CTRL, 1);
    expect_register(CTRL, 1);
    ticks(12);

    // nothing stale after the power-up
    fresh_bins_round();
    traffic(1, 1.0);
    ticks(400 + urange(0, 50));

    // core reset alone in mid-traffic, and an access in the first axi_aclk cycle after it
    core_reset();
    op = new(1, 0, CTRL, 1, 0);
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.bresp != OKAY) log::error($sformatf("write right after a core reset answered %0d", op.bresp));
    if (op.start_cycle < 0) log::error("the write after the core reset did not start");
    expect_register(WINDOW, 16, "after a core reset");
    ticks(12);
    ticks(300);

    // core reset while a write is accepted and not yet answered
    op = new(1, 0, MASK1, 32'h00ff_0000, 0);
    axi_queue.push_back(op);
    while (!op.accepted()) tick();
    core_reset();
    axi_wait(op);
    if (!op.reset_during) log::error("the write was answered before the core reset took hold");
    log::note($sformatf("%s cut by a core reset answered %0d", op.show(), op.bresp));
    expect_register(MASK1, 0, "after a write answered SLVERR across a core reset");

    // core reset alone in each cycle of a write and of a read: an access with a handshake before or during the
    // reset is answered SLVERR and has no effect, one taken after it completes normally
    traffic(0, 0.0);
    op = new(1, 0, MASK1, 32'h00ff_0000, 0);
    axi_queue.push_back(op);
    axi_wait(op);
    duration = op.response_cycle - op.start_cycle + 2;
    axi_write(MASK1, 0);
    for (int kind = 0; kind < 2; kind++) begin
      int refused;
      int answered;
      longint released;
      string access;
      refused = 0;
      answered = 0;
      for (int offset = 0; offset <= duration; offset++) begin
        if (kind == 0) op = new(1, 0, MASK1, 32'h0f0f_0000 | offset, 0);
        else op = new(0, 1, 0, 0, WINDOW);
        axi_queue.push_back(op);
        tick();
        ticks(offset);
        core_reset();
        released = cycle;
        axi_wait(op);
        if (op.reset_during) refused++;
        else answered++;
        if (kind == 0) begin
          axi_read(MASK1, data);
          if (op.bresp == OKAY && op.accept_cycle >= released) begin
            if (data != op.write_data)
              log::error($sformatf("MASK1 reads 0x%08h after %s taken after a core reset", data, op.show()));
          end
          else if (data != 0) begin
            log::error($sformatf("MASK1 reads 0x%08h after %s answered %0d across a core reset %0d cycles in", data,
                                 op.show(), op.bresp, offset));
          end
        end
        else begin
          if (op.rresp == OKAY && op.rdata != 16)
            log::error($sformatf("%s answered OKAY with 0x%08h across a core reset %0d cycles in", op.show(), op.rdata,
                                 offset));
        end
      end
      access = kind == 0 ? "write" : "read";
      log::note($sformatf("core reset in each of %0d cycles of a %s: %0d answered SLVERR, %0d completed", duration + 1,
                          access, refused, answered));
      if (refused == 0) log::error($sformatf("no %s was cut by a core reset", access));
    end
    traffic(1, 1.0);

    axi_write(CTRL, 1);
    ticks(12);
    ticks(300);

    // AXI reset alone in mid-traffic, and an access in the first cycle after it
    axi_reset();
    expect_register(CTRL, 1, "after an AXI reset");
    ticks(300);

    // both resets in each cycle of a write and of a read
    traffic(0, 0.0);
    quiet();
    op = new(1, 0, MASK0, 32'h5555_aaaa, 0);
    axi_queue.push_back(op);
    axi_wait(op);
    duration = op.response_cycle - op.start_cycle + 2;
    for (int offset = 0; offset <= duration; offset++) begin
      op = new(1, 0, MASK0, 32'h0000_ffff, 0);
      axi_queue.push_back(op);
      tick();
      ticks(offset);
      joint_reset();
      expect_register(MASK0, 0, $sformatf("after both resets %0d cycles into a write", offset));
    end
    for (int offset = 0; offset <= duration; offset++) begin
      op = new(0, 1, 0, 0, WINDOW);
      axi_queue.push_back(op);
      tick();
      ticks(offset);
      joint_reset();
      expect_register(STATUS, 1, $sformatf("after both resets %0d cycles into a read", offset));
    end

    // test mode puts the AXI domain on clk_core, so axi_aclk follows clk_core
    test_mode = 1;
    ticks(2);
    wrong = 0;
    for (int i = 0; i < 8; i++) begin
      tick();
      if (axi_aclk !== 1'b0) wrong++;
      @(posedge clk_core);
      #1;
      if (axi_aclk !== 1'b1) wrong++;
    end
    if (wrong > 0) log::error($sformatf("axi_aclk does not follow clk_core in test mode (%0d of 16 samples)", wrong));
    test_mode = 0;
    joint_reset();

    // both resets in mid-traffic from random states
    for (int i = 0; i < 3; i++) begin
      axi_write(CTRL, 1);
      ticks(12);
      traffic(1, 1.5);
      ticks(urange(20, 300));
      joint_reset();
      traffic(0, 0.0);
      expect_register(CTRL, 0, "after both resets");
    end

    axi_write(CTRL, 1);
    ticks(12);
    traffic(1, 1.0);
    ticks(500);
    close_run();
  endtask

  // TEST: HITS WHILE RUN IS 0, AND LANE_EN WRITTEN JUST AFTER RUN IS CLEARED
  // A burst on the eight pairs of one region, four hits each, keeps the region's drain buffers filled for
  // about 24 cycles. It starts at several offsets from the write that clears RUN, so that hits are still in
  // the buffers when RUN reaches the partitions.
  task automatic burst(int region);
    for (int age = 3; age >= 0; age--) begin
      for (int pair = 8 * region; pair < 8 * region + 8; pair++) send_now(pair, 8 * urange(0, 31) + 2 * age, pair % 2, age);
    end
  endtask

  task automatic test_run_edges();
    int start;
    int refused;
    int wrong_ready;
    int offsets [$] = '{-24, -16, -12, -8, -4, 0, 4, 8, 12};
    axi_op op;
    power_up();

    // RUN at 0 for 3,000 BX with hits on every pair: each port takes its hit at once and discards it
    traffic(1, 1.0);
    start = abs_bx;
    wrong_ready = 0;
    while (abs_bx - start < 3000) begin
      tick();
      if (seen_ready != '1) wrong_ready++;
    end
    if (wrong_ready > 0) log::error($sformatf("drain_ready not all ones in %0d cycles while RUN is 0", wrong_ready));
    $display("NOTE run_edges: %0d hits offered while RUN was 0", made_hits);

    // RUN set while hits keep coming: only hits taken after it are delivered
    axi_write(CTRL, 1);
    ticks(900);
    traffic(0, 0.0);

    // LANE_EN written as soon as the write of RUN = 0 is answered, until it is taken
    foreach (offsets[i]) begin
      quiet();
      if (offsets[i] < 0) begin
        burst(i % REGIONS);
        ticks(-offsets[i]);
      end
      op = new(1, 0, CTRL, 0, 0);
      axi_queue.push_back(op);
      if (offsets[i] >= 0) begin
        ticks(offsets[i]);
        burst(i % REGIONS);
      end
      axi_wait(op);
      if (op.bresp != OKAY) log::error($sformatf("RUN = 0 answered %0d", op.bresp));
      refused = 0;
      for (int attempt = 0; attempt < 100; attempt++) begin
        op = new(1, 0, LANE_EN, 0, 0);
        axi_queue.push_back(op);
        axi_wait(op);
        if (op.bresp == OKAY) break;
        if (op.bresp != SLVERR) log::error($sformatf("LANE_EN = 0 after RUN = 0 answered %0d", op.bresp));
        refused++;
      end
      if (op.bresp != OKAY) log::error("LANE_EN = 0 still refused 100 writes after RUN = 0");
      if (offsets[i] < 0 && refused == 0)
        log::error($sformatf("LANE_EN = 0 taken at once although hits taken %0d cycles before RUN = 0 are in flight",
                             -offsets[i]));
      $display("NOTE run_edges: burst %0d cycles from RUN = 0, LANE_EN = 0 refused %0d times", offsets[i], refused);
      idle_claimed = 1;
      ticks(150);
      axi_write(LANE_EN, 4'hf);
      idle_claimed = 0;
      axi_write(CTRL, 1);
      ticks(12);
    end

    // IDLE waits for a bin that holds exactly 16 hits: under WINDOW 24 the bin is read well after RUN = 0 has
    // reached the partitions, and LANE_EN is refused until then
    // Each region once, then every bin of the first partition's two regions.
    axi_write(CTRL, 0);
    wait_idle();
    enable_readout(4'hf, 24);
    for (int k = 0; k < REGIONS + 64; k++) begin
      int region;
      int age;
      region = k < REGIONS ? k : k % 2;
      if (k < REGIONS) begin
        quiet();
        age = 0;
      end
      else begin
        while (((abs_bx - (k - REGIONS) / 2) & 31) > 8) tick();
        age = (abs_bx - (k - REGIONS) / 2) & 31;
      end
      for (int pair = 8 * region; pair < 8 * region + 8; pair++) begin
        send_now(pair, 8 * urange(0, 31), 0, age);
        send_now(pair, 8 * urange(0, 31) + 1, 1, age);
      end
      ticks(18);
      axi_write(CTRL, 0);
      refused = 0;
      for (int attempt = 0; attempt < 100; attempt++) begin
        op = new(1, 0, LANE_EN, 0, 0);
        axi_queue.push_back(op);
        axi_wait(op);
        if (op.bresp == OKAY) break;
        refused++;
      end
      if (refused == 0) log::error($sformatf("LANE_EN = 0 taken at once while a full bin of region %0d waits", region));
      idle_claimed = 1;
      ticks(k < REGIONS ? 150 : 40);
      axi_write(LANE_EN, 4'hf);
      idle_claimed = 0;
      axi_write(CTRL, 1);
      ticks(12);
    end

    // IDLE waits for the lane FIFOs: with the lanes stopped and blocks in them, LANE_EN is refused until they drain
    traffic(1, 1.0);
    ticks(300);
    lane_mode = 2;
    ticks(200);
    traffic(0, 0.0);
    for (int i = 0; i < 400 && !ports_empty(); i++) tick();
    ticks(3 * window_now + 100);
    axi_write(CTRL, 0);
    for (int attempt = 0; attempt < 20; attempt++) axi_write(LANE_EN, 4'b0011, SLVERR);
    lane_mode = 0;
    refused = 0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      op = new(1, 0, LANE_EN, 4'b0011, 0);
      axi_queue.push_back(op);
      axi_wait(op);
      if (op.bresp == OKAY) break;
      refused++;
    end
    if (op.bresp != OKAY) log::error("LANE_EN still refused 100 writes after the lanes resumed");
    $display("NOTE run_edges: LANE_EN refused %0d more times after the lanes resumed", refused);
    idle_claimed = 1;
    ticks(150);
    axi_write(LANE_EN, 4'hf);
    idle_claimed = 0;
    axi_write(CTRL, 1);
    ticks(12);

    traffic(1, 1.0);
    ticks(600);
    close_run();
  endtask

  // TEST: LANES NOT READY FOR OVER 2048 BX, OR FOR OVER 4096 BX, THEN THROUGH THE TIMESTAMP WRAP
  // Hits keep coming during the stop. Their outcomes come from a replay of the regions under the hold limit, with
  // the framer's watermark bounded from the stream, so hits of a region that is 1024 BX or more behind are
  // certain drops. Hits after the lanes resume are open until the readout is current again.
  task automatic test_stall(int start_default, int length_default, real rate_default, int recovery_default);
    int stall_start;
    int stall_length;
    int run_to;
    int limit;
    int recovery_limit;
    real stall_rate;
    if (!$value$plusargs("stall_start=%d", stall_start)) stall_start = start_default;
    if (!$value$plusargs("stall_bx=%d", stall_length)) stall_length = length_default;
    if (!$value$plusargs("run_to=%d", run_to)) run_to = stall_start + stall_length + 640;
    if (!$value$plusargs("stall_rate=%f", stall_rate)) stall_rate = rate_default;
    recovery_limit = recovery_default;
    unique_keys = 1;
    power_up();
    enable_readout();
    traffic(1, 0.3);
    while (abs_bx - epoch_base < stall_start) tick();
    lane_mode = 2;
    tick();
    replay_stop = cycle;
    replay_first_block = reader.data_blocks;
    traffic(1, stall_rate);
    while (abs_bx - epoch_base < stall_start + stall_length) tick();
    lane_mode = 0;
    replay_resume = cycle;
    board.unsure_zone = 1;
    traffic(1, 0.3);
    watch_recovery = 1;
    limit = 0;
    while (recovered_cycle < 0 && limit < recovery_limit) begin
      tick();
      limit++;
    end
    if (recovered_cycle < 0) log::error($sformatf("readout does not catch up within %0d cycles after the lanes resume",
                                                  recovery_limit));
    else $display("NOTE stall: readout current again %0d cycles after the lanes resumed", limit);
    ticks(60);
    board.unsure_zone = 0;
    replay_free = cycle;
    replay_hold = 1;
    limit = abs_bx;
    while (abs_bx - epoch_base < run_to || abs_bx - limit < 600) tick();
    close_run();
  endtask

  // TEST: REGIONS 1024 BX OR MORE BEHIND WHILE THEY OPEN BINS
  // Lane 0 alone is enabled, and it is stopped from the start while the even regions fill it, so the framer
  // waits and its watermark stops. Every region then opens bins up to the hold limit and falls behind, the odd
  // regions with no hits. The lane then takes a block now and then, so the watermark moves on slowly and the
  // regions open a bin or two at a time, while each odd region is offered a hit in every cycle. A hit taken while
  // its region is certainly 1024 BX or more behind, and newer than its read pointer, must be dropped and counted
  // as overflow. The bounds come from the stream after the run: no region opens a bin past the framer's
  // watermark plus 1024, the watermark stays below every record that the framer has not taken, and it never
  // falls below 4095 of the epoch.
  localparam int LAG_FILL_CYCLES = 900;
  localparam int LAG_AT_PROBES = 1300;
  localparam int LAG_PROBE_CYCLES = 2000;
  localparam int LAG_DRIP_PERCENT = 6;

  hit_item lag_probes [$];
  int lag_probe_bx [$];
  longint lag_blocks [$];                  // data blocks taken by the lane, from the first probe on
  longint lag_start = 0;

  task automatic test_lag();
    bit [63:0] even_pairs;
    int fill_end;
    int limit;
    int pair;
    hit_item item;

    even_pairs = '0;
    for (int p = 0; p < 64; p++) even_pairs[p] = (p / 8) % 2 == 0;
    power_up();
    enable_readout(4'b0001, 16);

    // the lane stops while the even regions fill it
    lane_mode = 2;
    tick();
    replay_first_block = reader.data_blocks;
    board.unsure_zone = 1;
    traffic(1, 3.0, even_pairs);
    ticks(LAG_FILL_CYCLES);
    traffic(0, 0.0);
    fill_end = abs_bx;

    // every region reaches the hold limit and falls behind it, and region 1's read pointer is found on the way
    while (abs_bx < fill_end + LAG_LIMIT + 1 + window_now + 16) tick();
    find_hold_pointer(epoch_base + LAG_LIMIT, fill_end + LAG_LIMIT + 1);
    while (abs_bx < fill_end + LAG_LIMIT + 1 + LAG_AT_PROBES) tick();

    // the lane takes a block now and then, and each odd region gets a hit in every cycle, on its pairs in turn
    lane_mode = 1;
    lane_ready_percent = LAG_DRIP_PERCENT;
    lag_start = cycle;
    for (int i = 0; i < LAG_PROBE_CYCLES; i++) begin
      for (int region = 1; region < REGIONS; region += 2) begin
        pair = 8 * region + i % 8;
        item = board.make_hit(pair, (i / 64) % 256, (i / 16384) % 2, urange(0, 15),
                              fill_end + LAG_LIMIT + 9 + (i / 8) % 8, cycle);
        item.off_timeline = 1;
        port_queue[pair].push_back(item.id);
        lag_probes.push_back(item);
        lag_probe_bx.push_back(abs_bx);
      end
      lag_blocks.push_back(reader.data_blocks);
      tick();
    end
    for (int i = 0; i <= take_bound + 16; i++) begin
      lag_blocks.push_back(reader.data_blocks);
      tick();
    end

    // the lane always ready and light traffic everywhere until the readout is current again
    lane_mode = 0;
    traffic(1, 0.3);
    watch_recovery = 1;
    limit = 0;
    while (recovered_cycle < 0 && limit < 12000) begin
      tick();
      limit++;
    end
    if (recovered_cycle < 0) log::error("readout does not catch up within 12000 cycles after the probe hits");
    else $display("NOTE lag: readout current again %0d cycles after the probe hits", limit);
    ticks(60);
    board.unsure_zone = 0;
    ticks(600);
    close_run();

    // saturating late counts, in an epoch of their own
    if ($test$plusargs("saturation")) late_saturation();
  endtask

  // SATURATING LATE COUNTS
  // Every lane is ready and no other hit is sent, so each read pointer follows its region's BX count, and a hit 60
  // BX old is late in every reading. The eight regions take one such hit per cycle side by side. Every count stops
  // at 65534 and is read, then takes one drop more and reads 65535, then 100 more and reads 65535 again.
  int late_full_sent [REGIONS];

  task automatic send_late_full(int region);
    hit_item item;
    int sent;
    sent = late_full_sent[region];
    item = board.make_hit(8 * region + sent % 4, (sent / 4) % 256, (sent / 1024) % 2, urange(0, 15),
                          abs_bx - SATURATION_AGE, cycle);
    item.off_timeline = 1;
    item.sure_late = 1;
    port_queue[item.pair].push_back(item.id);
    late_full_sent[region]++;
  endtask

  task automatic late_full_step(int goal);
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int region = 0; region < REGIONS; region++) begin
        if (late_full_sent[region] >= goal) continue;
        send_late_full(region);
        busy = 1;
      end
      tick();
    end
    for (int region = 0; region < REGIONS; region++) wait_region_ports(region);
    for (int region = 0; region < REGIONS; region++)
      expect_register(LATE0 + 8 * region, goal < COUNT_FULL ? goal : COUNT_FULL, $sformatf("after %0d late drops", goal));
  endtask

  task automatic late_saturation();
    longint start;
    int first_ts;
    lag_probes.delete();
    lag_probe_bx.delete();
    lag_blocks.delete();
    framer_hold_ts = -1;
    watch_recovery = 0;
    power_up();
    enable_readout(4'hf, 16);
    foreach (late_full_sent[region]) late_full_sent[region] = 0;
    start = cycle;
    first_ts = abs_bx;
    while (abs_bx - first_ts < SATURATION_AGE) tick();
    late_full_step(COUNT_FULL - 1);
    late_full_step(COUNT_FULL);
    late_full_step(COUNT_FULL + SATURATION_EXTRA);
    $display("NOTE saturation: every late count past 65535 with %p late drops, %0d cycles", late_full_sent,
             cycle - start);
    close_run();
  endtask

  // Region 1 takes no hit while the lane is stopped, so it stops at the hold limit. A hit older than its read
  // pointer is late, so a search over probe timestamps with the late count finds the pointer.
  task automatic find_hold_pointer(int low, int high);
    int late_before;
    int late_after;
    int probe_ts;
    int probes;
    int pair;
    hit_item item;
    axi_read(LATE0 + 8, late_before);
    probes = 0;
    while (low < high) begin
      probe_ts = (low + high) / 2;
      pair = 8 + probes % 8;
      item = board.make_hit(pair, 2 * probes, 0, urange(0, 15), probe_ts, cycle);
      port_queue[pair].push_back(item.id);
      for (int i = 0; i < 100 && !item.accepted; i++) tick();
      ticks(30);
      axi_read(LATE0 + 8, late_after);
      if (late_after != late_before) low = probe_ts + 1;
      else high = probe_ts;
      late_before = late_after;
      probes++;
    end
    if (abs_bx - low < window_now + 4)
      log::error($sformatf("region 1 reads crossing %0d at crossing %0d, not stopped by the hold limit", low - epoch_base,
                           abs_bx - epoch_base));
    framer_hold_ts = low;
    framer_hold_blocks = reader.data_blocks;
    $display("NOTE lag: region 1 stopped before crossing %0d at crossing %0d, found with %0d probes", low - epoch_base,
             abs_bx - epoch_base, probes);
  endtask

  // Marks the probe hits that were taken while their region was certainly 1024 BX or more behind, and not late.
  // When a hit is taken, the framer has taken no record that starts past the blocks the lane had taken by then,
  // the FIFO and its prefetch registers and a margin for the framer's own registers.
  function automatic void classify_lag_probes();
    int certain;
    int next;
    longint taken;
    longint waiting_start;
    longint watermark;
    longint newest;
    hit_item item;

    certain = 0;
    foreach (lag_probes[i]) begin
      item = lag_probes[i];
      if (!item.accepted || item.eligible != 1 || item.lost_reset) continue;
      taken = item.accept_cycle + take_bound - lag_start;
      if (taken < 0 || taken >= lag_blocks.size()) continue;
      waiting_start = 64 * (lag_blocks[taken] + 258 + framer_bound);
      next = 0;
      while (next < board.delivered.size() && board.delivered[next].position < waiting_start) next++;
      if (next >= board.delivered.size()) continue;
      watermark = board.delivered[next].abs_ts - 1;
      newest = watermark + LAG_LIMIT + 1;
      if (item.abs_ts <= newest) continue;
      if (lag_probe_bx[i] - trail_bound - newest < LAG_LIMIT) continue;
      item.certain_far = 1;
      certain++;
    end
    $display("NOTE lag: %0d of %0d probe hits taken while certainly %0d BX or more behind", certain, lag_probes.size(),
             LAG_LIMIT);
    if (certain < lag_probes.size() / 2)
      log::error($sformatf("only %0d of %0d probe hits were taken while certainly %0d BX or more behind", certain,
                           lag_probes.size(), LAG_LIMIT));
  endfunction

  // TEST: ONE HIT 2100 BX OLD
  // Region 2 is current, so its read pointer is one window behind the count when the old hit arrives. Fresh hits
  // on the region's pairs then find every bin free, including the one that the old hit would hold.
  localparam int OLD_HIT_COUNT = 2620;
  localparam int OLD_HIT_AGE = 2100;
  localparam int OLD_HIT_PAIR = 19;
  localparam int OLD_HIT_TRAFFIC_BX = 2200;

  task automatic test_late_old_hit();
    hit_item old_hit;
    int start;
    int overflow_data;
    int late_data;
    int region;

    unique_keys = 1;
    power_up();
    enable_readout(4'hf, 16);
    while (abs_bx - epoch_base < OLD_HIT_COUNT) tick();

    // the old hit, then fresh hits on pairs 16 to 23
    old_hit = board.make_hit(OLD_HIT_PAIR, urange(0, 255), urange(0, 1), urange(0, 15), abs_bx - OLD_HIT_AGE, cycle);
    used_key[old_hit.key()] = 1;
    port_queue[OLD_HIT_PAIR].push_back(old_hit.id);
    region = old_hit.region();
    start = abs_bx;
    traffic(1, 0.2, 64'hff << (8 * region));
    while (abs_bx - start < OLD_HIT_TRAFFIC_BX) tick();
    traffic(0, 0.0);
    for (int i = 0; i < 100 && !ports_empty(); i++) tick();
    ticks(take_bound);

    // counters once idle
    axi_write(CTRL, 0);
    wait_idle();
    axi_read(OVF0 + 8 * region, overflow_data);
    axi_read(LATE0 + 8 * region, late_data);
    $display("NOTE late_old_hit: %s offered at crossing %0d, OVF[%0d] %0d, LATE[%0d] %0d", old_hit.show(),
             start - epoch_base, region, overflow_data, region, late_data);
    if (late_data != 1)
      log::error($sformatf("LATE[%0d] reads %0d, expected 1: the hit %0d BX old must be dropped as late", region,
                           late_data, OLD_HIT_AGE));
    if (overflow_data != 0)
      log::error($sformatf("OVF[%0d] reads %0d, expected 0: every fresh hit must be stored", region, overflow_data));
    close_run();
    if (!old_hit.accepted) log::error($sformatf("the hit %0d BX old was not taken", OLD_HIT_AGE));
    if (old_hit.delivered)
      log::error($sformatf("the hit %0d BX old left on the lanes: %s", OLD_HIT_AGE, old_hit.show()));
    if (old_hit.outlook != EXPECT_LATE)
      log::error($sformatf("the model does not drop the hit %0d BX old as late", OLD_HIT_AGE));
  endtask

  // TEST: REGIONS 2048 BX OR MORE BEHIND
  // The lanes stop while fresh hits arrive at random, so the lane FIFOs fill, the framer waits and the hold limit
  // stops every region, which then falls more than 2048 BX behind. At 1.2 hits per cycle the FIFOs are full near
  // crossing 1100, where 0.3 would fill them only near crossing 4000. No hit is sent after the lanes resume, so the
  // replay of the stop gives every outcome, and its late reading is set free as the lanes resume.
  localparam int FAR_STOP_BX = 4500;
  localparam int FAR_DRAIN_CYCLES = 20000;

  task automatic test_late_far_behind();
    real rate;
    longint blocks;
    int still;
    int start;
    int stop_end;
    int overflow_count [REGIONS];
    int late_count [REGIONS];
    int dropped [REGIONS];
    int certain [REGIONS];
    int watermark_low;
    int watermark_high;
    int lag_least;

    if (!$value$plusargs("far_rate=%f", rate)) rate = 1.2;
    unique_keys = 1;
    power_up();
    enable_readout(4'hf, 16);

    // lanes stopped under fresh hits
    lane_mode = 2;
    tick();
    replay_stop = cycle;
    replay_first_block = reader.data_blocks;
    start = abs_bx;
    traffic(1, rate);
    while (abs_bx - start < FAR_STOP_BX) tick();
    traffic(0, 0.0);
    for (int i = 0; i < 100 && !ports_empty(); i++) tick();
    ticks(take_bound);
    stop_end = abs_bx;

    // lanes ready, no more hits
    lane_mode = 0;
    replay_resume = cycle;
    replay_free = cycle;
    replay_hold = 1;
    blocks = reader.data_blocks;
    still = 0;
    for (int i = 0; i < FAR_DRAIN_CYCLES && still < 200; i++) begin
      tick();
      still = reader.data_blocks == blocks ? still + 1 : 0;
      blocks = reader.data_blocks;
    end
    axi_write(CTRL, 0);
    wait_idle();
    read_counters(overflow_count, late_count);
    close_run();

    // every drop is overflow, and the count is exact
    foreach (dropped[k]) begin
      dropped[k] = 0;
      certain[k] = 0;
    end
    foreach (board.hits[i]) begin
      if (!board.hits[i].accepted || board.hits[i].epoch != board.epoch || board.hits[i].eligible != 1) continue;
      if (!board.hits[i].delivered) dropped[board.hits[i].region()]++;
      if (board.hits[i].outlook == EXPECT_OVERFLOW) certain[board.hits[i].region()]++;
    end
    for (int k = 0; k < REGIONS; k++) begin
      if (late_count[k] != 0)
        log::error($sformatf("LATE[%0d] reads %0d, expected 0: every hit was fresh", k, late_count[k]));
      if (overflow_count[k] != dropped[k])
        log::error($sformatf("OVF[%0d] reads %0d, expected %0d: the hits of region %0d not delivered", k,
                             overflow_count[k], dropped[k], k));
    end
    $display("NOTE late_far_behind: OVF %p, hits dropped %p, of them overflow in every reading %p", overflow_count,
             dropped, certain);

    // The hold limit keeps every read pointer at most 1025 BX past the framer's watermark, which the stream bounds.
    board.watermark_bounds(replay_first_block, framer_bound, watermark_low, watermark_high);
    lag_least = stop_end - trail_bound - (watermark_high + LAG_LIMIT + 1);
    $display("NOTE late_far_behind: every region at least %0d BX behind when the lanes resumed", lag_least);
    if (lag_least < 2048)
      log::error($sformatf("the regions are shown only %0d BX behind when the lanes resumed, not 2048", lag_least));
  endtask

  // TEST: IDLE AS THE LAST BLOCKS LEAVE, CORE RESETS ACROSS LANE TRANSFERS, ONE REGION ALONE
  // STATUS is read back to back while the lanes take the last blocks at random after RUN is cleared. A read that
  // gives IDLE must find no data block on a lane port, and no data block may leave after its response.
  localparam int LAST_BLOCK_ROUNDS = 4;
  localparam int LANE_RESET_OFFSETS = 8;
  localparam int LANE_RESET_QUIET = 40;

  task automatic idle_read_round(int percent);
    int data;
    longint blocks_at_idle;
    bit seen_idle;
    int reads;
    axi_op op;

    lane_mode = 1;
    lane_ready_percent = percent;
    traffic(1, 1.0);
    ticks(250);
    traffic(0, 0.0);
    for (int i = 0; i < 400 && !ports_empty(); i++) tick();
    axi_write(CTRL, 0);
    seen_idle = 0;
    reads = 0;
    blocks_at_idle = 0;
    for (int attempt = 0; attempt < 400 && !seen_idle; attempt++) begin
      op = new(0, 1, 0, 0, STATUS);
      axi_queue.push_back(op);
      axi_wait(op);
      reads++;
      data = op.rdata;
      if (op.rresp != OKAY) log::error($sformatf("%s answered %0d while the last blocks leave", op.show(), op.rresp));
      if (!data[0]) continue;
      seen_idle = 1;
      blocks_at_idle = reader.data_blocks;
      for (int l = 0; l < 4; l++) begin
        if (seen_lane[66 * l + 64 +: 2] == 2'b01)
          log::error($sformatf("STATUS gives IDLE while lane %0d still offers a data block", l));
      end
    end
    if (!seen_idle) log::error($sformatf("STATUS.IDLE does not rise in %0d reads after RUN was cleared", reads));
    idle_claimed = 1;
    lane_mode = 0;
    ticks(120);
    if (reader.data_blocks != blocks_at_idle)
      log::error($sformatf("%0d data blocks left the lanes after STATUS gave IDLE",
                           reader.data_blocks - blocks_at_idle));
    expect_register(STATUS, 1, "after the lanes were left ready");
    idle_claimed = 0;
    $display("NOTE boundaries: lanes ready %0d%%, IDLE after %0d back-to-back STATUS reads", percent, reads);
    axi_write(CTRL, 1);
    ticks(12);
  endtask

  // A core reset that starts in each cycle after a lane has taken a data block, with lane_ready at random. After
  // it the lanes carry idle blocks only and the first access finds IDLE.
  task automatic lane_reset_round(int offset);
    int limit;
    longint blocks_before;
    power_up();
    enable_readout();
    lane_mode = 1;
    lane_ready_percent = 50;
    traffic(1, 1.0);
    ticks(200);
    blocks_before = reader.data_blocks;
    limit = 0;
    while (reader.data_blocks == blocks_before && limit < 500) begin
      tick();
      limit++;
    end
    if (reader.data_blocks == blocks_before) log::error("no data block leaves before the core reset");
    ticks(offset);
    traffic(0, 0.0);
    rst_n = 0;
    ticks(16);
    rst_n = 1;
    lane_mode = 0;
    for (int i = 0; i < LANE_RESET_QUIET; i++) begin
      tick();
      for (int l = 0; l < 4; l++) begin
        if (seen_lane[66 * l +: 66] != {2'b10, 64'd0})
          log::error($sformatf("lane %0d carries %h %0d cycles after a core reset %0d cycles into a lane transfer", l,
                               seen_lane[66 * l +: 66], i + 1, offset));
      end
    end
    expect_register(STATUS, 1, $sformatf("after a core reset %0d cycles into a lane transfer", offset));
  endtask

  task automatic test_boundaries();
    bit [63:0] pairs;
    int core;

    // last blocks at several lane rates
    power_up();
    enable_readout();
    for (int round = 0; round < LAST_BLOCK_ROUNDS; round++) idle_read_round(10 + 20 * round);
    close_run();

    // core reset in each cycle of a lane transfer
    for (int offset = 0; offset < LANE_RESET_OFFSETS; offset++) lane_reset_round(offset);

    // hits on region 1 of the first partition and region 0 of the second only, so that region 1 holds the first
    // partition's lower watermark and ties at the first level-1 node meet records from both. A full bin now and
    // then keeps region 1's clusterer busy while region 0 of the partition opens its empty bins.
    power_up();
    enable_readout(4'hf, 24);
    pairs = '0;
    for (int p = 8; p < 24; p++) pairs[p] = 1'b1;
    traffic(1, 0.5, pairs);
    for (int burst = 0; burst < 16; burst++) begin
      wait_crossing();
      for (int k = 0; k < 2; k++) begin
        core = urange(0, 31);
        for (int m = 0; m < 8; m++) send_now(8 + 2 * (burst % 4) + k, 8 * core + m / 2, m % 2, 0);
      end
      ticks(3 * urange(2, 10));
    end
    traffic(0, 0.0);
    close_run();

    // one hit just past the window in each region in turn, each region quiet before it, at every cycle after the
    // strobe, then four hits on every pair of a region at once, which fill the drain buffers
    power_up();
    enable_readout();
    for (int k = 0; k < 3 * REGIONS; k++) begin
      wait_crossing();
      ticks(k / REGIONS);
      send_now(8 * (k % REGIONS) + k / REGIONS, urange(0, 255), urange(0, 1), window_now + 1 + k % 2);
      ticks(3 * 9);
    end
    for (int region = 0; region < REGIONS; region++) begin
      wait_crossing();
      for (int pair = 8 * region; pair < 8 * region + 8; pair++) begin
        for (int age = 3; age >= 0; age--) send_now(pair, 8 * urange(0, 31) + 2 * age, pair % 2, age);
      end
    end
    close_run();
  endtask

  // TEST: SCAN SHIFT THROUGH EVERY CHAIN
  // The chain length is not assumed, since the RTL's chains hold only the lockup latches and a netlist's hold
  // thousands of flops from random states. Each chain must give back a random sequence at one fixed delay, exactly
  // and in polarity, over at least the last SCAN_MATCH cycles of the run.
  localparam int SCAN_DELAY_LIMIT = 8000;
  localparam int SCAN_MATCH = 512;
  localparam real SHIFT_PERIOD_NS = 40.0;

  bit [7:0] scan_sent [];
  bit [7:0] scan_seen [];

  function automatic bit chain_repeats(int chain, int delay, bit inverted);
    for (int i = delay; i < scan_sent.size(); i++) begin
      if ((scan_seen[i][chain] ^ inverted) != scan_sent[i - delay][chain]) return 0;
    end
    return 1;
  endfunction

  task automatic test_scan();
    int length;
    int ones;
    int inverted_delay;
    bit found;

    // shift mode at 25 MHz, with no reset at any time
    period_ns = SHIFT_PERIOD_NS;
    rst_n = 1;
    test_mode = 1;
    scan_en = 1;
    length = SCAN_DELAY_LIMIT + SCAN_MATCH + 64;
    scan_sent = new[length];
    scan_seen = new[length];

    // one random bit per chain and cycle, scan_out taken before each new bit
    for (int i = 0; i < length; i++) begin
      tick();
      scan_seen[i] = scan_out;
      scan_sent[i] = 8'($urandom);
      scan_in = scan_sent[i];
    end

    // each chain's delay
    for (int chain = 0; chain < 8; chain++) begin
      found = 0;
      for (int delay = 0; delay <= SCAN_DELAY_LIMIT && !found; delay++) begin
        if (chain_repeats(chain, delay, 0)) begin
          found = 1;
          $display("NOTE scan: chain %0d gives back scan_in after %0d cycles, checked over %0d cycles", chain, delay,
                   length - delay);
        end
      end
      if (found) continue;
      ones = 0;
      foreach (scan_seen[i]) ones += scan_seen[i][chain];
      inverted_delay = -1;
      for (int delay = 0; delay <= SCAN_DELAY_LIMIT && inverted_delay < 0; delay++) begin
        if (chain_repeats(chain, delay, 1)) inverted_delay = delay;
      end
      if (inverted_delay >= 0)
        log::error($sformatf("scan chain %0d gives back scan_in inverted after %0d cycles", chain, inverted_delay));
      else
        log::error($sformatf("scan chain %0d does not give back scan_in at any delay up to %0d cycles (scan_out 1 in %0d of %0d cycles)",
                             chain, SCAN_DELAY_LIMIT, ones, length));
    end
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 60000;
    if ($test$plusargs("saturation")) limit += 110000;
    repeat (limit) @(posedge clk_core);
    log::error($sformatf("watchdog: the run did not end within %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    for (int p = 0; p < 64; p++) begin
      port_offer[p] = -1;
      port_last[p] = -100;
      unsure_open[p] = 0;
      unsure_until[p] = 0;
      wait_reported[p] = -1;
    end
    foreach (region_last_hit[k]) region_last_hit[k] = -1000;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_lines=%d", log::show_limit));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("take_bound=%d", take_bound));
    void'($value$plusargs("trail_bound=%d", trail_bound));
    void'($value$plusargs("framer_bound=%d", framer_bound));
    self_check();
    $display("NOTE test %s, seed %0d, OPEN_CORES %0d", test_name, seed, OPEN_CORES);
    case (test_name)
      "workload": test_workload();
      "straddle": test_straddle();
      "drops": test_drops();
      "flush": test_flush();
      "config": test_config();
      "resets": test_resets();
      "run_edges": test_run_edges();
      "stall": test_stall(1700, 2060, 1.0, 9000);
      "long_stall": test_stall(300, 5000, 2.0, 24000);
      "lag": test_lag();
      "late_old_hit": test_late_old_hit();
      "late_far_behind": test_late_far_behind();
      "scan": test_scan();
      "boundaries": test_boundaries();
      default: log::error($sformatf("unknown test %s", test_name));
    endcase
    conclude();
  end

endmodule
