// Packs records into 64-bit blocks and stripes the blocks over the lane FIFOs.
module rop_framer
  import rop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // RECORD LINK
  input  logic                  fr_valid,
  output logic                  fr_ready,
  input  logic [TS_W-1:0]       fr_ts,
  input  logic [10:0]           fr_addr,
  input  logic [MAP_W-1:0]      fr_map,
  input  logic [MAP_LEN_W-1:0]  fr_map_len,
  input  logic [REC_TOT_W-1:0]  fr_tot,
  input  logic [REC_HITS_W-1:0] fr_hits,
  input  logic [TS_W-1:0]       fr_done_ts,
  output logic [TS_W-1:0]       rec_hold_ts,

  // LANE FIFOS
  input  logic [3:0]            lane_en,
  output logic [3:0]            lane_write_valid,
  output logic [255:0]          lane_write_data,  // lane l in [64l+63:64l]
  input  logic [3:0]            lane_write_ready,

  output logic                  empty
);

  localparam int ADDR_W = 11;
  localparam int BLOCK_W = 64;
  localparam int TAG_W = 14;
  localparam int RECORD_W = 1 + ADDR_W + MAP_W + REC_TOT_W;
  localparam int ITEM_W = TAG_W + RECORD_W;
  localparam int PACK_W = BLOCK_W + ITEM_W;
  localparam int LEN_W = 7;
  localparam int IDLE_CYCLES = 16;
  localparam int HOLD_LAG = 1024;

  // First enabled lane after the given one, or the lane itself when no other
  // is enabled.
  function automatic logic [1:0] following_lane(input logic [1:0] lane, input logic [3:0] enables);
    logic [1:0] result;
    result = lane;
    for (int step = 3; step >= 1; step--) begin
      if (enables[2'(lane + 2'(step))]) begin
        result = 2'(lane + 2'(step));
      end
    end
    return result;
  endfunction

  // INPUT SKID
  // fr_ready is 1 while the skid register is empty. A record taken while the
  // item register can't take it waits there.
  logic                  accept;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic [TS_W-1:0]       skid_ts;       // no reset on the record fields,
  logic [ADDR_W-1:0]     skid_addr;     // qualified by skid_valid
  logic [MAP_W-1:0]      skid_map;
  logic [MAP_LEN_W-1:0]  skid_map_len;
  logic [REC_TOT_W-1:0]  skid_tot;
  logic [REC_HITS_W-1:0] skid_hits;
  logic                  source_valid;
  logic [TS_W-1:0]       source_ts;
  logic [ADDR_W-1:0]     source_addr;
  logic [MAP_W-1:0]      source_map;
  logic [MAP_LEN_W-1:0]  source_map_len;
  logic [REC_TOT_W-1:0]  source_tot;
  logic [REC_HITS_W-1:0] source_hits;
  logic                  item_free;
  logic                  item_load;
  logic                  skid_load;
  logic                  skid_clock;

  assign accept = fr_valid & fr_ready;

  assign source_valid = skid_valid | accept;

  assign source_ts = skid_valid ? skid_ts : fr_ts;

  assign source_addr = skid_valid ? skid_addr : fr_addr;

  assign source_map = skid_valid ? skid_map : fr_map;

  assign source_map_len = skid_valid ? skid_map_len : fr_map_len;

  assign source_tot = skid_valid ? skid_tot : fr_tot;

  assign source_hits = skid_valid ? skid_hits : fr_hits;

  assign item_load = source_valid & item_free;

  assign skid_valid_next = source_valid & ~item_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      fr_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      fr_ready <= ~skid_valid_next;
    end
  end

  assign skid_load = accept & ~item_free;

  rop_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_ts <= fr_ts;
    skid_addr <= fr_addr;
    skid_map <= fr_map;
    skid_map_len <= fr_map_len;
    skid_tot <= fr_tot;
    skid_hits <= fr_hits;
  end

  // ITEM BUILD
  // The record's bits left-aligned, with its timestamp tag in front when
  // needed. Map code and ToT arrive left-aligned with zeros after them, so an
  // OR joins them.
  logic                          ts_seen;
  logic [TS_W-1:0]               last_ts;
  logic                          tag_needed;
  logic [MAP_W+REC_TOT_W-1:0]    code_and_tot;
  logic [RECORD_W-1:0]           record_bits;
  logic [ITEM_W-1:0]             record_item;
  logic [LEN_W-1:0]              record_len;

  assign tag_needed = ~ts_seen | (source_ts != last_ts);

  assign code_and_tot = {source_map, {REC_TOT_W{1'b0}}} | ({source_tot, {MAP_W{1'b0}}} >> source_map_len);

  assign record_bits = {1'b0, source_addr, code_and_tot};

  assign record_item = tag_needed ? {2'b10, source_ts, record_bits} : {record_bits, {TAG_W{1'b0}}};

  assign record_len = LEN_W'(1 + ADDR_W) + LEN_W'(source_map_len) + {source_hits, 2'b00} + (tag_needed ? LEN_W'(TAG_W) : LEN_W'(0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_seen <= 1'b0;
      last_ts <= '0;
    end else if (item_load) begin
      ts_seen <= 1'b1;
      last_ts <= source_ts;
    end
  end

  // PACKER STATE AND LANE POINTER
  // lane_en comes from the register block at the far end of the band, so it
  // is registered here first. It changes only while the framer is empty.
  logic [5:0]         fill;
  logic [BLOCK_W-1:0] open_block;
  logic [3:0]         lane_enabled;
  logic [3:0]         lane_enabled_last;
  logic [1:0]         lane_current;

  // ITEM REGISTER
  // A flush enters as the end marker, its length set by the fill when it is
  // packed. An item that closes two blocks while only the first lane is free
  // writes the first block and keeps its remainder here.
  logic              item_valid;
  logic              item_flush;
  logic [ITEM_W-1:0] item_bits;  // no reset, qualified by item_valid
  logic [LEN_W-1:0]  item_len;
  logic              flush_load;
  logic              pack_done;
  logic              pack_partial;
  logic [7:0]        pack_total;
  logic [PACK_W-1:0] pack_bits;
  logic              item_bits_load;
  logic              item_clock;

  assign item_free = ~item_valid | pack_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_flush <= 1'b0;
    end else if (item_load) begin
      item_valid <= 1'b1;
      item_flush <= 1'b0;
    end else if (flush_load) begin
      item_valid <= 1'b1;
      item_flush <= 1'b1;
    end else if (pack_partial) begin
      item_flush <= 1'b0;
    end else if (pack_done) begin
      item_valid <= 1'b0;
    end
  end

  // A flush item is packed by its flush length, so the length that a flush
  // loads is never read.
  assign item_bits_load = item_load | flush_load | pack_partial;

  rop_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_bits_load),
    .test_enable (scan_en),
    .gclk        (item_clock)
  );

  always_ff @(posedge item_clock) begin
    if (item_load) begin
      item_bits <= record_item;
      item_len <= record_len;
    end else if (flush_load) begin
      item_bits <= {2'b11, {(ITEM_W - 2){1'b0}}};
      item_len <= {1'b1, pack_total[5:0]};
    end else begin
      item_bits <= pack_bits[ITEM_W-1:0];
      item_len <= {1'b1, pack_total[5:0]};
    end
  end

  // PACKER
  // The open block holds fill bits from bit 63 down and zeros below them. An
  // item of up to 120 bits closes at most two blocks, which go to the current
  // lane and the enabled lane after it.
  logic [LEN_W-1:0]   flush_len;
  logic [LEN_W-1:0]   pack_len;
  logic [1:0]         pack_blocks;
  logic [BLOCK_W-1:0] pack_first;
  logic [BLOCK_W-1:0] pack_second;
  logic [BLOCK_W-1:0] pack_rest;
  logic               lane_en_stable;
  logic [1:0]         lane_second;
  logic [1:0]         lane_third;
  logic [1:0]         lane_lowest;
  logic [3:0]         lane_free;
  logic               first_free;
  logic               second_free;
  logic               write_first;
  logic               write_second;
  logic               open_load;
  logic               open_clock;

  // With one free bit the marker's second 1 opens the next block, which the
  // decoder skips whole, so 65 bits close both blocks.
  always_comb begin
    if (fill == 6'd0) begin
      flush_len = 7'd0;
    end else if (fill == 6'd63) begin
      flush_len = 7'd65;
    end else begin
      flush_len = 7'd64 - {1'b0, fill};
    end
  end

  assign pack_len = item_flush ? flush_len : item_len;

  assign pack_total = {2'b00, fill} + {1'b0, pack_len};

  assign pack_blocks = pack_total[7:6];

  assign pack_bits = {open_block, {ITEM_W{1'b0}}} | ({item_bits, {BLOCK_W{1'b0}}} >> fill);

  assign pack_first = pack_bits[PACK_W-1 -: BLOCK_W];

  assign pack_second = pack_bits[PACK_W-BLOCK_W-1 -: BLOCK_W];

  assign pack_rest = {pack_bits[PACK_W-2*BLOCK_W-1:0], {(3*BLOCK_W-PACK_W){1'b0}}};

  assign lane_en_stable = (lane_enabled == lane_enabled_last);

  assign lane_second = following_lane(lane_current, lane_enabled);

  assign lane_third = following_lane(lane_second, lane_enabled);

  assign lane_lowest = following_lane(2'd3, lane_enabled);

  assign lane_free = {4{lane_en_stable}} & lane_enabled & (~lane_write_valid | lane_write_ready);

  assign first_free = lane_free[lane_current];

  assign second_free = lane_free[lane_second] & (lane_second != lane_current);

  always_comb begin
    pack_done = 1'b0;
    pack_partial = 1'b0;

    if (item_valid) begin
      case (pack_blocks)
        2'd0: pack_done = 1'b1;
        2'd1: pack_done = first_free;
        default: begin
          pack_done = first_free & second_free;
          pack_partial = first_free & ~second_free;
        end
      endcase
    end
  end

  assign write_first = item_valid & (pack_blocks != 2'd0) & first_free;

  assign write_second = pack_done & pack_blocks[1];

  // Open during a reset too, for a simulation that starts in reset.
  assign open_load = pack_partial | pack_done | ~rst_n;

  rop_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .test_enable (scan_en),
    .gclk        (open_clock)
  );

  always_ff @(posedge open_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 6'd0;
      open_block <= '0;
    end else if (pack_partial) begin
      fill <= 6'd0;
      open_block <= '0;
    end else begin
      fill <= pack_total[5:0];

      if (item_flush) begin
        open_block <= '0;
      end else if (pack_blocks == 2'd0) begin
        open_block <= pack_first;
      end else if (pack_blocks == 2'd1) begin
        open_block <= pack_second;
      end else begin
        open_block <= pack_rest;
      end
    end
  end

  // LANE REGISTERS
  // After a reset or a change of lane_en the next block goes to the lowest
  // enabled lane.
  logic [3:0]              load_first;
  logic [3:0]              load_second;
  logic [3:0]              lane_load;
  logic [3:0]              lane_clock;
  logic [3:0][BLOCK_W-1:0] lane_block;  // no reset, qualified by lane_write_valid

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_first[lane] = write_first & (lane_current == 2'(lane));
      load_second[lane] = write_second & (lane_second == 2'(lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enabled <= 4'd0;
      lane_enabled_last <= 4'd0;
      lane_current <= 2'd0;
      lane_write_valid <= 4'd0;
    end else begin
      lane_enabled <= lane_en;
      lane_enabled_last <= lane_enabled;

      if (!lane_en_stable) begin
        lane_current <= lane_lowest;
      end else if (write_second) begin
        lane_current <= lane_third;
      end else if (write_first) begin
        lane_current <= lane_second;
      end

      lane_write_valid <= load_first | load_second | (lane_write_valid & ~lane_write_ready);
    end
  end

  assign lane_load = load_first | load_second;

  for (genvar lane = 0; lane < 4; lane++) begin : g_block
    rop_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gclk        (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      if (load_first[lane]) begin
        lane_block[lane] <= pack_first;
      end else begin
        lane_block[lane] <= pack_second;
      end
    end
  end

  assign lane_write_data = lane_block;

  // FLUSH AFTER IDLE
  // Counts cycles without a record taken. The marker enters the item register
  // when nothing else is waiting for it and the open block holds bits, so an
  // empty framer never drops its empty status for a marker of no length.
  logic [4:0] idle_count;
  logic       flush_sent;

  assign flush_load = ~flush_sent & (idle_count >= 5'(IDLE_CYCLES - 1)) & ~fr_valid & ~skid_valid & item_free & (fill != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 5'd0;
      flush_sent <= 1'b0;
    end else if (accept) begin
      idle_count <= 5'd0;
      flush_sent <= 1'b0;
    end else begin
      if (idle_count != 5'(IDLE_CYCLES)) begin
        idle_count <= idle_count + 5'd1;
      end

      if (flush_load) begin
        flush_sent <= 1'b1;
      end
    end
  end

  // HOLD LIMIT
  // The watermark is registered first because it arrives over the band from
  // the level-2 node. The reset values follow from the watermark's reset
  // value 4095.
  logic [TS_W-1:0] watermark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark <= '1;
      rec_hold_ts <= TS_W'(HOLD_LAG - 1);
    end else begin
      watermark <= fr_done_ts;
      rec_hold_ts <= watermark + TS_W'(HOLD_LAG);
    end
  end

  // STATUS
  assign empty = ~skid_valid & ~item_valid & (fill == 6'd0) & (lane_write_valid == 4'd0);

endmodule
