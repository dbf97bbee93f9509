// Two-input merge of record links in timestamp order.
module rop_merge_node
  import rop_pkg::*;
#(
  parameter int ADDR_W = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  a_valid,
  output logic                  a_ready,
  input  logic [TS_W-1:0]       a_ts,
  input  logic [ADDR_W-1:0]     a_addr,
  input  logic [MAP_W-1:0]      a_map,
  input  logic [MAP_LEN_W-1:0]  a_map_len,
  input  logic [REC_TOT_W-1:0]  a_tot,
  input  logic [REC_HITS_W-1:0] a_hits,
  input  logic [TS_W-1:0]       a_done_ts,

  input  logic                  b_valid,
  output logic                  b_ready,
  input  logic [TS_W-1:0]       b_ts,
  input  logic [ADDR_W-1:0]     b_addr,
  input  logic [MAP_W-1:0]      b_map,
  input  logic [MAP_LEN_W-1:0]  b_map_len,
  input  logic [REC_TOT_W-1:0]  b_tot,
  input  logic [REC_HITS_W-1:0] b_hits,
  input  logic [TS_W-1:0]       b_done_ts,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [TS_W-1:0]       out_ts,
  output logic [ADDR_W:0]       out_addr,
  output logic [MAP_W-1:0]      out_map,
  output logic [MAP_LEN_W-1:0]  out_map_len,
  output logic [REC_TOT_W-1:0]  out_tot,
  output logic [REC_HITS_W-1:0] out_hits,
  output logic [TS_W-1:0]       out_done_ts,

  output logic                  empty
);

  localparam int PAYLOAD_W = TS_W + ADDR_W + MAP_W + MAP_LEN_W + REC_TOT_W + REC_HITS_W;
  localparam logic [TS_W-1:0] TS_HALF = TS_W'(1) << (TS_W - 1);
  localparam logic [TS_W-1:0] NOTHING_TAKEN = '1;  // one below timestamp 0

  // TIMESTAMP ORDER

  function automatic logic older(input logic [TS_W-1:0] first, input logic [TS_W-1:0] second);
    logic [TS_W-1:0] difference;
    difference = second - first;
    return difference != '0 && difference < TS_HALF;
  endfunction

  // INPUT BUNDLES

  logic [1:0]                  link_valid;
  logic [1:0]                  link_ready;
  logic [1:0][PAYLOAD_W-1:0]   link_payload;
  logic [1:0][TS_W-1:0]        link_done_ts;

  assign link_valid[0] = a_valid;
  assign link_valid[1] = b_valid;
  assign link_payload[0] = {a_ts, a_addr, a_map, a_map_len, a_tot, a_hits};
  assign link_payload[1] = {b_ts, b_addr, b_map, b_map_len, b_tot, b_hits};
  assign link_done_ts[0] = a_done_ts;
  assign link_done_ts[1] = b_done_ts;
  assign a_ready = link_ready[0];
  assign b_ready = link_ready[1];

  // INPUT BUFFERS

  logic [1:0]                  head_valid;
  logic [1:0][PAYLOAD_W-1:0]   head_payload;
  logic [1:0]                  skid_valid;
  logic [1:0][PAYLOAD_W-1:0]   skid_payload;
  logic [1:0][TS_W-1:0]        input_done_ts;  // watermarks one cycle late
  logic [1:0][TS_W-1:0]        head_ts;
  logic [1:0]                  pop;
  logic [1:0]                  push;
  logic [1:0]                  head_valid_next;
  logic [1:0]                  front_valid;
  logic [1:0][PAYLOAD_W-1:0]   front_payload;
  logic [1:0][TS_W-1:0]        front_ts;
  logic [1:0]                  head_load;
  logic [1:0]                  skid_load;
  logic [1:0]                  head_clock;
  logic [1:0]                  skid_clock;

  for (genvar side = 0; side < 2; side++) begin : g_input

    assign head_ts[side] = head_payload[side][PAYLOAD_W-1 -: TS_W];

    assign push[side] = link_valid[side] & link_ready[side];

    // A record arriving at an empty buffer competes in the same cycle.
    assign front_valid[side] = head_valid[side] | push[side];
    assign front_payload[side] = head_valid[side] ? head_payload[side] : link_payload[side];
    assign front_ts[side] = front_payload[side][PAYLOAD_W-1 -: TS_W];

    // The skid entry fills only while the head stays, so ready is only the skid's state.
    always_comb begin
      if (pop[side]) begin
        head_valid_next[side] = skid_valid[side] | (push[side] & head_valid[side]);
      end else begin
        head_valid_next[side] = head_valid[side] | push[side];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[side] <= 1'b0;
        skid_valid[side] <= 1'b0;
        link_ready[side] <= 1'b0;
        input_done_ts[side] <= NOTHING_TAKEN;
      end else begin
        head_valid[side] <= head_valid_next[side];

        if (pop[side]) begin
          skid_valid[side] <= 1'b0;
          link_ready[side] <= 1'b1;
        end else if (push[side] & head_valid[side]) begin
          skid_valid[side] <= 1'b1;
          link_ready[side] <= 1'b0;
        end else begin
          link_ready[side] <= ~skid_valid[side];
        end

        input_done_ts[side] <= link_done_ts[side];
      end
    end

    // The head takes the skid entry when there is one and the arriving record
    // otherwise. The skid entry is never full behind an empty head.
    assign head_load[side] = (pop[side] & (skid_valid[side] | push[side])) | (push[side] & ~head_valid[side]);

    assign skid_load[side] = push[side] & head_valid[side] & ~pop[side];

    rop_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[side]),
      .test_enable (scan_en),
      .gclk        (head_clock[side])
    );

    rop_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[side]),
      .test_enable (scan_en),
      .gclk        (skid_clock[side])
    );

    always_ff @(posedge head_clock[side]) begin
      head_payload[side] <= skid_valid[side] ? skid_payload[side] : link_payload[side];
    end

    always_ff @(posedge skid_clock[side]) begin
      skid_payload[side] <= link_payload[side];
    end

  end

  // SELECT
  // A lone head needs the other input's watermark to have reached it. Two
  // heads compare with each other only, because the other input's watermark
  // may already be past its own older head.

  logic select_valid;
  logic select_b;
  logic load;

  always_comb begin
    select_valid = 1'b0;
    select_b = 1'b0;
    if (front_valid[0] & front_valid[1]) begin
      select_valid = 1'b1;
      select_b = older(front_ts[1], front_ts[0]);
    end else if (front_valid[0]) begin
      select_valid = ~older(input_done_ts[1], front_ts[0]);
    end else if (front_valid[1]) begin
      select_valid = ~older(input_done_ts[0], front_ts[1]);
      select_b = 1'b1;
    end
  end

  assign load = select_valid & (~out_valid | out_ready);
  assign pop[0] = load & ~select_b;
  assign pop[1] = load & select_b;

  // WATERMARK
  // The oldest of five terms. All pairs compare at once to keep the path
  // short, and every term equal to the oldest passes the OR, so ties need no
  // priority.

  localparam int TERMS = 5;

  logic [TS_W-1:0] term [TERMS];
  logic            oldest [TERMS];
  logic [TS_W-1:0] watermark;

  assign term[0] = input_done_ts[0];
  assign term[1] = input_done_ts[1];
  assign term[2] = head_valid[0] ? head_ts[0] - 1'b1 : input_done_ts[0];
  assign term[3] = head_valid[1] ? head_ts[1] - 1'b1 : input_done_ts[1];
  assign term[4] = out_valid ? out_ts - 1'b1 : input_done_ts[0];

  always_comb begin
    for (int candidate = 0; candidate < TERMS; candidate++) begin
      oldest[candidate] = 1'b1;
      for (int other = 0; other < TERMS; other++) begin
        if (other != candidate && older(term[other], term[candidate])) begin
          oldest[candidate] = 1'b0;
        end
      end
    end

    watermark = '0;
    for (int candidate = 0; candidate < TERMS; candidate++) begin
      if (oldest[candidate]) begin
        watermark = watermark | term[candidate];
      end
    end
  end

  // OUTPUT REGISTER

  logic out_valid_next;
  logic [PAYLOAD_W-1:0] selected_payload;

  assign out_valid_next = load | (out_valid & ~out_ready);
  assign selected_payload = select_b ? front_payload[1] : front_payload[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_done_ts <= NOTHING_TAKEN;
      empty <= 1'b1;
    end else begin
      out_valid <= out_valid_next;
      out_done_ts <= watermark;
      empty <= ~(out_valid_next | head_valid_next[0] | head_valid_next[1]);
    end
  end

  logic output_clock;

  rop_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {out_ts, out_addr[ADDR_W-1:0], out_map, out_map_len, out_tot, out_hits} <= selected_payload;
    out_addr[ADDR_W] <= select_b;
  end

endmodule
