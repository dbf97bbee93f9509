// Readout periphery top with four partitions, the merge tree, the framer and the lanes.
module rop_top
  import rop_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           bx_strobe,

  // DRAIN PORTS
  input  logic [63:0]    drain_valid,
  input  logic [1599:0]  drain_hit,
  output logic [63:0]    drain_ready,

  // LANES
  output logic [263:0]   lane_data,
  input  logic [3:0]     lane_ready,

  // AXI4-LITE
  output logic           axi_aclk,
  input  logic           s_axi_aresetn,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [7:0]     s_axi_awaddr,
  input  logic [2:0]     s_axi_awprot,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [7:0]     s_axi_araddr,
  input  logic [2:0]     s_axi_arprot,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // SCAN
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  localparam int PARTITIONS = 4;
  localparam int LANES = 4;
  localparam int DEPTH = 2;

  // Protection bits and write strobes are ignored, as the register map states.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] ignored_awprot;
  logic [2:0] ignored_arprot;
  logic [3:0] ignored_wstrb;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored_awprot = s_axi_awprot;

  assign ignored_arprot = s_axi_arprot;

  assign ignored_wstrb = s_axi_wstrb;

  // RESETS
  // Groups: 0 west (register block, BX counter), 1 and 2 the level-1 nodes,
  // 3 the centre (level-2 node, framer, lanes, hold pipelines)
  localparam int GROUPS = 4;

  logic [PARTITIONS-1:0] partition_rst_n;
  logic                  core_released;
  logic [GROUPS-1:0]     local_rst_n;

  rop_reset_pipe #(
    .DEPTH  (DEPTH),
    .GROUPS (GROUPS)
  ) u_reset_pipe (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .core_released   (core_released),
    .local_rst_n     (local_rst_n)
  );

  // AXI CLOCK
  logic clk_divided;
  logic clk_axi;

  rop_clock_divider u_clock_divider (
    .clk     (clk_core),
    .enable  (core_released),
    .clk_out (clk_divided)
  );

  // test_mode puts the AXI domain on clk_core, so every flop shifts on one clock.
  rop_clock_mux u_clock_mux (
    .clk0    (clk_divided),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_axi)
  );

  assign axi_aclk = clk_axi;

  // BUNCH CROSSING
  logic [PARTITIONS-1:0]      partition_strobe;
  logic [PARTITIONS*TS_W-1:0] partition_bcid;

  rop_bx_counter #(
    .DEPTH (DEPTH)
  ) u_bx_counter (
    .clk              (clk_core),
    .rst_n            (local_rst_n[0]),
    .bx_strobe        (bx_strobe),
    .partition_strobe (partition_strobe),
    .partition_bcid   (partition_bcid)
  );

  // REGISTER BLOCK
  logic [PARTITIONS-1:0]            cfg_run;
  logic [PARTITIONS*WINDOW_W-1:0]   cfg_window;
  logic [PARTITIONS*PAIRS-1:0]      cfg_mask;
  logic [LANES-1:0]                 lane_enable;
  logic [PARTITIONS*2*CNT_W-1:0]    cnt_overflow;
  logic [PARTITIONS*2*CNT_W-1:0]    cnt_late;
  logic [PARTITIONS-1:0]            partition_empty;
  logic [7:0]                       unit_empty;

  rop_reg_block #(
    .DEPTH (DEPTH)
  ) u_reg_block (
    .clk_core        (clk_core),
    .rst_n           (local_rst_n[0]),
    .clk_axi         (clk_axi),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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
    .partition_empty (partition_empty),
    .unit_empty      (unit_empty)
  );

  // HOLD PIPELINES
  logic [TS_W-1:0]                 rec_hold_ts;
  logic [PARTITIONS-1:0][TS_W-1:0] partition_hold_ts;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_hold
    rop_pipeline #(
      .WIDTH (TS_W),
      .DEPTH (DEPTH)
    ) u_pipeline (
      .clk   (clk_core),
      .d     (rec_hold_ts),
      .q     (partition_hold_ts[partition])
    );
  end

  // PARTITIONS
  logic [PARTITIONS-1:0]                 part_valid;
  logic [PARTITIONS-1:0]                 part_ready;
  logic [PARTITIONS-1:0][TS_W-1:0]       part_ts;
  logic [PARTITIONS-1:0][CORE_KEY_W:0]   part_addr;
  logic [PARTITIONS-1:0][MAP_W-1:0]      part_map;
  logic [PARTITIONS-1:0][MAP_LEN_W-1:0]  part_map_len;
  logic [PARTITIONS-1:0][REC_TOT_W-1:0]  part_tot;
  logic [PARTITIONS-1:0][REC_HITS_W-1:0] part_hits;
  logic [PARTITIONS-1:0][TS_W-1:0]       part_done_ts;
  logic [PARTITIONS:0][7:0]              scan_chain;

  assign scan_chain[0] = scan_in;

  rop_partition u_part0 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n[0]),
    .drain_valid  (drain_valid[PAIRS*0 +: PAIRS]),
    .drain_hit    (drain_hit[PAIRS*HIT_W*0 +: PAIRS*HIT_W]),
    .drain_ready  (drain_ready[PAIRS*0 +: PAIRS]),
    .bx_strobe    (partition_strobe[0]),
    .bx_bcid      (partition_bcid[TS_W*0 +: TS_W]),
    .cfg_run      (cfg_run[0]),
    .cfg_window   (cfg_window[WINDOW_W*0 +: WINDOW_W]),
    .cfg_mask     (cfg_mask[PAIRS*0 +: PAIRS]),
    .cnt_overflow (cnt_overflow[2*CNT_W*0 +: 2*CNT_W]),
    .cnt_late     (cnt_late[2*CNT_W*0 +: 2*CNT_W]),
    .rec_valid    (part_valid[0]),
    .rec_ready    (part_ready[0]),
    .rec_ts       (part_ts[0]),
    .rec_addr     (part_addr[0]),
    .rec_map      (part_map[0]),
    .rec_map_len  (part_map_len[0]),
    .rec_tot      (part_tot[0]),
    .rec_hits     (part_hits[0]),
    .rec_done_ts  (part_done_ts[0]),
    .rec_hold_ts  (partition_hold_ts[0]),
    .rec_empty    (partition_empty[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  rop_partition u_part1 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n[1]),
    .drain_valid  (drain_valid[PAIRS*1 +: PAIRS]),
    .drain_hit    (drain_hit[PAIRS*HIT_W*1 +: PAIRS*HIT_W]),
    .drain_ready  (drain_ready[PAIRS*1 +: PAIRS]),
    .bx_strobe    (partition_strobe[1]),
    .bx_bcid      (partition_bcid[TS_W*1 +: TS_W]),
    .cfg_run      (cfg_run[1]),
    .cfg_window   (cfg_window[WINDOW_W*1 +: WINDOW_W]),
    .cfg_mask     (cfg_mask[PAIRS*1 +: PAIRS]),
    .cnt_overflow (cnt_overflow[2*CNT_W*1 +: 2*CNT_W]),
    .cnt_late     (cnt_late[2*CNT_W*1 +: 2*CNT_W]),
    .rec_valid    (part_valid[1]),
    .rec_ready    (part_ready[1]),
    .rec_ts       (part_ts[1]),
    .rec_addr     (part_addr[1]),
    .rec_map      (part_map[1]),
    .rec_map_len  (part_map_len[1]),
    .rec_tot      (part_tot[1]),
    .rec_hits     (part_hits[1]),
    .rec_done_ts  (part_done_ts[1]),
    .rec_hold_ts  (partition_hold_ts[1]),
    .rec_empty    (partition_empty[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  rop_partition u_part2 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n[2]),
    .drain_valid  (drain_valid[PAIRS*2 +: PAIRS]),
    .drain_hit    (drain_hit[PAIRS*HIT_W*2 +: PAIRS*HIT_W]),
    .drain_ready  (drain_ready[PAIRS*2 +: PAIRS]),
    .bx_strobe    (partition_strobe[2]),
    .bx_bcid      (partition_bcid[TS_W*2 +: TS_W]),
    .cfg_run      (cfg_run[2]),
    .cfg_window   (cfg_window[WINDOW_W*2 +: WINDOW_W]),
    .cfg_mask     (cfg_mask[PAIRS*2 +: PAIRS]),
    .cnt_overflow (cnt_overflow[2*CNT_W*2 +: 2*CNT_W]),
    .cnt_late     (cnt_late[2*CNT_W*2 +: 2*CNT_W]),
    .rec_valid    (part_valid[2]),
    .rec_ready    (part_ready[2]),
    .rec_ts       (part_ts[2]),
    .rec_addr     (part_addr[2]),
    .rec_map      (part_map[2]),
    .rec_map_len  (part_map_len[2]),
    .rec_tot      (part_tot[2]),
    .rec_hits     (part_hits[2]),
    .rec_done_ts  (part_done_ts[2]),
    .rec_hold_ts  (partition_hold_ts[2]),
    .rec_empty    (partition_empty[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  rop_partition u_part3 (
    .clk_core     (clk_core),
    .rst_n        (partition_rst_n[3]),
    .drain_valid  (drain_valid[PAIRS*3 +: PAIRS]),
    .drain_hit    (drain_hit[PAIRS*HIT_W*3 +: PAIRS*HIT_W]),
    .drain_ready  (drain_ready[PAIRS*3 +: PAIRS]),
    .bx_strobe    (partition_strobe[3]),
    .bx_bcid      (partition_bcid[TS_W*3 +: TS_W]),
    .cfg_run      (cfg_run[3]),
    .cfg_window   (cfg_window[WINDOW_W*3 +: WINDOW_W]),
    .cfg_mask     (cfg_mask[PAIRS*3 +: PAIRS]),
    .cnt_overflow (cnt_overflow[2*CNT_W*3 +: 2*CNT_W]),
    .cnt_late     (cnt_late[2*CNT_W*3 +: 2*CNT_W]),
    .rec_valid    (part_valid[3]),
    .rec_ready    (part_ready[3]),
    .rec_ts       (part_ts[3]),
    .rec_addr     (part_addr[3]),
    .rec_map      (part_map[3]),
    .rec_map_len  (part_map_len[3]),
    .rec_tot      (part_tot[3]),
    .rec_hits     (part_hits[3]),
    .rec_done_ts  (part_done_ts[3]),
    .rec_hold_ts  (partition_hold_ts[3]),
    .rec_empty    (partition_empty[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

  assign scan_out = scan_chain[PARTITIONS];

  // MERGE TREE, LEVEL 1
  localparam int L1_ADDR_W = CORE_KEY_W + 1;

  logic [1:0]                  l1_valid;
  logic [1:0]                  l1_ready;
  logic [1:0][TS_W-1:0]        l1_ts;
  logic [1:0][L1_ADDR_W:0]     l1_addr;
  logic [1:0][MAP_W-1:0]       l1_map;
  logic [1:0][MAP_LEN_W-1:0]   l1_map_len;
  logic [1:0][REC_TOT_W-1:0]   l1_tot;
  logic [1:0][REC_HITS_W-1:0]  l1_hits;
  logic [1:0][TS_W-1:0]        l1_done_ts;
  logic [1:0]                  l1_empty;

  rop_merge_node #(
    .ADDR_W (L1_ADDR_W)
  ) u_node_l1_0 (
    .clk         (clk_core),
    .rst_n       (local_rst_n[1]),
    .scan_en     (scan_en),
    .a_valid     (part_valid[0]),
    .a_ready     (part_ready[0]),
    .a_ts        (part_ts[0]),
    .a_addr      (part_addr[0]),
    .a_map       (part_map[0]),
    .a_map_len   (part_map_len[0]),
    .a_tot       (part_tot[0]),
    .a_hits      (part_hits[0]),
    .a_done_ts   (part_done_ts[0]),
    .b_valid     (part_valid[1]),
    .b_ready     (part_ready[1]),
    .b_ts        (part_ts[1]),
    .b_addr      (part_addr[1]),
    .b_map       (part_map[1]),
    .b_map_len   (part_map_len[1]),
    .b_tot       (part_tot[1]),
    .b_hits      (part_hits[1]),
    .b_done_ts   (part_done_ts[1]),
    .out_valid   (l1_valid[0]),
    .out_ready   (l1_ready[0]),
    .out_ts      (l1_ts[0]),
    .out_addr    (l1_addr[0]),
    .out_map     (l1_map[0]),
    .out_map_len (l1_map_len[0]),
    .out_tot     (l1_tot[0]),
    .out_hits    (l1_hits[0]),
    .out_done_ts (l1_done_ts[0]),
    .empty       (l1_empty[0])
  );

  rop_merge_node #(
    .ADDR_W (L1_ADDR_W)
  ) u_node_l1_1 (
    .clk         (clk_core),
    .rst_n       (local_rst_n[2]),
    .scan_en     (scan_en),
    .a_valid     (part_valid[2]),
    .a_ready     (part_ready[2]),
    .a_ts        (part_ts[2]),
    .a_addr      (part_addr[2]),
    .a_map       (part_map[2]),
    .a_map_len   (part_map_len[2]),
    .a_tot       (part_tot[2]),
    .a_hits      (part_hits[2]),
    .a_done_ts   (part_done_ts[2]),
    .b_valid     (part_valid[3]),
    .b_ready     (part_ready[3]),
    .b_ts        (part_ts[3]),
    .b_addr      (part_addr[3]),
    .b_map       (part_map[3]),
    .b_map_len   (part_map_len[3]),
    .b_tot       (part_tot[3]),
    .b_hits      (part_hits[3]),
    .b_done_ts   (part_done_ts[3]),
    .out_valid   (l1_valid[1]),
    .out_ready   (l1_ready[1]),
    .out_ts      (l1_ts[1]),
    .out_addr    (l1_addr[1]),
    .out_map     (l1_map[1]),
    .out_map_len (l1_map_len[1]),
    .out_tot     (l1_tot[1]),
    .out_hits    (l1_hits[1]),
    .out_done_ts (l1_done_ts[1]),
    .empty       (l1_empty[1])
  );

  // MERGE TREE, LEVEL 2
  localparam int L2_ADDR_W = L1_ADDR_W + 1;

  logic                  fr_valid;
  logic                  fr_ready;
  logic [TS_W-1:0]       fr_ts;
  logic [L2_ADDR_W:0]    fr_addr;
  logic [MAP_W-1:0]      fr_map;
  logic [MAP_LEN_W-1:0]  fr_map_len;
  logic [REC_TOT_W-1:0]  fr_tot;
  logic [REC_HITS_W-1:0] fr_hits;
  logic [TS_W-1:0]       fr_done_ts;
  logic                  l2_empty;

  rop_merge_node #(
    .ADDR_W (L2_ADDR_W)
  ) u_node_l2 (
    .clk         (clk_core),
    .rst_n       (local_rst_n[3]),
    .scan_en     (scan_en),
    .a_valid     (l1_valid[0]),
    .a_ready     (l1_ready[0]),
    .a_ts        (l1_ts[0]),
    .a_addr      (l1_addr[0]),
    .a_map       (l1_map[0]),
    .a_map_len   (l1_map_len[0]),
    .a_tot       (l1_tot[0]),
    .a_hits      (l1_hits[0]),
    .a_done_ts   (l1_done_ts[0]),
    .b_valid     (l1_valid[1]),
    .b_ready     (l1_ready[1]),
    .b_ts        (l1_ts[1]),
    .b_addr      (l1_addr[1]),
    .b_map       (l1_map[1]),
    .b_map_len   (l1_map_len[1]),
    .b_tot       (l1_tot[1]),
    .b_hits      (l1_hits[1]),
    .b_done_ts   (l1_done_ts[1]),
    .out_valid   (fr_valid),
    .out_ready   (fr_ready),
    .out_ts      (fr_ts),
    .out_addr    (fr_addr),
    .out_map     (fr_map),
    .out_map_len (fr_map_len),
    .out_tot     (fr_tot),
    .out_hits    (fr_hits),
    .out_done_ts (fr_done_ts),
    .empty       (l2_empty)
  );

  // FRAMER
  logic [LANES-1:0]    lane_write_valid;
  logic [LANES*64-1:0] lane_write_data;
  logic [LANES-1:0]    lane_write_ready;
  logic                framer_empty;

  rop_framer u_framer (
    .clk              (clk_core),
    .rst_n            (local_rst_n[3]),
    .scan_en          (scan_en),
    .fr_valid         (fr_valid),
    .fr_ready         (fr_ready),
    .fr_ts            (fr_ts),
    .fr_addr          (fr_addr),
    .fr_map           (fr_map),
    .fr_map_len       (fr_map_len),
    .fr_tot           (fr_tot),
    .fr_hits          (fr_hits),
    .fr_done_ts       (fr_done_ts),
    .rec_hold_ts      (rec_hold_ts),
    .lane_en          (lane_enable),
    .lane_write_valid (lane_write_valid),
    .lane_write_data  (lane_write_data),
    .lane_write_ready (lane_write_ready),
    .empty            (framer_empty)
  );

  // LANE FIFOS
  logic [LANES-1:0] lane_empty;

  // full is left open, because the framer takes write_ready.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rop_lane_fifo u_lane (
      .clk         (clk_core),
      .rst_n       (local_rst_n[3]),
      .scan_en     (scan_en),
      .write_valid (lane_write_valid[lane]),
      .write_data  (lane_write_data[64*lane +: 64]),
      .write_ready (lane_write_ready[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .full        (),
      /* verilator lint_on PINCONNECTEMPTY */
      .lane_data   (lane_data[66*lane +: 66]),
      .lane_ready  (lane_ready[lane]),
      .empty       (lane_empty[lane])
    );
  end

  // EMPTY FLAGS FOR IDLE
  assign unit_empty = {lane_empty, framer_empty, l2_empty, l1_empty};

endmodule
