`timescale 1ns/1ps

module rop_watermark_tb;

  import rop_pkg::*;

  localparam real HALF_PERIOD = 4.1665;
  localparam real TIME_LIMIT = 200000.0;
  localparam int RESET_CYCLES = 16;       // rst_n minimum
  localparam int HOLD_LIMIT = 1024;       // the framer's hold limit past its watermark
  localparam int HOLD_DELAY = 4;          // cycles from the watermark to the hold limit
  localparam int DRAIN_SPACING = 4;       // cycles between hits of one port at least
  localparam int RESET_WINDOW = 16;       // WINDOW after reset
  localparam int FIRST_WINDOW = 8;
  localparam int RAISED_WINDOW = 24;
  localparam int STALL_BX = 150;          // BX for which the link takes nothing
  localparam int IDLE_DELAY = 32;         // empty cycles before a WINDOW write can reach the partition
  localparam int LAG_TARGET = 18;         // lag of the watermark at which WINDOW is raised
  localparam int WRITE_GAP = 6;           // cycles between two configuration writes
  localparam int RUN_DELAY = 2;           // cycles from RUN at the pins to its register
  localparam int FIRST_TS = 20;
  localparam int REGION_1 = 8;            // first local pair of region 1

  // CLOCK AND PORTS
  logic                         clk_core = 1'b0;
  logic                         rst_n = 1'b0;
  logic [PAIRS-1:0]             drain_valid = '0;
  logic [PAIRS*HIT_W-1:0]       drain_hit = '0;
  logic [PAIRS-1:0]             drain_ready;
  logic                         bx_strobe = 1'b0;
  logic [TS_W-1:0]              bx_bcid = '0;
  logic                         cfg_run = 1'b0;
  logic [WINDOW_W-1:0]          cfg_window = WINDOW_W'(RESET_WINDOW);
  logic [2*CNT_W-1:0]           cnt_overflow;
  logic [2*CNT_W-1:0]           cnt_late;
  logic                         rec_valid;
  logic                         rec_ready = 1'b0;
  logic [TS_W-1:0]              rec_ts;
  logic [CORE_KEY_W:0]          rec_addr;
  logic [MAP_W-1:0]             rec_map;
  logic [MAP_LEN_W-1:0]         rec_map_len;
  logic [REC_TOT_W-1:0]         rec_tot;
  logic [REC_HITS_W-1:0]        rec_hits;
  logic [TS_W-1:0]              rec_done_ts;
  logic [TS_W-1:0]              rec_hold_ts = TS_W'(HOLD_LIMIT - 1);
  logic                         rec_empty;
  logic [7:0]                   scan_out;

  always #(HALF_PERIOD) clk_core = ~clk_core;

  rop_partition dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .drain_valid  (drain_valid),
    .drain_hit    (drain_hit),
    .drain_ready  (drain_ready),
    .bx_strobe    (bx_strobe),
    .bx_bcid      (bx_bcid),
    .cfg_run      (cfg_run),
    .cfg_window   (cfg_window),
    .cfg_mask     ('0),
    .cnt_overflow (cnt_overflow),
    .cnt_late     (cnt_late),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_ts       (rec_ts),
    .rec_addr     (rec_addr),
    .rec_map      (rec_map),
    .rec_map_len  (rec_map_len),
    .rec_tot      (rec_tot),
    .rec_hits     (rec_hits),
    .rec_done_ts  (rec_done_ts),
    .rec_hold_ts  (rec_hold_ts),
    .rec_empty    (rec_empty),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $error("WATERMARK FAIL %s", text);
  endtask

  // a is newer than b over the half range
  function automatic bit newer(input logic [TS_W-1:0] a, input logic [TS_W-1:0] b);
    logic [TS_W-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[TS_W-1];
  endfunction

  // BUNCH CROSSINGS
  // The count at the partition changes with the strobe, one BX in three cycles
  int phase = 0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 0;
      bx_strobe <= 1'b0;
      bx_bcid <= '0;
    end else begin
      phase <= (phase + 1) % 3;
      bx_strobe <= phase == 2;
      if (phase == 2) begin
        bx_bcid <= bx_bcid + TS_W'(1);
      end
    end
  end

  // HOLD LIMIT
  // The framer's limit from the watermark, some cycles late, as at the top
  logic [TS_W-1:0] hold_delayed [HOLD_DELAY];

  always @(posedge clk_core) begin
    hold_delayed[0] <= rec_done_ts + TS_W'(HOLD_LIMIT);
    for (int stage = 1; stage < HOLD_DELAY; stage++) begin
      hold_delayed[stage] <= hold_delayed[stage - 1];
    end
    if (rst_n) begin
      rec_hold_ts <= hold_delayed[HOLD_DELAY - 1];
    end else begin
      rec_hold_ts <= TS_W'(HOLD_LIMIT - 1);
    end
  end

  // RECORD AND WATERMARK CHECKS
  // A record must be newer than every watermark shown before it and not older than
  // the record before it
  logic [TS_W-1:0] newest_done = '1;
  logic [TS_W-1:0] last_ts = '0;
  bit              any_record = 1'b0;
  int              records = 0;
  int              record_hits = 0;

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (rec_valid && rec_ready) begin
        records++;
        record_hits += int'(rec_hits);
        if (!newer(rec_ts, newest_done)) begin
          fail($sformatf("record ts %0d at or below watermark %0d shown before it, at BX %0d",
                         rec_ts, newest_done, bx_bcid));
        end
        if (any_record && newer(last_ts, rec_ts)) begin
          fail($sformatf("record ts %0d after record ts %0d", rec_ts, last_ts));
        end
        last_ts <= rec_ts;
        any_record <= 1'b1;
      end
      if (newer(rec_done_ts, newest_done)) begin
        newest_done <= rec_done_ts;
      end
    end
  end

  // DRAIN PORTS
  int last_offer [PAIRS] = '{default: -100};
  int cycle = 0;
  int hits_sent = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // One hit on local pair q, offered until the port takes it
  task automatic send_hit(input int pair, input int row, input int column, input logic [TS_W-1:0] ts);
    while (cycle - last_offer[pair] < DRAIN_SPACING) begin
      @(posedge clk_core);
    end
    drain_hit[pair*HIT_W +: HIT_W] <= {ROW_W'(row), 1'(column), 4'(hits_sent + 1), ts};
    drain_valid[pair] <= 1'b1;
    do begin
      @(posedge clk_core);
    end while (!drain_ready[pair]);
    drain_valid[pair] <= 1'b0;
    last_offer[pair] = cycle;
    hits_sent++;
  endtask

  task automatic wait_bx(input int bx);
    while (newer(TS_W'(bx), bx_bcid)) begin
      @(posedge clk_core);
    end
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $fatal(1, "WATERMARK FAIL time limit reached");
  end

  // SEQUENCE
  logic [TS_W-1:0] shown;
  logic [CNT_W-1:0] late_before;
  logic [CNT_W-1:0] overflow_before;
  int               empty_run;
  int               lag;
  int               raise_lag;
  logic [TS_W-1:0]  raise_bx;

  initial begin
    repeat (RESET_CYCLES + 2) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (24) @(posedge clk_core);
    cfg_window <= WINDOW_W'(FIRST_WINDOW);
    repeat (WRITE_GAP) @(posedge clk_core);
    cfg_run <= 1'b1;

    // Region 1 stalls on a full bin while the link takes nothing
    wait_bx(FIRST_TS);
    for (int pair = REGION_1; pair < PAIRS; pair++) begin
      automatic int port = pair;
      fork
        begin
          send_hit(port, 0, 0, TS_W'(FIRST_TS));
          send_hit(port, 8, 1, TS_W'(FIRST_TS));
        end
      join_none
    end
    wait fork;
    send_hit(REGION_1, 16, 0, TS_W'(FIRST_TS + 1));
    wait_bx(FIRST_TS + STALL_BX);
    if (newer(rec_done_ts, TS_W'(FIRST_TS - 1))) begin
      fail($sformatf("watermark %0d passed the held records of BX %0d", rec_done_ts, FIRST_TS));
    end

    // RUN cleared, then the link drains and region 1 catches up through empty bins
    cfg_run <= 1'b0;
    repeat (WRITE_GAP) @(posedge clk_core);
    rec_ready <= 1'b1;
    empty_run = 0;
    while (empty_run < IDLE_DELAY) begin
      @(posedge clk_core);
      empty_run = rec_empty ? empty_run + 1 : 0;
    end
    if (record_hits != hits_sent) begin
      fail($sformatf("%0d hits in records of %0d sent before RUN was cleared", record_hits, hits_sent));
    end

    // WINDOW raised while IDLE, with region 1 still behind
    lag = int'(TS_W'(bx_bcid - rec_done_ts));
    if (lag <= LAG_TARGET) begin
      fail($sformatf("region 1 caught up before WINDOW could be raised, lag %0d", lag));
    end
    while (int'(TS_W'(bx_bcid - rec_done_ts)) > LAG_TARGET) begin
      @(posedge clk_core);
      if (!rec_empty) begin
        fail("the partition left empty with RUN at 0");
      end
    end
    raise_lag = int'(TS_W'(bx_bcid - rec_done_ts));
    raise_bx = bx_bcid;
    cfg_window <= WINDOW_W'(RAISED_WINDOW);
    repeat (WRITE_GAP) @(posedge clk_core);
    cfg_run <= 1'b1;
    repeat (RUN_DELAY) @(posedge clk_core);

    // A hit at the shown watermark must be dropped, one just above it stored
    shown = rec_done_ts;
    lag = int'(TS_W'(bx_bcid - shown));
    $display("WATERMARK WINDOW raised at BX %0d at a lag of %0d BX, watermark %0d at BX %0d", raise_bx, raise_lag, shown,
             bx_bcid);
    // Region 0 has opened bins up to FIRST_WINDOW behind the count at the raise
    if (int'(TS_W'(raise_bx - shown)) < FIRST_WINDOW + 2) begin
      fail($sformatf("region 1 was not behind region 0 when WINDOW rose, watermark %0d at BX %0d", shown, raise_bx));
    end
    late_before = cnt_late[CNT_W +: CNT_W];
    overflow_before = cnt_overflow[CNT_W +: CNT_W];
    fork
      send_hit(REGION_1 + 1, 24, 0, shown);
      send_hit(REGION_1 + 2, 24, 0, shown + TS_W'(2));
    join
    repeat (32) @(posedge clk_core);
    if (cnt_late[CNT_W +: CNT_W] + cnt_overflow[CNT_W +: CNT_W] - late_before - overflow_before != CNT_W'(1)) begin
      fail($sformatf("region 1 dropped %0d late and %0d overflow of the two hits, expected the one at the watermark",
                     cnt_late[CNT_W +: CNT_W] - late_before, cnt_overflow[CNT_W +: CNT_W] - overflow_before));
    end

    // Both bins read, the link empty again
    wait_bx(int'(shown) + RAISED_WINDOW + 8);
    cfg_run <= 1'b0;
    empty_run = 0;
    while (empty_run < IDLE_DELAY) begin
      @(posedge clk_core);
      empty_run = rec_empty ? empty_run + 1 : 0;
    end
    if (record_hits != hits_sent - 1) begin
      fail($sformatf("%0d hits in records of %0d sent, one of them dropped", record_hits, hits_sent));
    end
    if (!any_record || last_ts != shown + TS_W'(2)) begin
      fail($sformatf("last record ts %0d, expected %0d", last_ts, shown + TS_W'(2)));
    end

    if (failures == 0) begin
      $display("WATERMARK PASS %0d records of %0d hits, the hit at watermark %0d dropped with the count %0d BX ahead",
               records, record_hits, shown, lag);
    end else begin
      $display("WATERMARK FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
