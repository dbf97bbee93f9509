`timescale 1ns/1ps

package rop_model;

  // SHAPE
  localparam int OPEN_CORES = 4;
  localparam int PAIRS = 64;
  localparam int REGIONS = 8;
  localparam int LANES = 4;
  localparam int BINS = 32;
  localparam int BIN_HITS = 16;
  localparam int LAG_LIMIT = 1024;
  localparam int AGE_LIMIT = 4064;          // BX from a hit's crossing to its handshake
  localparam int TAG_BITS = 14;
  localparam int COUNT_FULL = 65535;        // a drop counter stays here until rst_n

  // OUTCOMES OF ONE HIT AT THE REGION WRITER
  localparam int STORED = 0;
  localparam int DROP_LATE = 1;
  localparam int DROP_LAG = 2;
  localparam int DROP_TAG = 3;
  localparam int DROP_FULL = 4;
  localparam int PENDING = 5;

  // EXPECTATIONS AT THE END OF A RUN
  localparam int EXPECT_DELIVER = 0;
  localparam int EXPECT_LATE = 1;
  localparam int EXPECT_OVERFLOW = 2;
  localparam int EXPECT_DISCARD = 3;
  localparam int EXPECT_ANY = 4;
  localparam int EXPECT_ANY_UNCOUNTED = 5;
  localparam int EXPECT_DROP = 6;

  // STREAM ITEMS
  localparam int ITEM_TAG = 0;
  localparam int ITEM_RECORD = 1;
  localparam int ITEM_MARKER = 2;

  // REPORTING
  class log;
    static int errors = 0;
    static int shown = 0;
    static int show_limit = 40;

    static function void error(string text);
      errors++;
      if (shown < show_limit) begin
        shown++;
        $display("ERROR %0t: %s", $realtime, text);
      end
    endfunction

    static function void note(string text);
      $display("NOTE %0t: %s", $realtime, text);
    endfunction
  endclass

  // ADDRESSES AND MAP BITS
  function automatic int core_address(int pair, int row);
    return pair * 32 + (row >> 3);
  endfunction

  function automatic int map_bit(int row, int col);
    return 2 * (row & 7) + col;
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  // BINARY-TREE CODE
  function automatic void encode_map(bit [15:0] map, output bit [29:0] code, output int length);
    int node_low[16];
    int node_size[16];
    int depth;
    int low;
    int size;
    int half;
    bit first;
    bit second;

    code = '0;
    length = 0;
    node_low[0] = 0;
    node_size[0] = 16;
    depth = 1;
    while (depth > 0) begin
      depth--;
      low = node_low[depth];
      size = node_size[depth];
      half = size / 2;
      first = ((map >> low) & ((16'd1 << half) - 16'd1)) != 0;
      second = ((map >> (low + half)) & ((16'd1 << half) - 16'd1)) != 0;
      code[29 - length] = first;
      code[28 - length] = second;
      length += 2;
      if (half > 1) begin
        if (second) begin
          node_low[depth] = low + half;
          node_size[depth] = half;
          depth++;
        end
        if (first) begin
          node_low[depth] = low;
          node_size[depth] = half;
          depth++;
        end
      end
    end
  endfunction

  // Returns 0 when decoded, 1 when more bits are needed, 2 for an invalid code.
  function automatic int decode_map(bit [29:0] code, int available, output bit [15:0] map, output int length);
    int node_low[16];
    int node_size[16];
    int depth;
    int low;
    int size;
    int half;
    bit first;
    bit second;

    map = '0;
    length = 0;
    node_low[0] = 0;
    node_size[0] = 16;
    depth = 1;
    while (depth > 0) begin
      depth--;
      low = node_low[depth];
      size = node_size[depth];
      if (length + 2 > available) return (available < 30) ? 1 : 2;
      first = code[29 - length];
      second = code[28 - length];
      length += 2;
      if (!first && !second) return 2;
      half = size / 2;
      if (half == 1) begin
        if (first) map[low] = 1'b1;
        if (second) map[low + 1] = 1'b1;
      end
      else begin
        if (second) begin
          node_low[depth] = low + half;
          node_size[depth] = half;
          depth++;
        end
        if (first) begin
          node_low[depth] = low;
          node_size[depth] = half;
          depth++;
        end
      end
    end
    return 0;
  endfunction

  // HITS
  class hit_item;
    int id;
    int pair;
    int row;
    int col;
    int tot;
    int ts;
    int abs_ts;
    longint made_cycle;
    longint accept_cycle;
    int accept_age;
    int epoch;
    int eligible;            // 1 stored by the writer, 0 discarded, -1 not known
    bit unsure_zone;         // accepted while the readout is not predictable
    bit certain_far;         // taken while its region was certainly 1024 BX or more behind
    bit off_timeline;        // kept out of the region timelines, whose bins it would hold for good
    bit sure_late;           // older than every read pointer that its region can have
    bit sure_overflow;       // dropped as overflow in every reading of its region
    int early_outcome;
    int late_outcome;
    bit early_far;           // the region was 1024 BX or more behind in the reading
    bit late_far;
    int outlook;
    bit accepted;
    bit delivered;
    bit lost_reset;
    int record_seq;

    function new(int id, int pair, int row, int col, int tot, int abs_ts);
      this.id = id;
      this.pair = pair;
      this.row = row;
      this.col = col;
      this.tot = tot;
      this.abs_ts = abs_ts;
      this.ts = abs_ts & 12'hfff;
      this.made_cycle = 0;
      this.accept_cycle = -1;
      this.accept_age = 0;
      this.epoch = 0;
      this.eligible = 1;
      this.unsure_zone = 0;
      this.certain_far = 0;
      this.off_timeline = 0;
      this.early_outcome = PENDING;
      this.late_outcome = PENDING;
      this.early_far = 0;
      this.late_far = 0;
      this.outlook = EXPECT_ANY;
      this.accepted = 0;
      this.delivered = 0;
      this.lost_reset = 0;
      this.record_seq = -1;
    endfunction

    function int region();
      return pair >> 3;
    endfunction

    function bit [24:0] word();
      bit [24:0] value;
      value[24:17] = row[7:0];
      value[16] = col[0];
      value[15:12] = tot[3:0];
      value[11:0] = ts[11:0];
      return value;
    endfunction

    function int key();
      return (((pair * 256 + row) * 2 + col) << 12) | ts;
    endfunction

    function string show();
      return $sformatf("hit pair %0d row %0d col %0d tot %0d ts %0d (abs %0d, accepted cycle %0d)",
                       pair, row, col, tot, ts, abs_ts, accept_cycle);
    endfunction
  endclass

  // RECORDS
  class record_item;
    int ts;
    int abs_ts;
    int addr;
    bit [15:0] map;
    bit [29:0] code;
    int code_length;
    bit [63:0] tot;
    int hits;
    longint cycle;
    int seq;
    longint first_order;     // acceptance cycle of the hit that opened the core
    longint position;        // first bit of the record in the stream

    function new();
      ts = 0;
      abs_ts = 0;
      addr = 0;
      map = '0;
      code = '0;
      code_length = 0;
      tot = '0;
      hits = 0;
      cycle = 0;
      seq = -1;
      first_order = 0;
      position = 0;
    endfunction

    function int stream_bits();
      return 12 + code_length + 4 * hits;
    endfunction

    function int region();
      return addr >> 8;
    endfunction

    // ToT nibbles indexed by map bit
    function void set_tots(int tots[16]);
      int slot;
      slot = 0;
      tot = '0;
      for (int m = 0; m < 16; m++) begin
        if (map[m]) begin
          tot[63 - 4 * slot -: 4] = tots[m][3:0];
          slot++;
        end
      end
      hits = slot;
      encode_map(map, code, code_length);
    endfunction

    function int tot_of(int m);
      int slot;
      slot = 0;
      for (int i = 0; i < m; i++) slot += map[i];
      return tot[63 - 4 * slot -: 4];
    endfunction

    function bit same(record_item other);
      return ts == other.ts && addr == other.addr && map == other.map && code == other.code &&
             code_length == other.code_length && tot == other.tot && hits == other.hits;
    endfunction

    function string show();
      string bits;
      bits = "";
      for (int i = 0; i < code_length; i++) bits = {bits, code[29 - i] ? "1" : "0"};
      return $sformatf("record ts %0d addr 0x%03h (region %0d pair %0d core %0d) map %04h code %s tot %h hits %0d",
                       ts, addr, addr >> 8, addr >> 5, addr & 31, map, bits, tot, hits);
    endfunction
  endclass

  // CLUSTERER: hits of one bin in storage order to records in output order
  function automatic void cluster_bin(hit_item hits[$], ref record_item records[$]);
    int open_addr[$];
    bit [15:0] open_map[$];
    longint open_first[$];
    int tots[int];
    int addr;
    int slot;
    int m;
    record_item record;
    int tot_list[16];

    for (int i = 0; i < hits.size(); i++) begin
      addr = core_address(hits[i].pair, hits[i].row);
      m = map_bit(hits[i].row, hits[i].col);
      slot = -1;
      foreach (open_addr[j]) if (open_addr[j] == addr) slot = j;
      if (slot < 0 && open_addr.size() == OPEN_CORES) begin
        record = new();
        record.abs_ts = hits[i].abs_ts;
        record.ts = hits[i].ts;
        record.addr = open_addr[0];
        record.map = open_map[0];
        record.first_order = open_first[0];
        for (int b = 0; b < 16; b++) tot_list[b] = tots.exists(open_addr[0] * 16 + b) ? tots[open_addr[0] * 16 + b] : 0;
        record.set_tots(tot_list);
        for (int b = 0; b < 16; b++) if (tots.exists(open_addr[0] * 16 + b)) tots.delete(open_addr[0] * 16 + b);
        records.push_back(record);
        void'(open_addr.pop_front());
        void'(open_map.pop_front());
        void'(open_first.pop_front());
      end
      if (slot < 0) begin
        open_addr.push_back(addr);
        open_map.push_back(16'd0);
        open_first.push_back(hits[i].accept_cycle);
        slot = open_addr.size() - 1;
      end
      open_map[slot][m] = 1'b1;
      tots[addr * 16 + m] = hits[i].tot;
    end

    while (open_addr.size() > 0) begin
      record = new();
      record.abs_ts = hits[0].abs_ts;
      record.ts = hits[0].ts;
      record.addr = open_addr[0];
      record.map = open_map[0];
      record.first_order = open_first[0];
      for (int b = 0; b < 16; b++) tot_list[b] = tots.exists(open_addr[0] * 16 + b) ? tots[open_addr[0] * 16 + b] : 0;
      record.set_tots(tot_list);
      for (int b = 0; b < 16; b++) if (tots.exists(open_addr[0] * 16 + b)) tots.delete(open_addr[0] * 16 + b);
      records.push_back(record);
      void'(open_addr.pop_front());
      void'(open_map.pop_front());
      void'(open_first.pop_front());
    end
  endfunction

  // REGION TIMELINE
  // One reading of a region's bins with fixed delays. The bench keeps an early one (bins opened at the strobe, hits
  // at the writer late) and a late one (bins opened late, after the previous bin's read, hits at once). A hit whose
  // outcome is the same in both is predicted, any other one may go either way.
  class region_timeline;
    int window;
    bit late_reading;
    int strobe_delay;
    int hit_delay;
    int bx;
    int rd_ts;
    int bin_tag[BINS];
    int bin_count[BINS];
    bit limited;             // a hold limit applies
    int limit;               // newest bin that may open
    longint busy_until;
    longint strobe_time[$];
    int strobe_value[$];
    longint hit_time[$];
    hit_item hit_queue[$];

    function new(bit late_reading, int window);
      this.late_reading = late_reading;
      this.strobe_delay = late_reading ? 12 : 0;
      this.hit_delay = late_reading ? 0 : 12;
      reset(window, 0);
    endfunction

    function void reset(int window, int base = 0);
      this.window = window;
      bx = base;
      rd_ts = base;
      limited = 0;
      limit = 0;
      busy_until = 0;
      for (int b = 0; b < BINS; b++) begin
        bin_tag[b] = -1;
        bin_count[b] = 0;
      end
      strobe_time.delete();
      strobe_value.delete();
      hit_time.delete();
      hit_queue.delete();
    endfunction

    function void strobe(longint now, int abs_bx);
      strobe_time.push_back(now + strobe_delay);
      strobe_value.push_back(abs_bx);
    endfunction

    function void hit(longint now, hit_item item);
      hit_time.push_back(now + hit_delay);
      hit_queue.push_back(item);
    endfunction

    function void open_bins(longint now);
      int b;
      while (bx - rd_ts >= window) begin
        if (limited && rd_ts > limit) return;
        if (late_reading && now < busy_until) return;
        b = rd_ts & (BINS - 1);
        if (bin_count[b] > 0 && bin_tag[b] == rd_ts) begin
          busy_until = now + bin_count[b] + 4;
          bin_count[b] = 0;
          bin_tag[b] = -1;
        end
        else if (late_reading) begin
          busy_until = now + 2;
        end
        rd_ts++;
      end
    endfunction

    // Opens every due bin at once, for a region known to be current again
    function void catch_up(longint now);
      busy_until = now;
      limited = 0;
      while (bx - rd_ts >= window) begin
        if (bin_count[rd_ts & (BINS - 1)] > 0 && bin_tag[rd_ts & (BINS - 1)] == rd_ts) begin
          bin_count[rd_ts & (BINS - 1)] = 0;
          bin_tag[rd_ts & (BINS - 1)] = -1;
        end
        rd_ts++;
      end
    endfunction

    // Within the age limit, the age against the exact lag is the crossing against rd_ts
    function int write(hit_item item);
      int b;
      if (item.abs_ts < rd_ts) return DROP_LATE;
      if (bx - rd_ts >= LAG_LIMIT) return DROP_LAG;
      b = item.abs_ts & (BINS - 1);
      if (bin_count[b] > 0 && bin_tag[b] != item.abs_ts) return DROP_TAG;
      if (bin_count[b] >= BIN_HITS) return DROP_FULL;
      bin_tag[b] = item.abs_ts;
      bin_count[b]++;
      return STORED;
    endfunction

    function void step(longint now);
      int outcome;
      if (!late_reading) begin
        while (strobe_time.size() > 0 && strobe_time[0] <= now) begin
          bx = strobe_value.pop_front();
          void'(strobe_time.pop_front());
          open_bins(now);
        end
      end
      while (hit_time.size() > 0 && hit_time[0] <= now) begin
        outcome = write(hit_queue[0]);
        if (late_reading) begin
          hit_queue[0].late_outcome = outcome;
          hit_queue[0].late_far = bx - rd_ts >= LAG_LIMIT;
        end
        else begin
          hit_queue[0].early_outcome = outcome;
          hit_queue[0].early_far = bx - rd_ts >= LAG_LIMIT;
        end
        void'(hit_time.pop_front());
        void'(hit_queue.pop_front());
      end
      if (late_reading) begin
        while (strobe_time.size() > 0 && strobe_time[0] <= now) begin
          bx = strobe_value.pop_front();
          void'(strobe_time.pop_front());
        end
      end
      open_bins(now);
    endfunction
  endclass

  // FRAMER MODEL
  // Packs items into 64-bit payloads as the framer does. Used to check the reader and to predict flush positions.
  class stream_writer;
    bit [63:0] current;
    int used;
    bit [63:0] blocks[$];
    int last_ts;
    bit ts_valid;

    function new();
      current = '0;
      used = 0;
      last_ts = -1;
      ts_valid = 0;
    endfunction

    function void put_bit(bit value);
      current[63 - used] = value;
      used++;
      if (used == 64) begin
        blocks.push_back(current);
        current = '0;
        used = 0;
      end
    endfunction

    function void put_bits(bit [63:0] value, int count);
      for (int i = count - 1; i >= 0; i--) put_bit(value[i]);
    endfunction

    function void add_record(record_item record);
      if (!ts_valid || record.ts != last_ts) begin
        put_bits(2'b10, 2);
        put_bits(record.ts, 12);
        last_ts = record.ts;
        ts_valid = 1;
      end
      put_bit(1'b0);
      put_bits(record.addr, 11);
      for (int i = 0; i < record.code_length; i++) put_bit(record.code[29 - i]);
      for (int i = 0; i < 4 * record.hits; i++) put_bit(record.tot[63 - i]);
    endfunction

    function void flush();
      if (used == 0) return;
      if (used == 63) begin
        put_bit(1'b1);
        put_bit(1'b1);
      end
      else begin
        put_bits(2'b11, 2);
      end
      while (used != 0) put_bit(1'b0);
    endfunction
  endclass

  // STREAM READER
  // Reassembles the block order over the enabled lanes and parses tags, records and end markers.
  class stream_reader;
    bit [63:0] lane_queue[LANES][$];
    int lane_enable;
    int next_lane;
    bit [63:0] blocks[$];
    int read_offset;
    longint block_serial;
    int current_ts;
    bit ts_valid;
    bit tag_waiting;
    int last_record_ts;
    bit last_record_valid;
    bit broken;
    record_item records[$];
    int record_count;
    bit keep_items;
    int item_kind[$];
    longint item_position[$];
    int item_value[$];
    longint data_blocks;
    longint idle_blocks;
    longint cycle;

    function new();
      keep_items = 0;
      record_count = 0;
      data_blocks = 0;
      idle_blocks = 0;
      cycle = 0;
      reset(4'hf);
    endfunction

    function void reset(int lane_enable);
      for (int l = 0; l < LANES; l++) lane_queue[l].delete();
      this.lane_enable = lane_enable;
      next_lane = 0;
      while (next_lane < LANES && !lane_enable[next_lane]) next_lane++;
      if (next_lane == LANES) next_lane = 0;
      blocks.delete();
      read_offset = 0;
      block_serial = 0;
      ts_valid = 0;
      tag_waiting = 0;
      last_record_valid = 0;
      broken = 0;
    endfunction

    // After a change of LANE_EN the next block goes to the lowest enabled lane.
    function void set_lanes(int lane_enable);
      this.lane_enable = lane_enable;
      next_lane = 0;
      while (next_lane < LANES && !lane_enable[next_lane]) next_lane++;
      if (next_lane == LANES) next_lane = 0;
    endfunction

    function void take(int lane, bit [65:0] block);
      if (block[65:64] == 2'b01) begin
        data_blocks++;
        if (!lane_enable[lane]) log::error($sformatf("data block on disabled lane %0d (LANE_EN %b)", lane, lane_enable[3:0]));
        lane_queue[lane].push_back(block[63:0]);
      end
      else if (block[65:64] == 2'b10) begin
        idle_blocks++;
        if (block[63:0] != 0) log::error($sformatf("idle block on lane %0d with payload %h", lane, block[63:0]));
      end
      else begin
        log::error($sformatf("block with header %b on lane %0d", block[65:64], lane));
      end
    endfunction

    function int following_lane(int lane);
      int candidate;
      candidate = lane;
      for (int i = 0; i < LANES; i++) begin
        candidate = (candidate + 1) % LANES;
        if (lane_enable[candidate]) return candidate;
      end
      return lane;
    endfunction

    function void service();
      forever begin
        if (lane_queue[next_lane].size() == 0) break;
        blocks.push_back(lane_queue[next_lane].pop_front());
        next_lane = following_lane(next_lane);
        parse();
      end
    endfunction

    function longint available();
      return 64 * blocks.size() - read_offset;
    endfunction

    function bit peek(int index);
      int position;
      position = read_offset + index;
      return blocks[position >> 6][63 - (position & 63)];
    endfunction

    function longint peek_bits(int index, int count);
      longint value;
      value = 0;
      for (int i = 0; i < count; i++) value = (value << 1) | peek(index + i);
      return value;
    endfunction

    function void consume(int count);
      read_offset += count;
      while (read_offset >= 64) begin
        void'(blocks.pop_front());
        read_offset -= 64;
        block_serial++;
      end
    endfunction

    function void keep(int kind, int value);
      if (!keep_items) return;
      item_kind.push_back(kind);
      item_position.push_back(block_serial * 64 + read_offset);
      item_value.push_back(value);
    endfunction

    function void parse();
      bit [29:0] code_bits;
      int code_available;
      int status;
      bit [15:0] map;
      int code_length;
      int hits;
      int total;
      int end_block;
      record_item record;

      while (!broken && available() >= 2) begin
        if (peek(0) == 1'b0) begin
          if (available() < 20) return;
          code_available = (available() - 12 > 30) ? 30 : available() - 12;
          code_bits = '0;
          for (int i = 0; i < code_available; i++) code_bits[29 - i] = peek(12 + i);
          status = decode_map(code_bits, code_available, map, code_length);
          if (status == 1) return;
          if (status == 2) begin
            log::error($sformatf("invalid hit-map code at block %0d bit %0d", block_serial, 63 - read_offset));
            broken = 1;
            return;
          end
          hits = popcount16(map);
          total = 12 + code_length + 4 * hits;
          if (available() < total) return;
          record = new();
          record.addr = peek_bits(1, 11);
          record.map = map;
          record.code = code_bits & ~(30'h3fffffff >> code_length);
          record.code_length = code_length;
          record.hits = hits;
          record.tot = '0;
          for (int i = 0; i < 4 * hits; i++) record.tot[63 - i] = peek(12 + code_length + i);
          record.cycle = cycle;
          record.position = block_serial * 64 + read_offset;
          if (!ts_valid) begin
            log::error($sformatf("record without a timestamp tag before it: %s", record.show()));
            broken = 1;
            return;
          end
          record.ts = current_ts;
          record.seq = record_count;
          record_count++;
          keep(ITEM_RECORD, record.addr);
          tag_waiting = 0;
          last_record_ts = current_ts;
          last_record_valid = 1;
          records.push_back(record);
          consume(total);
        end
        else if (peek(1) == 1'b0) begin
          if (available() < 14) return;
          if (tag_waiting) log::error($sformatf("timestamp tag %0d follows a tag with no record", current_ts));
          current_ts = peek_bits(2, 12);
          if (last_record_valid && current_ts == last_record_ts)
            log::error($sformatf("timestamp tag %0d repeats the previous record's timestamp", current_ts));
          ts_valid = 1;
          tag_waiting = 1;
          keep(ITEM_TAG, current_ts);
          consume(14);
        end
        else begin
          if (tag_waiting) log::error($sformatf("end marker right after timestamp tag %0d", current_ts));
          keep(ITEM_MARKER, 0);
          end_block = (read_offset + 1) >> 6;
          for (int i = read_offset + 2; i < 64 * (end_block + 1); i++) begin
            if (blocks[i >> 6][63 - (i & 63)] != 1'b0) begin
              log::error($sformatf("padding after an end marker is not zero (block %0d)", block_serial + (i >> 6)));
              broken = 1;
              return;
            end
          end
          consume(64 * (end_block + 1) - read_offset);
        end
      end
    endfunction
  endclass

  // SCOREBOARD
  class hit_list;
    int ids[$];
  endclass

  class scoreboard;
    hit_item hits[$];
    hit_list by_key[int];
    region_timeline early[REGIONS];
    region_timeline late[REGIONS];
    record_item delivered[$];
    int epoch;
    int window;
    longint last_abs;
    int last_region;
    bit order_valid;
    bit unsure_zone;
    int errors_at_start;
    longint now;
    int epoch_base;

    // EVENTS OF THE EPOCH, FOR A REPLAY UNDER THE HOLD LIMIT
    longint event_time[$];
    int event_kind[$];        // 0 strobe, 1 hit, 2 window
    int event_value[$];
    hit_item event_hit[$];

    function new();
      now = 0;
      epoch_base = 0;
      epoch = 0;
      window = 16;
      order_valid = 0;
      unsure_zone = 0;
      for (int k = 0; k < REGIONS; k++) begin
        early[k] = new(0, window);
        late[k] = new(1, window);
      end
    endfunction

    function hit_item make_hit(int pair, int row, int col, int tot, int abs_ts, longint now);
      hit_item item;
      item = new(hits.size(), pair, row, col, tot, abs_ts);
      item.made_cycle = now;
      hits.push_back(item);
      return item;
    endfunction

    function void log_event(longint time_of, int kind, int value, hit_item item);
      event_time.push_back(time_of);
      event_kind.push_back(kind);
      event_value.push_back(value);
      event_hit.push_back(item);
    endfunction

    function void set_window(int window);
      log_event(now + 1, 2, window, null);
      this.window = window;
      for (int k = 0; k < REGIONS; k++) begin
        early[k].window = window;
        late[k].window = window;
      end
    endfunction

    // Core reset released: everything still in flight is gone, and the BX count starts again.
    function void core_reset(int base);
      foreach (hits[i]) begin
        if (hits[i].accepted && !hits[i].delivered && !hits[i].lost_reset && hits[i].epoch == epoch) hits[i].lost_reset = 1;
      end
      epoch++;
      epoch_base = base;
      order_valid = 0;
      set_window(16);
      event_time.delete();
      event_kind.delete();
      event_value.delete();
      event_hit.delete();
      for (int k = 0; k < REGIONS; k++) begin
        early[k].reset(16, base);
        late[k].reset(16, base);
      end
    endfunction

    function void strobe(longint now, int abs_bx);
      log_event(now, 0, abs_bx, null);
      for (int k = 0; k < REGIONS; k++) begin
        early[k].strobe(now, abs_bx);
        late[k].strobe(now, abs_bx);
      end
    endfunction

    function void accept(hit_item item, longint now, int age, int eligible);
      item.accepted = 1;
      item.accept_cycle = now;
      item.accept_age = age;
      item.epoch = epoch;
      item.eligible = eligible;
      item.unsure_zone = unsure_zone;
      if (!by_key.exists(item.key())) by_key[item.key()] = new();
      by_key[item.key()].ids.push_back(item.id);
      if (eligible != 0 && item.off_timeline) begin
        item.early_outcome = PENDING;
        item.late_outcome = PENDING;
      end
      else if (eligible != 0) begin
        log_event(now, 1, 0, item);
        early[item.region()].hit(now, item);
        late[item.region()].hit(now, item);
      end
      else begin
        item.early_outcome = STORED;
        item.late_outcome = STORED;
      end
    endfunction

    function void step(longint now);
      this.now = now;
      for (int k = 0; k < REGIONS; k++) begin
        early[k].step(now);
        late[k].step(now);
      end
    endfunction

    // HOLD LIMIT
    // Bounds of the framer's watermark while the lanes are stopped, from the stream. Once the framer waits, the
    // lane FIFOs hold at least 4 x 256 blocks past those taken before the stop, so every record ending inside
    // them was taken. At most the FIFOs, their prefetch registers and a margin for the framer's own registers
    // can have been taken, so a record starting past them was not.
    function void watermark_bounds(longint first_block, int framer_blocks, output int low, output int high);
      longint taken_end;
      longint waiting_start;
      taken_end = 64 * (first_block + LANES * 256);
      waiting_start = 64 * (first_block + LANES * 258 + framer_blocks);
      low = epoch_base - 1;
      high = 32'h7fff_ffff;
      foreach (delivered[i]) begin
        if (delivered[i].position + delivered[i].stream_bits() <= taken_end && delivered[i].abs_ts - 1 > low)
          low = delivered[i].abs_ts - 1;
        if (delivered[i].position >= waiting_start && high == 32'h7fff_ffff) high = delivered[i].abs_ts - 1;
      end
    endfunction

    // Replays the epoch's regions with the hold limit in both readings. The early reading may open bins up to the
    // highest watermark plus LAG_LIMIT while the lanes are stopped. The late reading opens none past the lowest
    // watermark, or past the newest record seen in the stream, until the readout is current again, since a
    // region with records waiting may stop anywhere above the watermark. Outcomes of the replay replace those
    // of the run.
    function void hold_replay(longint stop_from, longint stop_to, longint free_from, int watermark_low,
                              int watermark_high);
      region_timeline first[REGIONS];
      region_timeline last[REGIONS];
      int index;
      int decoded;
      int taken;
      int region;
      longint time_of;
      longint end_time;

      if (event_time.size() == 0) return;
      for (int k = 0; k < REGIONS; k++) begin
        first[k] = new(0, 16);
        last[k] = new(1, 16);
        first[k].reset(16, epoch_base);
        last[k].reset(16, epoch_base);
      end
      index = 0;
      decoded = 0;
      taken = watermark_low;
      end_time = now;
      for (time_of = event_time[0]; time_of <= end_time; time_of++) begin
        while (index < event_time.size() && event_time[index] <= time_of) begin
          case (event_kind[index])
            0: for (int k = 0; k < REGIONS; k++) begin
              first[k].strobe(time_of, event_value[index]);
              last[k].strobe(time_of, event_value[index]);
            end
            1: begin
              region = event_hit[index].region();
              first[region].hit(time_of, event_hit[index]);
              last[region].hit(time_of, event_hit[index]);
            end
            default: for (int k = 0; k < REGIONS; k++) begin
              first[k].window = event_value[index];
              last[k].window = event_value[index];
            end
          endcase
          index++;
        end
        while (decoded < delivered.size() && delivered[decoded].cycle <= time_of) begin
          if (delivered[decoded].abs_ts - 1 > taken) taken = delivered[decoded].abs_ts - 1;
          decoded++;
        end
        for (int k = 0; k < REGIONS; k++) begin
          if (time_of == free_from) last[k].catch_up(time_of);
          first[k].limited = time_of >= stop_from && time_of < stop_to;
          first[k].limit = watermark_high + LAG_LIMIT;
          last[k].limited = time_of >= stop_from && time_of < free_from;
          last[k].limit = taken + 1;
          first[k].step(time_of);
          last[k].step(time_of);
        end
      end
    endfunction

    function longint distance(longint a, longint b);
      return a > b ? a - b : b - a;
    endfunction

    // A decoded record: every hit in it must be one that was sent and not yet seen.
    function void deliver(record_item record, int abs_hint);
      int key;
      int found;
      int m;
      int row;
      int col;
      int pair;
      hit_item item;
      hit_list list;
      int abs_ts;

      abs_ts = -1;
      pair = record.addr >> 5;
      for (m = 0; m < 16; m++) begin
        if (!record.map[m]) continue;
        row = (record.addr & 31) * 8 + m / 2;
        col = m % 2;
        key = (((pair * 256 + row) * 2 + col) << 12) | record.ts;
        found = -1;
        if (by_key.exists(key)) begin
          list = by_key[key];
          foreach (list.ids[i]) begin
            item = hits[list.ids[i]];
            if (!item.delivered && !item.lost_reset && item.epoch == epoch) begin
              if (found < 0) found = item.id;
              else if (order_valid && distance(item.abs_ts, last_abs) < distance(hits[found].abs_ts, last_abs))
                found = item.id;
            end
          end
        end
        if (found < 0) begin
          log::error($sformatf("record holds a hit that was never sent or was already seen (row %0d col %0d): %s",
                               row, col, record.show()));
          continue;
        end
        item = hits[found];
        item.delivered = 1;
        item.record_seq = record.seq;
        if (record.tot_of(m) != item.tot)
          log::error($sformatf("ToT %0d where %0d was sent for %s", record.tot_of(m), item.tot, item.show()));
        if (item.eligible == 0) log::error($sformatf("discarded hit delivered: %s", item.show()));
        if (abs_ts >= 0 && item.abs_ts != abs_ts)
          log::error($sformatf("record combines hits of crossings %0d and %0d: %s", abs_ts, item.abs_ts, record.show()));
        if (order_valid && item.abs_ts <= last_abs - 2048)
          log::error($sformatf("hit of crossing %0d comes out after a record of crossing %0d: %s", item.abs_ts, last_abs,
                               item.show()));
        if (abs_ts < 0) abs_ts = item.abs_ts;
      end
      if (abs_ts < 0) abs_ts = abs_hint;
      record.abs_ts = abs_ts;
      if (order_valid) begin
        if (abs_ts < last_abs)
          log::error($sformatf("record out of timestamp order (BX %0d after BX %0d): %s", abs_ts, last_abs, record.show()));
        else if (abs_ts == last_abs && record.region() < last_region)
          log::error($sformatf("region %0d after region %0d within BX %0d: %s", record.region(), last_region, abs_ts,
                               record.show()));
      end
      last_abs = abs_ts;
      last_region = record.region();
      order_valid = 1;
      delivered.push_back(record);
    endfunction

    // Expectation for one hit once its outcomes are known
    function int expectation(hit_item item);
      if (item.lost_reset) return EXPECT_ANY;
      if (item.eligible == 0) return EXPECT_DISCARD;
      if (item.eligible < 0) return EXPECT_ANY_UNCOUNTED;
      if (item.certain_far) return EXPECT_OVERFLOW;
      if (item.sure_overflow) return EXPECT_OVERFLOW;
      if (item.sure_late) return EXPECT_LATE;
      if (item.unsure_zone) return EXPECT_ANY;
      // A reading between the two is as far behind as the early one at least, so the hit is dropped whether
      // it is late there or not.
      if (item.early_outcome != item.late_outcome) begin
        if (item.early_far && item.late_far) return EXPECT_DROP;
        return EXPECT_ANY;
      end
      case (item.early_outcome)
        STORED: return EXPECT_DELIVER;
        DROP_LATE: return EXPECT_LATE;
        DROP_FULL: return EXPECT_ANY;
        PENDING: return EXPECT_ANY;
        default: return EXPECT_OVERFLOW;
      endcase
    endfunction

    // End of a run: per-hit expectations, per-bin record checks, and the drop counters of this epoch.
    function void finish(int overflow_count[REGIONS], int late_count[REGIONS], bit counters_valid,
                         output int lost, output int surprise);
      hit_list groups[longint];
      record_item by_group[longint][$];
      record_item expected[$];
      record_item got[$];
      hit_list members;
      hit_item group_hits[$];
      hit_item stored[$];
      longint group;
      int cores[int];
      int full_count[longint];
      int summary[7];
      int exact_bins;
      int undelivered[REGIONS];
      int certain_late[REGIONS];
      int certain_overflow[REGIONS];
      bit uncounted[REGIONS];
      int stored_or_full;
      bit exact;
      int matched;
      int delivered_count;
      int region;
      record_item record;

      lost = 0;
      surprise = 0;
      exact_bins = 0;
      for (int k = 0; k < REGIONS; k++) begin
        undelivered[k] = 0;
        certain_late[k] = 0;
        certain_overflow[k] = 0;
        uncounted[k] = 0;
      end

      // bins given more hits than they hold
      foreach (hits[i]) begin
        if (!hits[i].accepted || hits[i].eligible == 0) continue;
        if (hits[i].early_outcome == STORED || hits[i].early_outcome == DROP_FULL ||
            hits[i].late_outcome == STORED || hits[i].late_outcome == DROP_FULL) begin
          group = longint'(hits[i].abs_ts) * REGIONS + hits[i].region();
          if (!full_count.exists(group)) full_count[group] = 0;
          full_count[group]++;
        end
      end

      // per hit
      foreach (hits[i]) begin
        if (!hits[i].accepted) continue;
        hits[i].outlook = expectation(hits[i]);
        group = longint'(hits[i].abs_ts) * REGIONS + hits[i].region();
        if (hits[i].outlook == EXPECT_DELIVER && full_count.exists(group) && full_count[group] > BIN_HITS)
          hits[i].outlook = EXPECT_ANY;
        case (hits[i].outlook)
          EXPECT_DELIVER: if (!hits[i].delivered) begin
            lost++;
            log::error($sformatf("hit lost: %s", hits[i].show()));
          end
          EXPECT_LATE, EXPECT_OVERFLOW, EXPECT_DISCARD, EXPECT_DROP: if (hits[i].delivered) begin
            surprise++;
            log::error($sformatf("hit delivered although the model drops it (%s): %s",
                                 hits[i].outlook == EXPECT_LATE ? "late" :
                                 hits[i].outlook == EXPECT_OVERFLOW ? "overflow" :
                                 hits[i].outlook == EXPECT_DROP ? "late or overflow" : "discarded", hits[i].show()));
          end
          default: ;
        endcase
        if (hits[i].epoch == epoch && hits[i].eligible != 0 && !hits[i].lost_reset) begin
          region = hits[i].region();
          if (!hits[i].delivered) undelivered[region]++;
          if (hits[i].outlook == EXPECT_LATE) certain_late[region]++;
          if (hits[i].outlook == EXPECT_OVERFLOW) certain_overflow[region]++;
          if (hits[i].outlook == EXPECT_ANY_UNCOUNTED) uncounted[region] = 1;
        end
        if (hits[i].delivered || hits[i].outlook == EXPECT_DELIVER || hits[i].outlook == EXPECT_ANY) begin
          group = longint'(hits[i].abs_ts) * REGIONS + hits[i].region();
          if (!groups.exists(group)) groups[group] = new();
          groups[group].ids.push_back(i);
        end
      end

      foreach (delivered[i]) begin
        group = longint'(delivered[i].abs_ts) * REGIONS + delivered[i].region();
        by_group[group].push_back(delivered[i]);
      end

      // per bin
      foreach (groups[g]) begin
        group_hits.delete();
        stored.delete();
        cores.delete();
        stored_or_full = 0;
        delivered_count = 0;
        members = groups[g];
        foreach (members.ids[j]) group_hits.push_back(hits[members.ids[j]]);
        group_hits.sort() with (item.accept_cycle);
        foreach (group_hits[j]) begin
          if (group_hits[j].early_outcome == STORED || group_hits[j].early_outcome == DROP_FULL) stored_or_full++;
          if (group_hits[j].delivered) delivered_count++;
          if (group_hits[j].delivered) begin
            stored.push_back(group_hits[j]);
            cores[core_address(group_hits[j].pair, group_hits[j].row)] = 1;
          end
        end

        // a full bin keeps exactly sixteen of its hits
        if (delivered_count > BIN_HITS)
          log::error($sformatf("bin of BX %0d region %0d gave %0d hits, more than %0d", g / REGIONS, g % REGIONS,
                               delivered_count, BIN_HITS));
        if (stored_or_full > BIN_HITS) begin
          if (delivered_count < BIN_HITS && all_full_only(group_hits))
            log::error($sformatf("bin of BX %0d region %0d gave %0d hits of %0d, expected %0d", g / REGIONS, g % REGIONS,
                                 delivered_count, stored_or_full, BIN_HITS));
        end

        // records of the bin, by the clusterer's rule on the delivered hits
        if (!by_group.exists(g)) continue;
        got = by_group[g];
        expected.delete();
        cluster_bin(stored, expected);
        exact = cores.size() <= OPEN_CORES || order_is_clear(stored);
        if (exact) exact_bins++;
        if (exact) begin
          if (expected.size() != got.size()) begin
            log::error($sformatf("bin of BX %0d region %0d: %0d records where the model gives %0d", g / REGIONS,
                                 g % REGIONS, got.size(), expected.size()));
          end
          else if (cores.size() > OPEN_CORES) begin
            foreach (expected[j]) begin
              if (!expected[j].same(got[j]))
                log::error($sformatf("record %0d of the bin differs: got %s, model %s", j, got[j].show(),
                                     expected[j].show()));
            end
          end
          else begin
            foreach (expected[j]) begin
              matched = -1;
              foreach (got[r]) if (got[r].addr == expected[j].addr) matched = r;
              if (matched < 0) log::error($sformatf("no record for %s", expected[j].show()));
              else if (!expected[j].same(got[matched]))
                log::error($sformatf("record differs: got %s, model %s", got[matched].show(), expected[j].show()));
              else got[matched].first_order = expected[j].first_order;
            end
            check_core_order(got);
          end
        end
        else begin
          foreach (got[r]) begin
            record = got[r];
            if (record.hits != popcount16(record.map) || record.hits == 0)
              log::error($sformatf("record hit count does not match its map: %s", record.show()));
          end
        end
      end

      summary = '{0, 0, 0, 0, 0, 0, 0};
      foreach (hits[i]) if (hits[i].accepted) summary[hits[i].outlook]++;
      log::note($sformatf("model: %0d hits to deliver, %0d late, %0d overflow, %0d late or overflow, %0d discarded, %0d either way, %0d not counted; %0d bins, %0d checked record by record",
                          summary[EXPECT_DELIVER], summary[EXPECT_LATE], summary[EXPECT_OVERFLOW], summary[EXPECT_DROP],
                          summary[EXPECT_DISCARD], summary[EXPECT_ANY], summary[EXPECT_ANY_UNCOUNTED], groups.size(),
                          exact_bins));

      // drop counters
      if (counters_valid) begin
        log::note($sformatf("counters: OVF %p LATE %p", overflow_count, late_count));
        for (int k = 0; k < REGIONS; k++) begin
          // Each count stops at COUNT_FULL and is exact below it, so the two add up to the hits not delivered
          // unless one of them is full, and a full one stands for at least COUNT_FULL drops.
          if (certain_late[k] > COUNT_FULL) certain_late[k] = COUNT_FULL;
          if (certain_overflow[k] > COUNT_FULL) certain_overflow[k] = COUNT_FULL;
          if (!uncounted[k] && overflow_count[k] < COUNT_FULL && late_count[k] < COUNT_FULL &&
              overflow_count[k] + late_count[k] != undelivered[k])
            log::error($sformatf("region %0d: OVF %0d + LATE %0d below saturation, but %0d hits were not delivered", k,
                                 overflow_count[k], late_count[k], undelivered[k]));
          if (!uncounted[k] && overflow_count[k] == COUNT_FULL && undelivered[k] - late_count[k] < COUNT_FULL)
            log::error($sformatf("region %0d: OVF saturated with LATE %0d, but only %0d hits were not delivered", k,
                                 late_count[k], undelivered[k]));
          if (!uncounted[k] && late_count[k] == COUNT_FULL && undelivered[k] - overflow_count[k] < COUNT_FULL)
            log::error($sformatf("region %0d: LATE saturated with OVF %0d, but only %0d hits were not delivered", k,
                                 overflow_count[k], undelivered[k]));
          if (overflow_count[k] < COUNT_FULL && late_count[k] < COUNT_FULL)
          if (!uncounted[k] && ((overflow_count[k] + late_count[k]) & 16'hffff) != (undelivered[k] & 16'hffff))
            log::error($sformatf("region %0d: OVF %0d + LATE %0d, but %0d hits were not delivered", k,
                                 overflow_count[k], late_count[k], undelivered[k]));
          if (uncounted[k] && overflow_count[k] + late_count[k] > undelivered[k])
            log::error($sformatf("region %0d: OVF %0d + LATE %0d, more than the %0d hits not delivered", k,
                                 overflow_count[k], late_count[k], undelivered[k]));
          if (late_count[k] < certain_late[k])
            log::error($sformatf("region %0d: LATE %0d, the model has at least %0d", k, late_count[k], certain_late[k]));
          if (overflow_count[k] < certain_overflow[k])
            log::error($sformatf("region %0d: OVF %0d, the model has at least %0d", k, overflow_count[k],
                                 certain_overflow[k]));
        end
      end
    endfunction

    // A bin whose only doubt is which hits the full bin kept
    function bit all_full_only(hit_item group_hits[$]);
      foreach (group_hits[j]) begin
        if (group_hits[j].lost_reset || group_hits[j].unsure_zone || group_hits[j].eligible != 1) return 0;
        if (group_hits[j].early_outcome != group_hits[j].late_outcome) return 0;
      end
      return 1;
    endfunction

    // The writer takes one hit a cycle, so hits of a region accepted in cycles at least three apart are stored
    // in acceptance order.
    function bit order_is_clear(hit_item stored[$]);
      for (int j = 1; j < stored.size(); j++) begin
        if (stored[j].accept_cycle - stored[j - 1].accept_cycle < 3) return 0;
      end
      return 1;
    endfunction

    // Records of one bin leave in the order in which their cores were opened.
    function void check_core_order(record_item records[$]);
      for (int j = 1; j < records.size(); j++) begin
        for (int i = 0; i < j; i++) begin
          if (records[i].first_order - records[j].first_order >= 3)
            log::error($sformatf("record opened at cycle %0d leaves after one opened at cycle %0d: %s",
                                 records[j].first_order, records[i].first_order, records[j].show()));
        end
      end
    endfunction
  endclass

  // MODEL SELF-CHECK
  function automatic int tree_nodes(bit [15:0] map);
    int count;
    count = 0;
    for (int size = 16; size >= 2; size /= 2) begin
      for (int low = 0; low < 16; low += size) begin
        if (((map >> low) & ((17'd1 << size) - 17'd1)) != 0) count++;
      end
    end
    return count;
  endfunction

  function automatic void expect_code(bit [15:0] map, string bits);
    bit [29:0] code;
    int length;
    string text;
    encode_map(map, code, length);
    text = "";
    for (int i = 0; i < length; i++) text = {text, code[29 - i] ? "1" : "0"};
    if (text != bits) log::error($sformatf("model: map %04h codes as %s, expected %s", map, text, bits));
  endfunction

  function automatic void self_check();
    bit [29:0] code;
    int length;
    bit [15:0] back;
    int back_length;
    int status;
    int errors_before;
    stream_writer writer;
    stream_reader reader;
    record_item sent [$];
    record_item record;
    int tots [16];
    int lane_enable;
    int lane;
    int lanes [$];
    bit [63:0] lane_blocks [LANES][$];
    hit_item hits [$];
    hit_item item;
    record_item records [$];
    region_timeline timeline;
    int ts;

    errors_before = log::errors;

    // every map codes and decodes back, with two bits per non-empty node
    for (int value = 1; value < 65536; value++) begin
      encode_map(value, code, length);
      status = decode_map(code, 30, back, back_length);
      if (status != 0 || back != value || back_length != length)
        log::error($sformatf("model: map %04h does not decode back (%0d, %04h)", value, status, back));
      if (length != 2 * tree_nodes(value)) log::error($sformatf("model: map %04h has code length %0d", value, length));
      if (decode_map(code, length - 2, back, back_length) != 1)
        log::error($sformatf("model: map %04h decodes from a cut code", value));
    end
    expect_code(16'h0001, "10101010");
    expect_code(16'h8000, "01010101");
    expect_code(16'h0003, "10101011");
    expect_code(16'h0101, "11101010101010");
    expect_code(16'hffff, "111111111111111111111111111111");
    code = '0;
    if (decode_map(code, 30, back, back_length) != 2) log::error("model: an all-zero code decodes");

    // records through the framer model and back over random lane sets
    for (int trial = 0; trial < 40; trial++) begin
      writer = new();
      reader = new();
      sent.delete();
      lane_enable = 1 + $urandom % 15;
      reader.reset(lane_enable);
      ts = $urandom % 4096;
      for (int i = 0; i < 60; i++) begin
        record = new();
        if ($urandom % 3 == 0) ts = (ts + 1 + $urandom % 3) & 12'hfff;
        record.ts = ts;
        record.addr = $urandom % 2048;
        record.map = ($urandom % 4 == 0) ? 16'hffff : 16'd1 << ($urandom % 16);
        if ($urandom % 2) record.map = record.map | ($urandom & 16'hffff);
        for (int m = 0; m < 16; m++) tots[m] = $urandom % 16;
        record.set_tots(tots);
        writer.add_record(record);
        sent.push_back(record);
        if ($urandom % 5 == 0) writer.flush();
      end
      writer.flush();
      lane = 0;
      while (!lane_enable[lane]) lane++;
      foreach (writer.blocks[b]) begin
        lane_blocks[lane].push_back(writer.blocks[b]);
        lane = reader.following_lane(lane);
      end
      while (lane_blocks[0].size() + lane_blocks[1].size() + lane_blocks[2].size() + lane_blocks[3].size() > 0) begin
        lane = $urandom % LANES;
        if (lane_blocks[lane].size() == 0) continue;
        reader.take(lane, {2'b01, lane_blocks[lane].pop_front()});
        if ($urandom % 2) reader.take(lane, {2'b10, 64'd0});
        reader.service();
      end
      if (reader.records.size() != sent.size())
        log::error($sformatf("model: %0d records read back of %0d", reader.records.size(), sent.size()));
      foreach (sent[i]) begin
        if (i < reader.records.size() && !sent[i].same(reader.records[i]))
          log::error($sformatf("model: record %0d reads back as %s, sent %s", i, reader.records[i].show(), sent[i].show()));
      end
      if (reader.available() != 0) log::error("model: bits left after reading back");
    end

    // one core more than OPEN_CORES and a repeat of the first: the first two cores leave early, the first twice
    hits.delete();
    for (int i = 0; i <= OPEN_CORES + 1; i++) begin
      if (i <= OPEN_CORES) item = new(i, 40 + i % 8, 8 * i + 1, 0, 3, 100);
      else item = new(i, 40, 5, 1, 5, 100);
      item.accept_cycle = 3 * i;
      hits.push_back(item);
    end
    cluster_bin(hits, records);
    if (records.size() != OPEN_CORES + 2) log::error($sformatf("model: open-core eviction gives %0d records", records.size()));
    else begin
      if (records[0].addr != core_address(40, 1) || records[0].map != 16'h0004)
        log::error($sformatf("model: first evicted record %s", records[0].show()));
      if (records[1].addr != core_address(41, 9)) log::error($sformatf("model: second evicted record %s", records[1].show()));
      if (records[OPEN_CORES + 1].addr != core_address(40, 5) || records[OPEN_CORES + 1].map != 16'h0800)
        log::error($sformatf("model: last record %s", records[OPEN_CORES + 1].show()));
    end

    // late rule 1 and 2086 BX before rd_ts, at rd_ts, and a fresh hit in a region 2394 BX behind
    timeline = new(0, 16);
    timeline.bx = 2620;
    timeline.rd_ts = 2606;
    item = new(0, 19, 0, 0, 0, 520);
    if (timeline.write(item) != DROP_LATE) log::error("model: a hit 2086 BX before rd_ts is not late");
    item = new(1, 19, 1, 0, 0, 2605);
    if (timeline.write(item) != DROP_LATE) log::error("model: a hit 1 BX before rd_ts is not late");
    item = new(2, 19, 2, 0, 0, 2606);
    if (timeline.write(item) != STORED) log::error("model: a hit for bin rd_ts is not stored");
    timeline.bx = 5000;
    item = new(3, 19, 3, 0, 0, 4999);
    if (timeline.write(item) != DROP_LAG) log::error("model: a fresh hit in a region 2394 BX behind is not overflow");

    if (log::errors != errors_before) log::error("model self-check failed");
  endfunction

endpackage
