// Readout partition of 16 column pairs with two region datapaths and one merge node.
module rop_partition
  import rop_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,

  // DRAIN PORTS
  input  logic [PAIRS-1:0]       drain_valid,
  input  logic [PAIRS*HIT_W-1:0] drain_hit,
  output logic [PAIRS-1:0]       drain_ready,

  // BUNCH CROSSING
  input  logic                   bx_strobe,
  input  logic [TS_W-1:0]        bx_bcid,

  // CONFIGURATION
  input  logic                   cfg_run,
  input  logic [WINDOW_W-1:0]    cfg_window,
  input  logic [PAIRS-1:0]       cfg_mask,

  // DROP COUNTS
  output logic [2*CNT_W-1:0]     cnt_overflow,
  output logic [2*CNT_W-1:0]     cnt_late,

  // RECORD LINK
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [TS_W-1:0]        rec_ts,
  output logic [CORE_KEY_W:0]    rec_addr,
  output logic [MAP_W-1:0]       rec_map,
  output logic [MAP_LEN_W-1:0]   rec_map_len,
  output logic [REC_TOT_W-1:0]   rec_tot,
  output logic [REC_HITS_W-1:0]  rec_hits,
  output logic [TS_W-1:0]        rec_done_ts,
  input  logic [TS_W-1:0]        rec_hold_ts,
  output logic                   rec_empty,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int REGIONS = 2;

  // LOCAL RESET
  logic reset_sample;  // no reset pin
  logic local_rst_n;

  always_ff @(posedge clk_core) begin
    reset_sample <= rst_n;
  end

  rop_reset_gate u_reset_gate (
    .rst_n_in  (reset_sample),
    .test_mode (test_mode),
    .rst_n_out (local_rst_n)
  );

  // INPUT REGISTERS
  logic [TS_W-1:0]     bx_now;
  logic                run;
  logic [WINDOW_W-1:0] window;
  logic [PAIRS-1:0]    mask;
  logic [TS_W-1:0]     hold_ts;

  always_ff @(posedge clk_core or negedge local_rst_n) begin
    if (!local_rst_n) begin
      bx_now <= '0;
      run <= 1'b0;
      window <= WINDOW_W'(16);
      mask <= '0;
      hold_ts <= TS_W'(1023);  // limit of the watermark's reset value 4095
    end else begin
      bx_now <= bx_bcid;
      run <= cfg_run;
      window <= cfg_window;
      mask <= cfg_mask;
      hold_ts <= rec_hold_ts;
    end
  end

  // The writers follow bx_now alone, so the strobe is not used here.
  logic unused_bx_strobe;

  assign unused_bx_strobe = bx_strobe;

  // DRAIN PORTS
  logic [PAIRS-1:0]       accept;
  logic [PAIRS-1:0]       hit_valid;
  logic [PAIRS*HIT_W-1:0] hit;
  logic [PAIRS-1:0]       hit_take;

  assign accept = {PAIRS{run}} & ~mask;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_drain
    rop_drain_port u_drain (
      .clk         (clk_core),
      .rst_n       (local_rst_n),
      .scan_en     (scan_en),
      .drain_valid (drain_valid[pair]),
      .drain_hit   (drain_hit[HIT_W*pair +: HIT_W]),
      .drain_ready (drain_ready[pair]),
      .accept      (accept[pair]),
      .hit_valid   (hit_valid[pair]),
      .hit         (hit[HIT_W*pair +: HIT_W]),
      .hit_take    (hit_take[pair])
    );
  end

  // REGION DATAPATHS
  logic [REGIONS-1:0]                  drop_overflow;
  logic [REGIONS-1:0]                  drop_late;
  logic [REGIONS-1:0]                  writer_empty;
  logic [REGIONS-1:0]                  clusterer_empty;
  logic [REGIONS-1:0]                  encoder_empty;
  logic [REGIONS-1:0]                  region_valid;
  logic [REGIONS-1:0]                  region_ready;
  logic [REGIONS-1:0][TS_W-1:0]        region_ts;
  logic [REGIONS-1:0][CORE_KEY_W-1:0]  region_addr;
  logic [REGIONS-1:0][MAP_W-1:0]       region_map;
  logic [REGIONS-1:0][MAP_LEN_W-1:0]   region_map_len;
  logic [REGIONS-1:0][REC_TOT_W-1:0]   region_tot;
  logic [REGIONS-1:0][REC_HITS_W-1:0]  region_hits;
  logic [REGIONS-1:0][TS_W-1:0]        region_done_ts;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    localparam int FIRST = REGION_PAIRS * region;

    logic                  write_en;
    logic [8:0]            write_addr;
    logic [31:0]           write_data;
    logic                  read_en;
    logic [8:0]            read_addr;
    logic [31:0]           read_data;
    logic                  open_valid;
    logic [TS_W-1:0]       open_ts;
    logic [4:0]            open_count;
    logic                  open_ready;
    logic [BINS-1:0]       busy_bins;
    logic                  core_valid;
    logic                  core_ready;
    logic [TS_W-1:0]       core_ts;
    logic [CORE_KEY_W-1:0] core_key;
    logic [15:0]           core_map;
    logic [REC_TOT_W-1:0]  core_tot;
    logic [TS_W-1:0]       done_ts;

    rop_region_writer u_writer (
      .clk           (clk_core),
      .rst_n         (local_rst_n),
      .scan_en       (scan_en),
      .bx_now        (bx_now),
      .window        (window),
      .hold_ts       (hold_ts),
      .in_valid      (hit_valid[FIRST +: REGION_PAIRS]),
      .in_hit        (hit[HIT_W*FIRST +: HIT_W*REGION_PAIRS]),
      .in_take       (hit_take[FIRST +: REGION_PAIRS]),
      .write_en      (write_en),
      .write_addr    (write_addr),
      .write_data    (write_data),
      .open_valid    (open_valid),
      .open_ts       (open_ts),
      .open_count    (open_count),
      .open_ready    (open_ready),
      .busy_bins     (busy_bins),
      .drop_overflow (drop_overflow[region]),
      .drop_late     (drop_late[region]),
      .empty         (writer_empty[region])
    );

    rop_region_buffer u_buffer (
      .clk        (clk_core),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data)
    );

    rop_clusterer u_clusterer (
      .clk        (clk_core),
      .rst_n      (local_rst_n),
      .scan_en    (scan_en),
      .open_valid (open_valid),
      .open_ts    (open_ts),
      .open_count (open_count),
      .open_ready (open_ready),
      .busy_bins  (busy_bins),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data),
      .core_valid (core_valid),
      .core_ts    (core_ts),
      .core_key   (core_key),
      .core_map   (core_map),
      .core_tot   (core_tot),
      .core_ready (core_ready),
      .done_ts    (done_ts),
      .empty      (clusterer_empty[region])
    );

    rop_encoder u_encoder (
      .clk          (clk_core),
      .rst_n        (local_rst_n),
      .scan_en      (scan_en),
      .core_valid   (core_valid),
      .core_ts      (core_ts),
      .core_key     (core_key),
      .core_map     (core_map),
      .core_tot     (core_tot),
      .core_ready   (core_ready),
      .core_done_ts (done_ts),
      .rec_valid    (region_valid[region]),
      .rec_ready    (region_ready[region]),
      .rec_ts       (region_ts[region]),
      .rec_addr     (region_addr[region]),
      .rec_map      (region_map[region]),
      .rec_map_len  (region_map_len[region]),
      .rec_tot      (region_tot[region]),
      .rec_hits     (region_hits[region]),
      .rec_done_ts  (region_done_ts[region]),
      .empty        (encoder_empty[region])
    );
  end

  // MERGE NODE
  // rec_ready goes straight to the node, whose output and skid registers are its
  // first flops. A register in front would let the node see a transfer one cycle late.
  logic node_empty;

  rop_merge_node #(
    .ADDR_W (CORE_KEY_W)
  ) u_node (
    .clk         (clk_core),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .a_valid     (region_valid[0]),
    .a_ready     (region_ready[0]),
    .a_ts        (region_ts[0]),
    .a_addr      (region_addr[0]),
    .a_map       (region_map[0]),
    .a_map_len   (region_map_len[0]),
    .a_tot       (region_tot[0]),
    .a_hits      (region_hits[0]),
    .a_done_ts   (region_done_ts[0]),
    .b_valid     (region_valid[1]),
    .b_ready     (region_ready[1]),
    .b_ts        (region_ts[1]),
    .b_addr      (region_addr[1]),
    .b_map       (region_map[1]),
    .b_map_len   (region_map_len[1]),
    .b_tot       (region_tot[1]),
    .b_hits      (region_hits[1]),
    .b_done_ts   (region_done_ts[1]),
    .out_valid   (rec_valid),
    .out_ready   (rec_ready),
    .out_ts      (rec_ts),
    .out_addr    (rec_addr),
    .out_map     (rec_map),
    .out_map_len (rec_map_len),
    .out_tot     (rec_tot),
    .out_hits    (rec_hits),
    .out_done_ts (rec_done_ts),
    .empty       (node_empty)
  );

  // DROP COUNTERS
  rop_drop_counters u_counters (
    .clk           (clk_core),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .drop_overflow (drop_overflow),
    .drop_late     (drop_late),
    .cnt_overflow  (cnt_overflow),
    .cnt_late      (cnt_late)
  );

  // EMPTY STATUS
  logic all_empty;

  assign all_empty = ~|hit_valid & (&writer_empty) & (&clusterer_empty) & (&encoder_empty) & node_empty;

  always_ff @(posedge clk_core or negedge local_rst_n) begin
    if (!local_rst_n) begin
      rec_empty <= 1'b1;
    end else begin
      rec_empty <= all_empty;
    end
  end

  // SCAN CHAIN ENDS
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    rop_lockup u_lockup (
      .clk (clk_core),
      .d   (scan_in[chain]),
      .q   (scan_out[chain])
    );
  end

endmodule
