// Region writer that files the hits of eight column pairs into the timestamp bins of one region buffer.
module rop_region_writer
  import rop_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [TS_W-1:0]               bx_now,
  input  logic [WINDOW_W-1:0]           window,
  input  logic [TS_W-1:0]               hold_ts,

  input  logic [REGION_PAIRS-1:0]       in_valid,
  input  logic [REGION_PAIRS*HIT_W-1:0] in_hit,
  output logic [REGION_PAIRS-1:0]       in_take,

  output logic                          write_en,
  output logic [8:0]                    write_addr,
  output logic [31:0]                   write_data,

  output logic                          open_valid,
  output logic [TS_W-1:0]               open_ts,
  output logic [4:0]                    open_count,
  input  logic                          open_ready,
  input  logic [BINS-1:0]               busy_bins,

  output logic                          drop_overflow,
  output logic                          drop_late,
  output logic                          empty
);

  localparam int TAG_W = TS_W - 5;

  // ROUND ROBIN
  // Pairs above the one served last go first
  logic [REGION_PAIRS-1:0] above_last;
  logic [REGION_PAIRS-1:0] masked_valid;
  logic [REGION_PAIRS-1:0] grant;
  logic                    grant_any;
  logic [2:0]              grant_pair;
  logic [HIT_W-1:0]        grant_hit;
  logic [BINS-1:0]         grant_bin;

  assign masked_valid = in_valid & above_last;
  assign grant = masked_valid != '0 ? masked_valid & (~masked_valid + 1'b1) : in_valid & (~in_valid + 1'b1);
  assign grant_any = in_valid != '0;
  assign in_take = grant;

  always_comb begin
    grant_pair = '0;
    grant_hit = '0;
    for (int pair = 0; pair < REGION_PAIRS; pair++) begin
      grant_pair = grant_pair | (3'(pair) & {3{grant[pair]}});
      grant_hit = grant_hit | (in_hit[pair*HIT_W +: HIT_W] & {HIT_W{grant[pair]}});
    end
  end

  always_comb begin
    grant_bin = '0;
    grant_bin[grant_hit[4:0]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (grant_any) begin
      above_last <= ~(grant | (grant - 1'b1));
    end
  end

  // TAKEN HIT
  logic             taken_valid;
  logic [HIT_W-1:0] taken_hit;
  logic [2:0]       taken_pair;
  logic [BINS-1:0]  taken_bin;
  logic [TS_W-1:0]  taken_age;  // BX count less ts, modulo 4096

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= grant_any;
    end
  end

  logic taken_clock;

  rop_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gclk        (taken_clock)
  );

  always_ff @(posedge taken_clock) begin
    taken_hit <= grant_hit;
    taken_pair <= grant_pair;
    taken_bin <= grant_bin;
    taken_age <= bx_now - grant_hit[TS_W-1:0];
  end

  // BIN STATE
  logic [4:0]       bin_count [BINS];
  logic [TAG_W-1:0] bin_tag [BINS];
  logic [TS_W-1:0]  read_ts;

  // WINDOW AND LAG
  // The lag is taken from a registered difference, less the opens made since it was taken.
  // The difference is modulo 4096, so a count of its wraps extends it to the exact lag.
  localparam int WRAPS_W = 4;
  localparam logic [WRAPS_W-1:0] WRAPS_FULL = '1;

  logic [TS_W-1:0]    lag;
  logic [TS_W-1:0]    lag_next;
  logic [WRAPS_W-1:0] lag_wraps;
  logic               wrap_up;
  logic               wrap_down;
  logic               far;
  logic             opened_last;
  logic [2:0]       due_after;
  logic [2:0]       behind_after;
  logic             due;
  logic             behind;
  logic             open_fire;
  logic [BINS-1:0]  read_bin;
  logic [4:0]       read_count;
  logic [TAG_W-1:0] read_tag;
  logic             read_filled;

  assign lag_next = bx_now - read_ts;

  // The difference moves by at most one per cycle, so a wrap shows in its top two bits
  assign wrap_up = (lag[TS_W-1:TS_W-2] == 2'b11) && (lag_next[TS_W-1:TS_W-2] == 2'b00);
  assign wrap_down = (lag[TS_W-1:TS_W-2] == 2'b00) && (lag_next[TS_W-1:TS_W-2] == 2'b11);

  // Any wrap means at least 4096 BX, far past the window and the 1024 BX limit
  assign far = lag_wraps != '0;

  always_comb begin
    for (int opens = 0; opens < 3; opens++) begin
      due_after[opens] = far || (lag >= TS_W'(window) + TS_W'(opens));
      behind_after[opens] = far || (lag >= TS_W'(1024 + opens));
    end
  end

  // A full wrap count (61,440 BX) stays until the reset, since the number of wraps
  // is then lost. A region that guessed another multiple of 4096 than the other
  // regions could store hits under a timestamp whose older hits are still in the
  // tree, or stay behind the hold limit for good.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_wraps <= '0;
    end else if (lag_wraps != WRAPS_FULL) begin
      if (wrap_up) begin
        lag_wraps <= lag_wraps + WRAPS_W'(1);
      end else if (wrap_down) begin
        lag_wraps <= lag_wraps - WRAPS_W'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
      opened_last <= 1'b0;
      due <= 1'b0;
      behind <= 1'b0;
    end else begin
      lag <= lag_next;
      opened_last <= open_fire;
      if (opened_last && open_fire) begin
        due <= due_after[2];
        behind <= behind_after[2];
      end else if (opened_last || open_fire) begin
        due <= due_after[1];
        behind <= behind_after[1];
      end else begin
        due <= due_after[0];
        behind <= behind_after[0];
      end
    end
  end

  always_comb begin
    read_count = '0;
    read_tag = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      read_count = read_count | (bin_count[bin] & {5{read_bin[bin]}});
      read_tag = read_tag | (bin_tag[bin] & {TAG_W{read_bin[bin]}});
    end
  end

  assign read_filled = (read_count != '0) && (read_tag == read_ts[TS_W-1:5]);

  // HOLD LIMIT
  // Bin read_ts may open while it is not newer than hold_ts. The flag is taken
  // from the limit of the cycle before, which is only more conservative because
  // the limit never moves back.
  logic [TS_W-1:0] limit_gap;
  logic [TS_W-1:0] limit_gap_after_open;
  logic            below_limit;

  assign limit_gap = hold_ts - read_ts;

  assign limit_gap_after_open = limit_gap - TS_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_limit <= 1'b1;
    end else if (open_fire) begin
      below_limit <= !limit_gap_after_open[TS_W-1];
    end else begin
      below_limit <= !limit_gap[TS_W-1];
    end
  end

  assign open_valid = due && below_limit;
  assign open_ts = read_ts;
  assign open_count = read_filled ? read_count : 5'd0;
  assign open_fire = open_valid && open_ready;

  // HIT CLASSIFICATION
  logic [TS_W-1:0]  hit_ts;
  logic [4:0]       hit_bin;
  logic [TAG_W-1:0] hit_tag;
  logic [4:0]       hit_count;
  logic [TAG_W-1:0] hit_bin_tag;
  logic             hit_busy;
  logic             newer;
  logic             in_reach;
  logic [TS_W:0]    age_past_open;
  logic             older;
  logic             late;
  logic             clash;
  logic             overflow;
  logic             store;

  assign hit_ts = taken_hit[TS_W-1:0];
  assign hit_bin = hit_ts[4:0];
  assign hit_tag = hit_ts[TS_W-1:5];

  always_comb begin
    hit_count = '0;
    hit_bin_tag = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      hit_count = hit_count | (bin_count[bin] & {5{taken_bin[bin]}});
      hit_bin_tag = hit_bin_tag | (bin_tag[bin] & {TAG_W{taken_bin[bin]}});
    end
  end

  assign hit_busy = (busy_bins & taken_bin) != '0;

  // The age and the lag both count from the BX count of the cycle in which the hit was taken, and
  // a bin opened in that cycle has moved rd_ts on by one since. Ages from 4080 up are hits newer
  // than the count, and a region 4096 BX or more behind has no hit older than rd_ts.
  assign newer = taken_age >= TS_W'(4096 - 16);
  assign in_reach = !newer && !far;
  assign age_past_open = {1'b0, taken_age} + (TS_W + 1)'(opened_last);
  assign older = in_reach && (age_past_open > {1'b0, lag});

  // A hit for the bin that opens in this cycle would miss the count handed over, so it is late
  assign late = older || (open_fire && in_reach && (age_past_open == {1'b0, lag}));

  assign clash = ((hit_count != '0) && (hit_bin_tag != hit_tag)) || hit_busy;
  assign overflow = !late && (behind || clash || hit_count[4]);
  assign store = taken_valid && !late && !overflow;

  // BIN UPDATE
  logic [BINS-1:0] bin_store;
  logic [BINS-1:0] bin_clear;
  logic [4:0]      next_count;

  assign next_count = hit_count + 5'd1;

  // Every bin register is written only when the bin takes a hit or is opened.
  // A bin never takes a hit in the cycle in which it opens, because such a hit
  // is late or clashes with the bin's tag. The gates of registers with a reset
  // are also open during a reset, so that a simulation that starts in reset,
  // with no falling edge of rst_n, clears them too.
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic             bin_clock;
    logic [4:0]       count;
    logic [TAG_W-1:0] tag;

    assign bin_store[bin] = store && taken_bin[bin];
    assign bin_clear[bin] = open_fire && read_filled && read_bin[bin];

    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (bin_store[bin] || bin_clear[bin] || !rst_n),
      .test_enable (scan_en),
      .gclk        (bin_clock)
    );

    always_ff @(posedge bin_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= bin_store[bin] ? next_count : 5'd0;
      end
    end

    // The tag matters only while the count is not zero
    always_ff @(posedge bin_clock) begin
      tag <= hit_tag;
    end

    assign bin_count[bin] = count;
    assign bin_tag[bin] = tag;
  end

  // The read pointer is kept both as a count and as a one-hot bin select
  logic read_clock;

  rop_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (open_fire || !rst_n),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_ts <= '0;
      read_bin <= BINS'(1);
    end else begin
      read_ts <= read_ts + TS_W'(1);
      read_bin <= {read_bin[BINS-2:0], read_bin[BINS-1]};
    end
  end

  // BUFFER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= store;
    end
  end

  // Address and data follow every taken hit, stored or dropped, since write_en
  // qualifies them
  logic write_clock;

  rop_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (taken_valid),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_addr <= {hit_bin, hit_count[3:0]};
    write_data <= {9'd0, taken_pair, taken_hit[HIT_W-1:5]};
  end

  // DROPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_late <= 1'b0;
      drop_overflow <= 1'b0;
    end else begin
      drop_late <= taken_valid && late;
      drop_overflow <= taken_valid && overflow;
    end
  end

  // EMPTY
  logic bins_used;

  always_comb begin
    bins_used = 1'b0;
    for (int bin = 0; bin < BINS; bin++) begin
      bins_used = bins_used | (bin_count[bin] != '0);
    end
  end

  assign empty = !taken_valid && !bins_used;

endmodule
