// Drain port whose occupancy has lost its reset, a bad case for the check of unknown outputs.
module rop_drain_port
  import rop_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             drain_valid,
  input  logic [HIT_W-1:0] drain_hit,
  output logic             drain_ready,
  input  logic             accept,
  output logic             hit_valid,
  output logic [HIT_W-1:0] hit,
  input  logic             hit_take
);

  logic             head_valid;
  logic             tail_valid;
  logic [HIT_W-1:0] head_hit;  // no reset, qualified by head_valid
  logic [HIT_W-1:0] tail_hit;  // no reset, qualified by tail_valid
  logic             ready;
  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_load;
  logic             tail_load;
  logic             head_clock;
  logic             tail_clock;

  // HANDSHAKES
  // A hit taken while accept is 0 completes the handshake and is discarded.
  assign push = drain_valid & ready & accept;

  assign pop = hit_take & head_valid;

  // NEXT OCCUPANCY
  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;

    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      tail_valid_next = head_valid;
    end
  end

  // OCCUPANCY AND READY
  // No reset, so the occupancy keeps its unknown start value
  always_ff @(posedge clk) begin
    head_valid <= head_valid_next;
    tail_valid <= tail_valid_next;
    ready <= ~tail_valid_next;
  end

  // ENTRIES
  // Each entry has its own gate. The head takes the tail's hit when the tail
  // holds one and the arriving hit otherwise, because an empty head never has
  // a full tail behind it. A hit reaches the tail only while the head stays,
  // since ready is low whenever the tail is full.
  assign head_load = (pop & (tail_valid | push)) | (push & ~head_valid);

  assign tail_load = push & head_valid & ~pop;

  rop_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  rop_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    head_hit <= tail_valid ? tail_hit : drain_hit;
  end

  always_ff @(posedge tail_clock) begin
    tail_hit <= drain_hit;
  end

  // OUTPUTS
  assign drain_ready = ready;

  assign hit_valid = head_valid;

  assign hit = head_hit;

endmodule
