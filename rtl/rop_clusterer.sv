// Clusterer that reads each opened bin from the region buffer and gathers its hits into 2 x 8 pixel cores.
module rop_clusterer
  import rop_pkg::*;
#(
  parameter int OPEN_CORES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  open_valid,
  input  logic [TS_W-1:0]       open_ts,
  input  logic [4:0]            open_count,
  output logic                  open_ready,
  output logic [BINS-1:0]       busy_bins,

  output logic                  read_en,
  output logic [8:0]            read_addr,
  // Bits 31:23 are zero and bits 6:0 repeat the bin's timestamp
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic                  core_valid,
  input  logic                  core_ready,
  output logic [TS_W-1:0]       core_ts,
  output logic [CORE_KEY_W-1:0] core_key,
  output logic [15:0]           core_map,
  output logic [REC_TOT_W-1:0]  core_tot,

  output logic [TS_W-1:0]       done_ts,
  output logic                  empty
);

  // Open cores plus one slot for each hit in the read pipeline, so reads go on at one per cycle
  localparam int SLOTS = OPEN_CORES + 4;
  localparam int COUNT_W = $clog2(SLOTS + 1);

  // BIN QUEUE
  logic            active_valid;
  logic [TS_W-1:0] active_ts;
  logic [3:0]      active_last;
  logic [3:0]      active_index;
  logic            pending_valid;
  logic [TS_W-1:0] pending_ts;
  logic [3:0]      pending_last;
  logic [TS_W-1:0] next_ts;

  logic               open_fire;
  logic               open_keep;
  logic               issue;
  logic               issue_last;
  logic               active_free;
  logic [COUNT_W-1:0] reserved;

  assign open_fire = open_valid && open_ready;
  assign open_keep = open_fire && (open_count != 5'd0);

  // A read is issued only when a slot is left for every hit in flight
  assign issue = active_valid && (reserved < COUNT_W'(SLOTS));
  assign issue_last = issue && (active_index == active_last);
  assign active_free = !active_valid || issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      pending_valid <= 1'b0;
      open_ready <= 1'b0;
      next_ts <= '0;
    end else begin
      if (active_free) begin
        active_valid <= pending_valid || open_keep;
      end

      if (active_free) begin
        pending_valid <= 1'b0;
      end else if (open_keep) begin
        pending_valid <= 1'b1;
      end

      open_ready <= active_free || !(pending_valid || open_keep);

      if (open_fire) begin
        next_ts <= open_ts + TS_W'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_index <= '0;
    end else if (active_free) begin
      active_index <= '0;
    end else if (issue) begin
      active_index <= active_index + 4'd1;
    end
  end

  logic active_load;
  logic pending_load;
  logic active_clock;
  logic pending_clock;

  assign active_load = active_free && (pending_valid || open_keep);

  assign pending_load = open_keep && !active_free;

  rop_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  rop_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gclk        (pending_clock)
  );

  always_ff @(posedge active_clock) begin
    if (pending_valid) begin
      active_ts <= pending_ts;
      active_last <= pending_last;
    end else begin
      active_ts <= open_ts;
      active_last <= 4'(open_count - 5'd1);
    end
  end

  always_ff @(posedge pending_clock) begin
    pending_ts <= open_ts;
    pending_last <= 4'(open_count - 5'd1);
  end

  // The writer stores nothing in a bin from its open until its last read is issued
  for (genvar bin = 0; bin < BINS; bin++) begin : g_busy
    logic active_here;
    logic pending_here;

    assign active_here = active_valid && (active_ts[4:0] == 5'(bin));
    assign pending_here = pending_valid && (pending_ts[4:0] == 5'(bin));
    assign busy_bins[bin] = active_here || pending_here;
  end

  // READ PIPELINE
  logic [TS_W-1:0] read_ts;
  logic            read_last;
  logic            access_valid;
  logic [TS_W-1:0] access_ts;
  logic            access_last;
  logic            data_valid;
  logic [TS_W-1:0] data_ts;
  logic            data_last;
  logic [22:7]     data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_en <= issue;
      access_valid <= read_en;
      data_valid <= access_valid;
    end
  end

  // Each stage loads only behind a valid entry
  logic read_clock;
  logic access_clock;
  logic data_clock;

  rop_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  rop_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_en),
    .test_enable (scan_en),
    .gclk        (access_clock)
  );

  rop_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge read_clock) begin
    read_addr <= {active_ts[4:0], active_index};
    read_ts <= active_ts;
    read_last <= issue_last;
  end

  always_ff @(posedge access_clock) begin
    access_ts <= read_ts;
    access_last <= read_last;
  end

  // Capture register straight at the buffer's data pins
  always_ff @(posedge data_clock) begin
    data_ts <= access_ts;
    data_last <= access_last;
    data <= read_data[22:7];
  end

  // HIT FIELDS
  logic [CORE_KEY_W-1:0] hit_key;
  logic [3:0]            hit_pixel;
  logic [TOT_W-1:0]      hit_tot;
  logic [15:0]           hit_onehot;

  assign hit_key = {data[22:20], data[19:15]};
  assign hit_pixel = {data[14:12], data[11]};
  assign hit_tot = data[10:7];

  always_comb begin
    hit_onehot = '0;
    hit_onehot[hit_pixel] = 1'b1;
  end

  // SLOTS
  logic [SLOTS-1:0]      slot_open;
  logic [CORE_KEY_W-1:0] slot_key [SLOTS];
  logic [TS_W-1:0]       slot_ts [SLOTS];
  logic [15:0]           slot_map [SLOTS];
  logic [TOT_W-1:0]      slot_tot [SLOTS][16];

  logic [SLOTS-1:0]   tail;
  logic [SLOTS-1:0]   head;
  logic [SLOTS-1:0]   send;
  logic [COUNT_W-1:0] open_cores;
  logic [COUNT_W-1:0] closed_cores;

  // LOOKUP AND INSERT
  logic [SLOTS-1:0]   match;
  logic               join_core;
  logic               allocate;
  logic               evict;
  logic [SLOTS-1:0]   slot_allocate;
  logic [SLOTS-1:0]   slot_write;
  logic               cores_full;
  logic               bin_end;
  logic [COUNT_W-1:0] closed_base;
  logic [COUNT_W-1:0] reserved_base;
  logic               take;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign match[slot] = slot_open[slot] && (slot_key[slot] == hit_key);
  end

  assign join_core = data_valid && (match != '0);
  assign allocate = data_valid && (match == '0);
  assign cores_full = open_cores == COUNT_W'(OPEN_CORES);
  assign evict = allocate && cores_full;
  assign bin_end = data_valid && data_last;
  assign slot_allocate = tail & {SLOTS{allocate}};
  assign slot_write = slot_allocate | (match & {SLOTS{data_valid}});

  // Counts are prepared without the lookup result, which then adds or takes one at the end
  assign closed_base = closed_cores - COUNT_W'(take) + (bin_end ? open_cores : '0);
  assign reserved_base = reserved + COUNT_W'(issue) - COUNT_W'(take);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                  key_clock;
    logic                  map_clock;
    logic [CORE_KEY_W-1:0] key;
    logic [TS_W-1:0]       ts;
    logic [15:0]           map;

    rop_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (slot_allocate[slot]),
      .test_enable (scan_en),
      .gclk        (key_clock)
    );

    rop_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gclk        (map_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= hit_key;
      ts <= data_ts;
    end

    always_ff @(posedge map_clock) begin
      map <= hit_onehot | (map & {16{!slot_allocate[slot]}});
    end

    assign slot_key[slot] = key;
    assign slot_ts[slot] = ts;
    assign slot_map[slot] = map;

    // A nibble is kept only where its map bit is set, so a new core clears nothing
    for (genvar pixel = 0; pixel < 16; pixel++) begin : g_pixel
      logic             tot_clock;
      logic [TOT_W-1:0] tot;

      rop_clock_gate u_tot_gate (
        .clk         (clk),
        .enable      (slot_write[slot] && hit_onehot[pixel]),
        .test_enable (scan_en),
        .gclk        (tot_clock)
      );

      always_ff @(posedge tot_clock) begin
        tot <= hit_tot;
      end

      assign slot_tot[slot][pixel] = tot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= '0;
      tail <= SLOTS'(1);
      head <= SLOTS'(1);
      send <= SLOTS'(1);
      open_cores <= '0;
      closed_cores <= '0;
      reserved <= '0;
    end else begin
      if (bin_end) begin
        slot_open <= '0;
      end else if (evict) begin
        slot_open <= (slot_open & ~head) | slot_allocate;
      end else begin
        slot_open <= slot_open | slot_allocate;
      end

      if (allocate) begin
        tail <= {tail[SLOTS-2:0], tail[SLOTS-1]};
      end

      if (bin_end && allocate) begin
        head <= {tail[SLOTS-2:0], tail[SLOTS-1]};
      end else if (bin_end) begin
        head <= tail;
      end else if (evict) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end

      if (take) begin
        send <= {send[SLOTS-2:0], send[SLOTS-1]};
      end

      if (bin_end) begin
        open_cores <= '0;
      end else if (allocate && !cores_full) begin
        open_cores <= open_cores + COUNT_W'(1);
      end

      if (allocate && (bin_end || cores_full)) begin
        closed_cores <= closed_base + COUNT_W'(1);
      end else begin
        closed_cores <= closed_base;
      end

      if (join_core) begin
        reserved <= reserved_base - COUNT_W'(1);
      end else begin
        reserved <= reserved_base;
      end
    end
  end

  // CORE OUTPUT
  logic [TS_W-1:0]       send_ts;
  logic [CORE_KEY_W-1:0] send_key;
  logic [15:0]           send_map;
  logic [REC_TOT_W-1:0]  send_tot;
  logic                  core_clock;

  always_comb begin
    send_ts = '0;
    send_key = '0;
    send_map = '0;
    send_tot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_ts = send_ts | (slot_ts[slot] & {TS_W{send[slot]}});
      send_key = send_key | (slot_key[slot] & {CORE_KEY_W{send[slot]}});
      send_map = send_map | (slot_map[slot] & {16{send[slot]}});
      for (int pixel = 0; pixel < 16; pixel++) begin
        send_tot[4*pixel +: 4] = send_tot[4*pixel +: 4] | (slot_tot[slot][pixel] & {4{send[slot]}});
      end
    end
  end

  assign take = (closed_cores != '0) && (!core_valid || core_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_valid <= 1'b0;
    end else if (take) begin
      core_valid <= 1'b1;
    end else if (core_ready) begin
      core_valid <= 1'b0;
    end
  end

  rop_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (core_clock)
  );

  // Unset map bits mask the nibbles that no hit wrote
  always_ff @(posedge core_clock) begin
    core_ts <= send_ts;
    core_key <= send_key;
    core_map <= send_map;
    core_tot <= send_tot;
  end

  // WATERMARK
  logic [TS_W-1:0] oldest_ts;

  // The deepest occupied stage holds the oldest bin that may still give a record
  always_comb begin
    if (core_valid) begin
      oldest_ts = core_ts;
    end else if ((closed_cores != '0) || (open_cores != '0)) begin
      oldest_ts = send_ts;
    end else if (data_valid) begin
      oldest_ts = data_ts;
    end else if (access_valid) begin
      oldest_ts = access_ts;
    end else if (read_en) begin
      oldest_ts = read_ts;
    end else if (active_valid) begin
      oldest_ts = active_ts;
    end else if (pending_valid) begin
      oldest_ts = pending_ts;
    end else begin
      oldest_ts = next_ts;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_ts <= '1;
    end else begin
      done_ts <= oldest_ts - TS_W'(1);
    end
  end

  // EMPTY
  assign empty = !core_valid && (closed_cores == '0) && (open_cores == '0) && !data_valid && !access_valid
                 && !read_en && !active_valid && !pending_valid;

endmodule
