`timescale 1ns/1ps

module rop_merge_node_tb;

  import rop_pkg::*;

  localparam real HALF_PERIOD = 4.1665;
  localparam real TIME_LIMIT = 100000.0;
  localparam int ADDR_W = CORE_KEY_W;  // as at the partition
  localparam int CASES = 5;
  localparam int RECORDS = 64;
  localparam int GRACE = 32;  // edges past the bound before a record counts as lost
  localparam logic [TS_W-1:0] NOTHING_TAKEN = '1;

  // CLOCK AND PORTS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [1:0]            in_valid = '0;
  logic [1:0]            in_ready;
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
  // The address holds the record number, and the other fields are drawn from it, so every
  // record of the run has a payload of its own.
  function automatic logic [31:0] mix(input int number, input int salt);
    logic [31:0] value;
    value = (number + 1) * 32'h9e3779b1 + salt * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'hc2b2ae35;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [MAP_W-1:0] map_of(input int number);
    return MAP_W'(mix(number, 1));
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
    if (printed[check] < 2) $display("MERGE NODE FAIL case %0d %s: %s", current_case, check, text);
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

  // MONITOR
  // Samples on the rising edge, before the edge's own updates. The bench drives on the falling edge.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && current_case > 0) begin

      // Node watermark
      if ($isunknown(out_done_ts)) begin
        fail("watermark", "out_done_ts is unknown");
      end else if (older(newest_done_ts, out_done_ts)) begin
        newest_done_ts = out_done_ts;
      end

      // Records into the node
      for (int side = 0; side < 2; side++) begin
        if (in_valid[side] && in_ready[side] === 1'b1) begin
          record_sent[in_addr[side]] = 1'b1;
          pending--;
        end
      end

      // Records out of the node
      if (out_valid === 1'b1 && out_ready) begin
        int number;
        number = out_addr[ADDR_W-1:0];
        if ($isunknown({out_ts, out_addr, out_map, out_map_len, out_tot, out_hits}) || number >= next_record
            || !record_sent[number] || record_case[number] != current_case
            || out_ts !== record_ts[number] || out_addr[ADDR_W] !== record_side[number][0]
            || out_map !== map_of(number) || out_map_len !== map_len_of(number)
            || out_tot !== tot_of(number) || out_hits !== hits_of(number)) begin
          fail("unknown", $sformatf("ts %0d addr 0x%0h matches no record sent in this case", out_ts, out_addr));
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
    end
  end

  // STEPS

  task automatic step(input int edges);
    repeat (edges) @(negedge clk);
  endtask

  // Reset, both input watermarks at 4095, and two edges for the ready registers to rise.
  task automatic begin_case(input int number, input logic ready_level);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = '0;
    in_done_ts = '{default: NOTHING_TAKEN};
    out_ready = ready_level;
    current_case = number;
    case_failures = 0;
    printed.delete();
    previous_valid = 1'b0;
    newest_done_ts = NOTHING_TAKEN;
    pending = 0;
    step(2);
    rst_n = 1'b1;
    step(2);
  endtask

  // One record offered at one input until an edge takes it. A bound of 0 means that the input
  // has a free entry and must take the record on the first edge.
  task automatic send(input int side, input logic [TS_W-1:0] ts, input int bound = 0);
    int number;
    number = next_record++;
    record_ts[number] = ts;
    record_side[number] = side;
    record_case[number] = current_case;
    record_sent[number] = 1'b0;
    record_taken[number] = 1'b0;
    pending++;

    in_valid[side] = 1'b1;
    in_ts[side] = ts;
    in_addr[side] = ADDR_W'(number);
    in_map[side] = map_of(number);
    in_map_len[side] = map_len_of(number);
    in_tot[side] = tot_of(number);
    in_hits[side] = hits_of(number);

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
        $display("MERGE NODE case %0d PASS: %s, drained %0d in %0d edges, bound %0d", current_case, summary,
                 drain_records, drain_edges, drain_records + 2);
      end else begin
        $display("MERGE NODE case %0d PASS: %s", current_case, summary);
      end
    end else begin
      failed_cases++;
      $display("MERGE NODE case %0d FAIL: %0d failed checks", current_case, case_failures);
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

  // WATCHDOG
  initial begin
    #(TIME_LIMIT);
    $fatal(1, "MERGE NODE FAIL time limit reached in case %0d", current_case);
  end

  // SEQUENCE
  initial begin
    case_heads_compare();
    case_watermark_held();
    case_compare_across_wrap();
    case_watermark_far_ahead();
    case_release_on_watermark();

    if (failed_cases == 0 && taken == next_record) begin
      $display("MERGE NODE PASS %0d cases, %0d records", CASES, next_record);
      $finish;
    end else begin
      $fatal(1, "MERGE NODE FAIL %0d of %0d cases, %0d of %0d records left the node", failed_cases, CASES, taken,
             next_record);
    end
  end

endmodule
