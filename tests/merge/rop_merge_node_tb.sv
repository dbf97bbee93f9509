`timescale 1ns/1ps

module rop_merge_node_tb;

  import rop_pkg::*;

  localparam real HALF_PERIOD = 4.1665;
  localparam real TIME_LIMIT = 2000000.0;
  localparam int ADDR_W = CORE_KEY_W;  // as at the partition
  localparam int CASES = 5;
  localparam int NUMBER_W = 14;  // record number in the upper bits of the map
  localparam int RECORDS = 1 << NUMBER_W;
  localparam int RANDOM_RECORDS = 6000;
  localparam int GRACE = 32;  // edges past the bound before a record counts as lost
  localparam int HOLD_LIMIT = 1024;  // the framer's hold limit past its watermark
  localparam int DEFAULT_SEED = 1;
  localparam logic [TS_W-1:0] NOTHING_TAKEN = '1;
  localparam int PAYLOAD_W = TS_W + ADDR_W + 1 + MAP_W + MAP_LEN_W + REC_TOT_W + REC_HITS_W;  // output record
  localparam int OUTPUTS_W = 1 + PAYLOAD_W + TS_W + 1;

  // CLOCK AND PORTS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [1:0]            in_valid = '0;
  logic [1:0]            in_ready;
  int                    in_number [2] = '{default: 0};
  logic [TS_W-1:0]       in_ts [2] = '{default: '0};
  logic [ADDR_W-1:0]     in_addr [2] = '{default: '0};
  logic [MAP_W-1:0]      in_map [2] = '{default: '0};
  logic [MAP_LEN_W-1:0]  in_map_len [2] = '{default: '0};
  logic [REC_TOT_W-1:0]  in_tot [2] = '{default: '0};
  logic [REC_HITS_W-1:0] in_hits [2] = '{default: '0};
  logic [TS_W-1:0]       in_done_ts [2] = '{default: NOTHING_TAKEN};
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [TS_W-1:0]       out_ts;
  logic [ADDR_W:0]       out_addr;
  logic [MAP_W-1:0]      out_map;
  logic [MAP_LEN_W-1:0]  out_map_len;
  logic [REC_TOT_W-1:0]  out_tot;
  logic [REC_HITS_W-1:0] out_hits;
  logic [TS_W-1:0]       out_done_ts;
  logic                  empty;

  always #(HALF_PERIOD) clk = ~clk;

  rop_merge_node #(
    .ADDR_W (ADDR_W)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .a_valid     (in_valid[0]),
    .a_ready     (in_ready[0]),
    .a_ts        (in_ts[0]),
    .a_addr      (in_addr[0]),
    .a_map       (in_map[0]),
    .a_map_len   (in_map_len[0]),
    .a_tot       (in_tot[0]),
    .a_hits      (in_hits[0]),
    .a_done_ts   (in_done_ts[0]),
    .b_valid     (in_valid[1]),
    .b_ready     (in_ready[1]),
    .b_ts        (in_ts[1]),
    .b_addr      (in_addr[1]),
    .b_map       (in_map[1]),
    .b_map_len   (in_map_len[1]),
    .b_tot       (in_tot[1]),
    .b_hits      (in_hits[1]),
    .b_done_ts   (in_done_ts[1]),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_ts      (out_ts),
    .out_addr    (out_addr),
    .out_map     (out_map),
    .out_map_len (out_map_len),
    .out_tot     (out_tot),
    .out_hits    (out_hits),
    .out_done_ts (out_done_ts),
    .empty       (empty)
  );

  // TIMESTAMP ORDER
  // first is older than second when (second - first) mod 4096 is 1 to 2047
  function automatic bit older(input logic [TS_W-1:0] first, input logic [TS_W-1:0] second);
    logic [TS_W-1:0] distance;
    distance = second - first;
    return distance >= 1 && distance <= (1 << (TS_W - 1)) - 1;
  endfunction

  function automatic logic [TS_W-1:0] older_of(input logic [TS_W-1:0] first, input logic [TS_W-1:0] second);
    return older(second, first) ? second : first;
  endfunction

  // RECORD CONTENTS
  // The upper bits of the map hold the record number, and every other field is drawn from it, so
  // every record of the run has a payload of its own.
  function automatic logic [31:0] mix(input int number, input int salt);
    logic [31:0] value;
    value = (number + 1) * 32'h9e3779b1 + salt * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'hc2b2ae35;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [ADDR_W-1:0] addr_of(input int number);
    return ADDR_W'(mix(number, 4));
  endfunction

  function automatic logic [MAP_W-1:0] map_of(input int number);
    return {NUMBER_W'(number), (MAP_W - NUMBER_W)'(mix(number, 1))};
  endfunction

  function automatic int number_of(input logic [MAP_W-1:0] map);
    return int'(map[MAP_W-1 -: NUMBER_W]);
  endfunction

  function automatic logic [MAP_LEN_W-1:0] map_len_of(input int number);
    return MAP_LEN_W'(8 + number % 23);
  endfunction

  function automatic logic [REC_TOT_W-1:0] tot_of(input int number);
    return {mix(number, 2), mix(number, 3)};
  endfunction

  function automatic logic [REC_HITS_W-1:0] hits_of(input int number);
    return REC_HITS_W'(1 + number % 16);
  endfunction

  // SCOREBOARD
  logic [TS_W-1:0] record_ts [RECORDS];
  int              record_side [RECORDS];
  int              record_case [RECORDS];
  bit              record_sent [RECORDS];
  bit              record_taken [RECORDS];
  int              next_record = 0;
  int              pending = 0;
  int              taken = 0;
  int              current_case = 0;
  string           case_name = "reset";
  int              case_failures = 0;
  int              failed_cases = 0;
  int              printed [string];
  bit              previous_valid = 1'b0;
  logic [TS_W-1:0] previous_ts;
  logic [TS_W-1:0] newest_done_ts = NOTHING_TAKEN;
  int              drain_records = 0;
  int              drain_edges = 0;

  // Two lines of each kind per case are printed, the rest only counted.
  function automatic void fail(input string check, input string text);
    case_failures++;
    if (!printed.exists(check)) printed[check] = 0;
    if (printed[check] < 2) $display("MERGE NODE FAIL %s %s: %s", case_name, check, text);
    printed[check]++;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int number = 0; number < next_record; number++) begin
      if (record_case[number] == current_case && record_sent[number] && !record_taken[number]) count++;
    end
    return count;
  endfunction

  // PORT MODEL
  // What the node holds, seen at its ports only. waiting keeps the records that each input has
  // taken and that have not yet entered the output register, in the order taken. The front of an
  // input is the first of them: its head, or a record taken in this very edge into an empty
  // buffer, which competes at once. The node loads the output register on every edge on which it
  // is empty or taken and a front qualifies: with two fronts the older goes (input 0 on equal
  // timestamps), and a lone front goes once the other input's watermark, as sampled on the edge
  // before, is not older than it.
  int                   waiting [2][$];
  int                   held_records = 0;     // taken at the inputs and not yet out
  int                   due = -1;             // record that the edge must load, or -1
  bit                   output_free = 1'b1;   // output register empty or taken on that edge
  logic [PAYLOAD_W-1:0] held_record;          // while not taken
  logic [TS_W-1:0]      registered_done [2] = '{default: NOTHING_TAKEN};
  int                   reset_edges = 0;
  bit [1:0]             taken_at_edge = '0;   // for the random drivers

  // Random run figures, all counted at the ports
  int              equal_fronts = 0;
  int              released_alone = 0;
  int              both_refused = 0;
  int              held_back = 0;
  int              edges_in_run = 0;

  // Outputs 1 ns after an edge, to show that none moves between edges
  logic [1:0]           settled_ready;
  logic [OUTPUTS_W-1:0] settled_outputs;
  bit                   settled_known = 1'b0;

  function automatic logic [OUTPUTS_W-1:0] outputs();
    return {out_valid, out_ts, out_addr, out_map, out_map_len, out_tot, out_hits, out_done_ts, empty};
  endfunction

  always @(posedge clk) begin
    #1;
    settled_ready = in_ready;
    settled_outputs = outputs();
    settled_known = rst_n === 1'b1;
  end

  // The load of the edge before, judged from the output register now.
  function automatic void check_load();
    int loaded;
    int side;
    int position;

    loaded = out_valid === 1'b1 && !$isunknown(out_map) ? number_of(out_map) : -1;
    if (out_valid !== 1'b1) begin
      if (due >= 0) begin
        fail("bound", $sformatf("record %0d (ts %0d, input %0d) was due on the edge before and the output %s",
                                due, record_ts[due], record_side[due], "register stayed empty"));
      end
      return;
    end
    if (loaded < 0 || loaded >= next_record) return;  // reported as it leaves

    side = record_side[loaded];
    position = -1;
    for (int index = 0; index < waiting[side].size(); index++) begin
      if (waiting[side][index] == loaded) position = index;
    end
    if (position < 0) return;  // reported as it leaves

    if (position > 0) begin
      fail("order", $sformatf("record %0d (ts %0d) entered the output register ahead of record %0d of input %0d",
                              loaded, record_ts[loaded], waiting[side][0], side));
    end else if (due < 0) begin
      fail("release", $sformatf("record %0d (ts %0d, input %0d) entered the output register with the other %s %0d",
                                loaded, record_ts[loaded], side, "watermark at", registered_done[1 - side]));
    end else if (loaded != due) begin
      if (record_ts[loaded] == record_ts[due]) begin
        fail("tie", $sformatf("record %0d of input 1 went ahead of record %0d of input 0, both ts %0d", loaded, due,
                              record_ts[due]));
      end else begin
        fail("order", $sformatf("record %0d (ts %0d) went ahead of the older front record %0d (ts %0d)", loaded,
                                record_ts[loaded], due, record_ts[due]));
      end
    end
    waiting[side].delete(position);
  endfunction

  // MONITOR
  // Samples on the rising edge, before the edge's own updates. The bench drives on the falling edge.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin

      // The first edge of the run clears the node, so empty is judged from the second.
      if (reset_edges > 0 && empty !== 1'b1) fail("empty", $sformatf("empty %b during reset", empty));
      reset_edges++;
      waiting[0].delete();
      waiting[1].delete();
      held_records = 0;
      due = -1;
      output_free = 1'b1;
      registered_done = '{default: NOTHING_TAKEN};
      done_count = -1;

    end else if (current_case > 0) begin
      reset_edges = 0;
      edges_in_run++;

      // Registered outputs
      if (settled_known && in_ready !== settled_ready) begin
        fail("registered", $sformatf("a_ready/b_ready went from %b to %b between edges", settled_ready, in_ready));
      end
      if (settled_known && outputs() !== settled_outputs) begin
        fail("registered", "an output of the node changed between edges");
      end

      // Output held until taken, else the load of the edge before
      if (!output_free) begin
        if (out_valid !== 1'b1 || {out_ts, out_addr, out_map, out_map_len, out_tot, out_hits} !== held_record) begin
          fail("handshake", $sformatf("the output record changed or fell before out_ready took it (%s %b ts %0d)",
                                      "out_valid", out_valid, out_ts));
        end
      end else begin
        check_load();
      end

      // Empty exactly when nothing is held
      if (empty !== (held_records == 0)) begin
        fail("empty", $sformatf("empty %b while the node holds %0d records", empty, held_records));
      end

      // Node watermark
      done_count = done_count + int'(signed'(out_done_ts - TS_W'(done_count)));
      if ($isunknown(out_done_ts)) begin
        fail("watermark", "out_done_ts is unknown");
      end else if (older(newest_done_ts, out_done_ts)) begin
        newest_done_ts = out_done_ts;
      end

      // Once the watermark has reached the last record out, the watermark check below orders the
      // next one. The half-range compare cannot order two records apart by more than 2047 BX, as
      // after a long idle stretch, but a record and the watermark are never that far apart.
      if (previous_valid && !older(newest_done_ts, previous_ts)) previous_valid = 1'b0;

      // Records into the node
      for (int side = 0; side < 2; side++) begin
        if (in_valid[side] && in_ready[side] === 1'b1) begin
          record_sent[in_number[side]] = 1'b1;
          pending--;
          held_records++;
          waiting[side].push_back(in_number[side]);
          taken_at_edge[side] = 1'b1;
        end
      end
      if (in_valid == 2'b11 && in_ready === 2'b00) both_refused++;

      // Records out of the node
      if (out_valid === 1'b1 && out_ready) begin
        int number;
        number = number_of(out_map);
        held_records--;
        if ($isunknown({out_ts, out_addr, out_map, out_map_len, out_tot, out_hits}) || number >= next_record
            || !record_sent[number] || record_case[number] != current_case
            || out_ts !== record_ts[number] || out_addr !== {record_side[number][0], addr_of(number)}
            || out_map !== map_of(number) || out_map_len !== map_len_of(number)
            || out_tot !== tot_of(number) || out_hits !== hits_of(number)) begin
          fail("unknown", $sformatf("ts %0d addr 0x%0h map 0x%0h matches no record sent in this case", out_ts, out_addr,
                                    out_map));
        end else if (record_taken[number]) begin
          fail("duplicated", $sformatf("record %0d (ts %0d, input %0d) left twice", number, out_ts,
                                       record_side[number]));
        end else begin
          record_taken[number] = 1'b1;
          taken++;
          if (previous_valid && older(out_ts, previous_ts)) begin
            fail("order", $sformatf("record %0d with ts %0d left after ts %0d", number, out_ts, previous_ts));
          end
          if (!older(newest_done_ts, out_ts)) begin
            fail("watermark", $sformatf("record %0d with ts %0d left after out_done_ts showed %0d", number, out_ts,
                                        newest_done_ts));
          end
          previous_ts = out_ts;
          previous_valid = 1'b1;
        end
      end
      if (out_valid === 1'b1 && !out_ready) held_back++;

      // What this edge must load
      output_free = out_valid !== 1'b1 || out_ready;
      held_record = {out_ts, out_addr, out_map, out_map_len, out_tot, out_hits};
      due = -1;
      if (output_free) begin
        int front [2];
        for (int side = 0; side < 2; side++) front[side] = waiting[side].size() > 0 ? waiting[side][0] : -1;
        if (front[0] >= 0 && front[1] >= 0) begin
          due = older(record_ts[front[1]], record_ts[front[0]]) ? front[1] : front[0];
          if (record_ts[front[0]] == record_ts[front[1]]) equal_fronts++;
        end else if (front[0] >= 0) begin
          if (!older(registered_done[1], record_ts[front[0]])) begin
            due = front[0];
            released_alone++;
          end
        end else if (front[1] >= 0) begin
          if (!older(registered_done[0], record_ts[front[1]])) begin
            due = front[1];
            released_alone++;
          end
        end
      end
      registered_done = in_done_ts;
    end
  end

  // STEPS

  task automatic step(input int edges);
    repeat (edges) @(negedge clk);
  endtask

  // Reset, both input watermarks at 4095, and two edges for the ready registers to rise.
  task automatic begin_case(input int number, input logic ready_level, input string name = "");
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = '0;
    in_done_ts = '{default: NOTHING_TAKEN};
    out_ready = ready_level;
    current_case = number;
    case_name = name == "" ? $sformatf("case %0d", number) : name;
    case_failures = 0;
    printed.delete();
    previous_valid = 1'b0;
    newest_done_ts = NOTHING_TAKEN;
    pending = 0;
    step(2);
    rst_n = 1'b1;
    step(2);
  endtask

  function automatic int new_record(input int side, input logic [TS_W-1:0] ts);
    int number;
    number = next_record++;
    if (number >= RECORDS) $fatal(1, "MERGE NODE FAIL more than %0d records", RECORDS);
    record_ts[number] = ts;
    record_side[number] = side;
    record_case[number] = current_case;
    record_sent[number] = 1'b0;
    record_taken[number] = 1'b0;
    return number;
  endfunction

  function automatic void offer(input int side, input int number);
    pending++;
    in_valid[side] = 1'b1;
    in_number[side] = number;
    in_ts[side] = record_ts[number];
    in_addr[side] = addr_of(number);
    in_map[side] = map_of(number);
    in_map_len[side] = map_len_of(number);
    in_tot[side] = tot_of(number);
    in_hits[side] = hits_of(number);
  endfunction

  // One record offered at one input until an edge takes it. A bound of 0 means that the input
  // has a free entry and must take the record on the first edge.
  task automatic send(input int side, input logic [TS_W-1:0] ts, input int bound = 0);
    int number;
    number = new_record(side, ts);
    offer(side, number);

    for (int waited = 0; ; waited++) begin
      if (in_ready[side] === 1'b1) begin
        @(negedge clk);
        in_valid[side] = 1'b0;
        return;
      end
      if (waited == bound) begin
        fail("bound", $sformatf("record %0d (ts %0d) at input %0d not taken within %0d edges", number, ts, side,
                                bound));
        in_valid[side] = 1'b0;
        pending--;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic send_both(input logic [TS_W-1:0] a_ts, input logic [TS_W-1:0] b_ts);
    fork
      send(0, a_ts);
      send(1, b_ts);
    join
  endtask

  // DRAIN
  // Both input watermarks take their final values and out_ready rises. The k-th record must leave
  // by the (k + 2)-th edge: one edge registers the input watermarks, one loads the output register,
  // then one record leaves per edge. Two edges after the drain start or the last record, whichever
  // is later, the node watermark must equal the older input watermark (input register, then
  // watermark register). Nothing may leave in the four edges after that.
  task automatic drain(input logic [TS_W-1:0] a_final, input logic [TS_W-1:0] b_final);
    int expected;
    int start;
    bit late;
    logic [TS_W-1:0] final_done_ts;

    in_done_ts[0] = a_final;
    in_done_ts[1] = b_final;
    out_ready = 1'b1;
    expected = outstanding() + pending;
    start = taken;
    late = 1'b0;

    drain_records = expected;
    drain_edges = 0;
    for (int edges = 1; taken - start < expected && edges <= expected + 2 + GRACE; edges++) begin
      @(negedge clk);
      drain_edges = edges;
      if (!late && taken - start < (expected < edges - 2 ? expected : edges - 2)) begin
        late = 1'b1;
        fail("bound", $sformatf("%0d of %0d records out by edge %0d of the drain, bound k + 2", taken - start,
                                expected, edges));
      end
    end

    for (int number = 0; number < next_record; number++) begin
      if (record_case[number] == current_case && record_sent[number] && !record_taken[number]) begin
        fail("lost", $sformatf("record %0d (ts %0d, input %0d) never left", number, record_ts[number],
                               record_side[number]));
      end
    end
    if (pending > 0) fail("bound", $sformatf("%0d records still not taken at the inputs", pending));

    step(2);
    final_done_ts = older_of(a_final, b_final);
    if (out_done_ts !== final_done_ts) begin
      fail("watermark progress", $sformatf("out_done_ts %0d after the drain, expected %0d", out_done_ts,
                                           final_done_ts));
    end
    step(4);
  endtask

  task automatic end_case(input string summary);
    if (case_failures == 0) begin
      if (drain_records > 0) begin
        $display("MERGE NODE %s PASS: %s, drained %0d in %0d edges, bound %0d", case_name, summary,
                 drain_records, drain_edges, drain_records + 2);
      end else begin
        $display("MERGE NODE %s PASS: %s", case_name, summary);
      end
    end else begin
      failed_cases++;
      $display("MERGE NODE %s FAIL: %0d failed checks", case_name, case_failures);
    end
  endtask

  // CASE 1
  // Heads compare first. Input 0 holds ts 1 and input 1 holds ts 0 with b_done_ts 1, and ts 0
  // must leave first although b's watermark has reached ts 1. Both buffers fill, and a record
  // offered to the full buffer at a must wait.
  task automatic case_heads_compare();
    begin_case(1, 1'b0);
    send(0, 0);              // waits, b_done_ts 4095
    send(1, 0);              // tie, a's ts 0 into the output register
    send(1, 1);              // b's skid entry
    in_done_ts[0] = 0;
    in_done_ts[1] = 1;
    send(0, 1);
    send(0, 1);              // a's skid entry, a_ready falls
    fork
      send(0, 2, 16);        // waits at a's full buffer
    join_none
    step(3);
    drain(1, 2);
    end_case("ts 0 of input 1 ahead of ts 1 of input 0, both buffers full, 6 records in order, each once");
  endtask

  // CASE 2
  // The watermark is held below every record in the node. With ts 0 at a and both done_ts at 0,
  // out_done_ts stays at 4095 until the record is taken. Then ts 1 waits in a's head with b_done_ts
  // at 0, and out_done_ts must read 0 on the second edge after out_ready rises (the take, then the
  // watermark register).
  task automatic case_watermark_held();
    begin_case(2, 1'b0);
    send(0, 0);
    in_done_ts[0] = 0;
    in_done_ts[1] = 0;
    send(0, 1);
    in_done_ts[0] = 1;
    for (int edges = 0; edges < 6; edges++) begin
      if (out_done_ts !== NOTHING_TAKEN) begin
        fail("watermark", $sformatf("out_done_ts %0d while ts 0 is held, expected 4095", out_done_ts));
      end
      step(1);
    end
    if (out_valid !== 1'b1 || out_ts !== 0) fail("bound", "ts 0 not in the output register after 6 edges");

    out_ready = 1'b1;
    step(2);
    if (out_done_ts !== 0) begin
      fail("watermark progress", $sformatf("out_done_ts %0d on the second edge after out_ready rose, expected 0",
                                           out_done_ts));
    end
    step(3);
    drain(1, 1);
    end_case("out_done_ts 4095 while ts 0 is held, 0 two edges after its take, 2 records");
  endtask

  // CASE 3
  // The rule of this counterexample, a hold limit less than half the range past the watermark,
  // lives in the framer and the regions, which this bench does not reach. This case is only a
  // proxy for it at the node: records and watermarks 2047 apart across the wrap from 4095 to 0
  // must still leave in order. a holds ts 951 and b holds ts 3000, which is the older by the
  // half-range compare, then b adds ts 4095 and 0.
  task automatic case_compare_across_wrap();
    begin_case(3, 1'b0);
    in_done_ts = '{2000, 2000};
    step(2);
    in_done_ts = '{2999, 2999};
    step(2);
    in_done_ts[0] = 3000;
    send_both(951, 3000);
    in_done_ts[1] = 3000;
    send(1, 4095);
    send(1, 0);
    step(2);
    drain(951, 951);
    end_case("ts 3000, 4095, 0, 951 in that order across the wrap, 4 records");
  endtask

  // CASE 4
  // The rule of this counterexample, the framer's hold on its watermark, lives in the framer.
  // At the node, a_done_ts
  // 2047 ahead of a record held at b, across the wrap, must still let the b record leave, by the
  // third edge (input register, output register, take).
  task automatic case_watermark_far_ahead();
    begin_case(4, 1'b1);
    in_done_ts = '{2000, 2000};
    step(2);
    in_done_ts = '{2999, 2999};
    step(2);
    send(1, 3000);           // waits, a_done_ts 2999
    step(4);
    drain(951, 3000);
    end_case("ts 3000 at b leaves with a_done_ts 951, node watermark 3000 after it, 1 record");
  endtask

  // CASE 5
  // A record waits while the other input's watermark is one below it, and out_valid rises on the
  // second edge after that watermark reaches it: the watermark register, then the output register.
  // Once from a and once from b.
  task automatic release_on_watermark(input int side, input logic [TS_W-1:0] ts);
    for (int edges = 0; edges < 4; edges++) begin
      step(1);
      if (out_valid !== 1'b0) fail("release", $sformatf("out_valid high while the watermark is one below ts %0d", ts));
    end
    in_done_ts[1 - side] = ts;
    step(1);
    if (out_valid !== 1'b0) begin
      fail("release", $sformatf("out_valid high on the first edge after the watermark of input %0d reached %0d",
                                1 - side, ts));
    end
    step(1);
    if (out_valid !== 1'b1) begin
      fail("release", $sformatf("out_valid still low on the second edge after the watermark of input %0d reached %0d",
                                1 - side, ts));
    end
    step(1);
  endtask

  task automatic case_release_on_watermark();
    begin_case(5, 1'b1);
    in_done_ts = '{99, 99};
    step(2);
    send(0, 100);
    release_on_watermark(0, 100);
    in_done_ts[0] = 100;
    send(1, 101);
    release_on_watermark(1, 101);
    drain(101, 101);
    end_case("released on the second edge after the watermark reached the record, at a and at b, 2 records");
  endtask

  // RANDOM RUN
  // Both inputs carry records over a shared run of timestamps, with random gaps between them,
  // several records of one timestamp at one input and often the same timestamp at both. Each
  // input offers its records in order with random valid gaps and moves its watermark forward at
  // random, never to or past a record that the node has not yet taken. Like the regions under the
  // framer's hold limit, no input offers a record or shows a watermark newer than out_done_ts plus
  // 1024. out_ready follows random phases, from always high to stopped.
  int          seed = DEFAULT_SEED;
  int unsigned random_state [3];
  int          planned [2][$];
  int          inputs_done = 0;
  int          run_span = 0;
  // The drivers count in BX without the wrap, as the true order that the 12 bits stand for.
  int          record_count [RECORDS];
  int          count_end = 0;    // newest record of the run
  int          done_count = -1;  // out_done_ts without the wrap
  int          ready_low = 0;

  // xorshift, one stream for each driver so that the run does not depend on their order
  function automatic int unsigned draw(input int stream, input int unsigned range);
    int unsigned value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return range == 0 ? 0 : value % range;
  endfunction

  // Records per timestamp and input: none 35%, one 35%, two 20%, three 10%.
  // Steps between timestamps: one 80%, 2 to 16 15%, 50 to 1549 5%.
  task automatic plan_random();
    int ts;
    int chance;
    int count;
    int gap;
    int first;

    first = next_record;
    for (int stream = 0; stream < 3; stream++) random_state[stream] = mix(seed, 10 + stream) | 1;
    ts = draw(2, 512);  // within reach of the watermarks after reset
    while (next_record - first < RANDOM_RECORDS) begin
      for (int side = 0; side < 2; side++) begin
        chance = draw(2, 100);
        count = chance < 35 ? 0 : chance < 70 ? 1 : chance < 90 ? 2 : 3;
        repeat (count) begin
          planned[side].push_back(new_record(side, TS_W'(ts)));
          record_count[next_record - 1] = ts;
        end
      end
      chance = draw(2, 100);
      gap = chance < 80 ? 1 : chance < 95 ? 2 + draw(2, 15) : 50 + draw(2, 1500);
      if (count_end < ts) count_end = ts;
      ts = ts + gap;
    end
    run_span = count_end - record_count[first];
  endtask

  task automatic drive_input(input int side);
    int index;
    int gap_percent;
    bit offering;
    int watermark;
    int limit;
    int reach;

    index = 0;
    offering = 1'b0;
    gap_percent = 0;
    watermark = -1;
    for (int cycle = 0; inputs_done < 2; cycle++) begin
      @(negedge clk);
      if (offering && taken_at_edge[side]) begin
        offering = 1'b0;
        in_valid[side] = 1'b0;
        index++;
        if (index == planned[side].size()) inputs_done++;
      end
      taken_at_edge[side] = 1'b0;

      // Valid gaps in phases of 128 cycles: none, 10%, 50% or 90%
      if (cycle % 128 == 0) gap_percent = draw(side, 4) == 0 ? 0 : 10 + 40 * draw(side, 3);
      limit = done_count + HOLD_LIMIT;
      if (!offering && index < planned[side].size() && draw(side, 100) >= gap_percent
          && record_count[planned[side][index]] <= limit) begin
        offer(side, planned[side][index]);
        offering = 1'b1;
      end

      // Watermark up to one below the first record not yet taken, on three edges in four. An input
      // that has sent all its records goes on to the newest timestamp of the run, as an idle region
      // does, so that the other input's records are released.
      reach = index < planned[side].size() ? record_count[planned[side][index]] - 1 : count_end;
      if (reach > limit) reach = limit;
      if (watermark < reach && draw(side, 4) != 0) begin
        watermark = draw(side, 2) == 0 ? reach : watermark + 1 + draw(side, reach - watermark);
        in_done_ts[side] = TS_W'(watermark);
      end
    end
  endtask

  // Phases of 20 to 299 edges with out_ready high in all, 75%, 50%, 20% or none of them
  task automatic drive_ready();
    int percent;
    int phase_end;

    percent = 100;
    phase_end = 0;
    for (int cycle = 0; inputs_done < 2; cycle++) begin
      @(negedge clk);
      if (cycle == phase_end) begin
        case (draw(2, 5))
          0: percent = 100;
          1: percent = 75;
          2: percent = 50;
          3: percent = 20;
          default: percent = 0;
        endcase
        phase_end = cycle + 20 + draw(2, 280);
      end
      out_ready = draw(2, 100) < percent;
      if (!out_ready) ready_low++;
    end
  endtask

  task automatic random_run();
    int first;
    int records;
    int edges;

    begin_case(CASES + 1, 1'b0, "random");
    first = next_record;
    plan_random();
    records = next_record - first;
    equal_fronts = 0;
    released_alone = 0;
    both_refused = 0;
    held_back = 0;
    edges_in_run = 0;
    taken_at_edge = '0;

    fork
      drive_input(0);
      drive_input(1);
      drive_ready();
    join
    edges = edges_in_run;
    drain(TS_W'(count_end), TS_W'(count_end));

    // The stimulus must have reached what the run is for.
    if (run_span / 4096 < 2) fail("coverage", $sformatf("timestamps wrapped %0d times", run_span / 4096));
    if (equal_fronts < 100) fail("coverage", $sformatf("equal timestamps met at both fronts %0d times", equal_fronts));
    if (both_refused < 100) fail("coverage", $sformatf("both inputs refused a record on %0d edges", both_refused));
    if (released_alone < 100) fail("coverage", $sformatf("%0d records released by a watermark", released_alone));
    end_case({$sformatf("seed %0d, %0d records (%0d at a, %0d at b) over %0d BX (%0d wraps), %0d edges, ", seed,
                        records, planned[0].size(), planned[1].size(), run_span, run_span / 4096, edges),
              $sformatf("out_ready low on %0d, output held on %0d, both inputs refused on %0d, ", ready_low, held_back,
                        both_refused),
              $sformatf("equal fronts on %0d, %0d records released by a watermark", equal_fronts, released_alone)});
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $fatal(1, "MERGE NODE FAIL time limit reached in %s", case_name);
  end

  // SEQUENCE
  initial begin
    int directed_records;
    int directed_failures;

    if (!$value$plusargs("seed=%d", seed)) seed = DEFAULT_SEED;
    $display("MERGE NODE seed %0d", seed);

    case_heads_compare();
    case_watermark_held();
    case_compare_across_wrap();
    case_watermark_far_ahead();
    case_release_on_watermark();
    directed_records = next_record;
    directed_failures = failed_cases;
    if (directed_failures == 0 && taken == directed_records) begin
      $display("MERGE NODE directed PASS %0d cases, %0d records", CASES, directed_records);
    end

    random_run();

    if (failed_cases == 0 && taken == next_record) begin
      $display("MERGE NODE PASS %0d cases, %0d records, and the random run of %0d records, seed %0d", CASES,
               directed_records, next_record - directed_records, seed);
      $finish;
    end else begin
      $fatal(1, "MERGE NODE FAIL %0d of %0d cases and the random run, %0d of %0d records left the node", failed_cases,
             CASES, taken, next_record);
    end
  end

endmodule
