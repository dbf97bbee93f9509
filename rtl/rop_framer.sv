// Packs records into 64-bit blocks and stripes the blocks over the lane FIFOs.
module rop_framer
  import rop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // RECORD LINK
  input  logic                  fr_valid,
  output logic                  fr_ready,
  input  logic [TS_W-1:0]       fr_ts,
  input  logic [10:0]           fr_addr,
  input  logic [MAP_W-1:0]      fr_map,
  input  logic [MAP_LEN_W-1:0]  fr_map_len,
  input  logic [REC_TOT_W-1:0]  fr_tot,
  input  logic [REC_HITS_W-1:0] fr_hits,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TS_W-1:0]       fr_done_ts,  // the watermark ends here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  rec_hold,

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
  localparam int QUEUE_DEPTH = 8;
  localparam int IDLE_CYCLES = 16;
  localparam int HOLD_CYCLES = 64;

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

  // INPUT REGISTER
  logic                  accept;
  logic                  in_valid;
  logic [TS_W-1:0]       in_ts;       // no reset on the record fields,
  logic [ADDR_W-1:0]     in_addr;     // qualified by in_valid
  logic [MAP_W-1:0]      in_map;
  logic [MAP_LEN_W-1:0]  in_map_len;
  logic [REC_TOT_W-1:0]  in_tot;
  logic [REC_HITS_W-1:0] in_hits;

  assign accept = fr_valid & fr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_ts <= fr_ts;
      in_addr <= fr_addr;
      in_map <= fr_map;
      in_map_len <= fr_map_len;
      in_tot <= fr_tot;
      in_hits <= fr_hits;
    end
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
  logic                          flush_now;

  assign tag_needed = ~ts_seen | (in_ts != last_ts);

  assign code_and_tot = {in_map, {REC_TOT_W{1'b0}}} | ({in_tot, {MAP_W{1'b0}}} >> in_map_len);

  assign record_bits = {1'b0, in_addr, code_and_tot};

  assign record_item = tag_needed ? {2'b10, in_ts, record_bits} : {record_bits, {TAG_W{1'b0}}};

  assign record_len = LEN_W'(1 + ADDR_W) + LEN_W'(in_map_len) + {in_hits, 2'b00} + (tag_needed ? LEN_W'(TAG_W) : LEN_W'(0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_seen <= 1'b0;
      last_ts <= '0;
    end else if (in_valid) begin
      ts_seen <= 1'b1;
      last_ts <= in_ts;
    end
  end

  // ITEM REGISTER
  // A flush enters here as the end marker. Its length is set by the fill
  // when it is packed.
  logic              item_valid;
  logic              item_flush;
  logic [ITEM_W-1:0] item_bits;  // no reset, qualified by item_valid
  logic [LEN_W-1:0]  item_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_flush <= 1'b0;
    end else begin
      item_valid <= in_valid | flush_now;
      item_flush <= flush_now;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      item_bits <= record_item;
      item_len <= record_len;
    end else if (flush_now) begin
      item_bits <= {2'b11, {(ITEM_W - 2){1'b0}}};
    end
  end

  // PACKER
  // acc holds the open block, fill bits from bit 63 down, zeros below. An item
  // of up to 120 bits closes at most two blocks.
  logic [5:0]         fill;
  logic [BLOCK_W-1:0] acc;
  logic [LEN_W-1:0]   flush_len;
  logic [LEN_W-1:0]   pack_len;
  logic [7:0]         pack_total;
  logic [1:0]         pack_blocks;
  logic [PACK_W-1:0]  pack_bits;
  logic [BLOCK_W-1:0] pack_first;
  logic [BLOCK_W-1:0] pack_second;
  logic [BLOCK_W-1:0] pack_rest;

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

  always_comb begin
    if (!item_valid) begin
      pack_len = 7'd0;
    end else if (item_flush) begin
      pack_len = flush_len;
    end else begin
      pack_len = item_len;
    end
  end

  assign pack_total = {2'b00, fill} + {1'b0, pack_len};

  assign pack_blocks = pack_total[7:6];

  assign pack_bits = {acc, {ITEM_W{1'b0}}} | ({item_bits, {BLOCK_W{1'b0}}} >> fill);

  assign pack_first = pack_bits[PACK_W-1 -: BLOCK_W];

  assign pack_second = pack_bits[PACK_W-BLOCK_W-1 -: BLOCK_W];

  assign pack_rest = {pack_bits[PACK_W-2*BLOCK_W-1:0], {(3*BLOCK_W-PACK_W){1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 6'd0;
      acc <= '0;
    end else if (item_valid) begin
      fill <= pack_total[5:0];

      if (item_flush) begin
        acc <= '0;
      end else if (pack_blocks == 2'd0) begin
        acc <= pack_first;
      end else if (pack_blocks == 2'd1) begin
        acc <= pack_second;
      end else begin
        acc <= pack_rest;
      end
    end
  end

  // BLOCK QUEUE
  logic [BLOCK_W-1:0] queue_data [QUEUE_DEPTH];  // no reset, qualified by queue_count
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [3:0]         queue_count;
  logic [3:0]         queue_count_next;
  logic [1:0]         pop_count;
  logic [BLOCK_W-1:0] queue_first;
  logic [BLOCK_W-1:0] queue_second;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if ((pack_blocks != 2'd0) && (queue_tail == 3'(entry))) begin
        queue_data[entry] <= pack_first;
      end else if (pack_blocks[1] && (3'(queue_tail + 3'd1) == 3'(entry))) begin
        queue_data[entry] <= pack_second;
      end
    end
  end

  assign queue_first = queue_data[queue_head];

  assign queue_second = queue_data[3'(queue_head + 3'd1)];

  assign queue_count_next = queue_count + 4'(pack_blocks) - 4'(pop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head <= queue_head + 3'(pop_count);
      queue_tail <= queue_tail + 3'(pack_blocks);
      queue_count <= queue_count_next;
    end
  end

  // LANE DISPATCH
  // Up to two blocks a cycle, to the current lane and the enabled lane after
  // it. Blocks keep the round-robin order, so a lane that is not free stops
  // both. After a reset or a change of lane_en the next block goes to the
  // lowest enabled lane.
  logic [3:0]         lane_en_seen;
  logic               lane_en_stable;
  logic [1:0]         lane_current;
  logic [1:0]         lane_second;
  logic [1:0]         lane_third;
  logic [1:0]         lane_lowest;
  logic [3:0]         lane_free;
  logic               dispatch_first;
  logic               dispatch_second;
  logic [3:0]         load_first;
  logic [3:0]         load_second;
  logic [BLOCK_W-1:0] lane_block [4];  // no reset, qualified by lane_write_valid

  assign lane_en_stable = (lane_en == lane_en_seen);

  assign lane_second = following_lane(lane_current, lane_en);

  assign lane_third = following_lane(lane_second, lane_en);

  assign lane_lowest = following_lane(2'd3, lane_en);

  assign lane_free = ~lane_write_valid | lane_write_ready;

  assign dispatch_first = lane_en_stable & (queue_count != 4'd0) & lane_en[lane_current] & lane_free[lane_current];

  assign dispatch_second = dispatch_first & (queue_count >= 4'd2) & (lane_second != lane_current) & lane_free[lane_second];

  assign pop_count = 2'(dispatch_first) + 2'(dispatch_second);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_first[lane] = dispatch_first & (lane_current == 2'(lane));
      load_second[lane] = dispatch_second & (lane_second == 2'(lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en_seen <= 4'd0;
      lane_current <= 2'd0;
      lane_write_valid <= 4'd0;
    end else begin
      lane_en_seen <= lane_en;

      if (!lane_en_stable) begin
        lane_current <= lane_lowest;
      end else if (dispatch_second) begin
        lane_current <= lane_third;
      end else if (dispatch_first) begin
        lane_current <= lane_second;
      end

      lane_write_valid <= load_first | load_second | (lane_write_valid & ~lane_write_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (load_first[lane]) begin
        lane_block[lane] <= queue_first;
      end else if (load_second[lane]) begin
        lane_block[lane] <= queue_second;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_write_data[BLOCK_W*lane +: BLOCK_W] = lane_block[lane];
    end
  end

  // INPUT READY
  // Each item in the pipeline closes at most two blocks. Ready is given only
  // when the queue has room for the items ahead and one more, counting no
  // dispatch.
  logic [1:0] items_ahead_next;
  logic [4:0] room_needed;

  assign items_ahead_next = 2'(accept) + 2'(in_valid | flush_now);

  assign room_needed = 5'(queue_count_next) + {2'b00, items_ahead_next, 1'b0} + 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_ready <= 1'b0;
    end else begin
      fr_ready <= (room_needed <= 5'(QUEUE_DEPTH));
    end
  end

  // FLUSH AFTER IDLE
  // Counts cycles without a record. The flush uses the room that ready
  // reserved for a record, so it goes only in a ready cycle.
  logic [4:0] idle_count;
  logic       flush_sent;

  assign flush_now = ~flush_sent & (idle_count >= 5'(IDLE_CYCLES - 1)) & ~fr_valid & fr_ready;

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

      if (flush_now) begin
        flush_sent <= 1'b1;
      end
    end
  end

  // RECORD HOLD
  logic [5:0] stall_count;
  logic       stalled;

  assign stalled = fr_valid & ~fr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= 6'd0;
      rec_hold <= 1'b0;
    end else if (accept) begin
      stall_count <= 6'd0;
      rec_hold <= 1'b0;
    end else if (stalled) begin
      if (stall_count == 6'(HOLD_CYCLES - 1)) begin
        rec_hold <= 1'b1;
      end else begin
        stall_count <= stall_count + 6'd1;
      end
    end
  end

  // STATUS
  assign empty = ~in_valid & ~item_valid & (fill == 6'd0) & (queue_count == 4'd0) & (lane_write_valid == 4'd0);

endmodule
