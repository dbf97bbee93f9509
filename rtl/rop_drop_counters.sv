// Overflow and late drop counters of the partition's two regions.
module rop_drop_counters
  import rop_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         drop_overflow,
  input  logic [1:0]         drop_late,
  output logic [2*CNT_W-1:0] cnt_overflow,
  output logic [2*CNT_W-1:0] cnt_late
);

  logic [CNT_W-1:0] overflow_count [2];
  logic [CNT_W-1:0] late_count [2];

  // COUNTERS, SATURATING
  // A full count closes its gate, so it stays at its maximum until reset.
  // The gates are also open during a reset, so that a simulation that starts
  // in reset, with no falling edge of rst_n, clears the counts too.
  for (genvar region = 0; region < 2; region++) begin : g_region
    logic overflow_clock;
    logic late_clock;
    logic overflow_full;
    logic late_full;

    assign overflow_full = &overflow_count[region];

    assign late_full = &late_count[region];

    rop_clock_gate u_overflow_gate (
      .clk         (clk),
      .enable      (drop_overflow[region] & ~overflow_full | ~rst_n),
      .test_enable (scan_en),
      .gclk        (overflow_clock)
    );

    rop_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (drop_late[region] & ~late_full | ~rst_n),
      .test_enable (scan_en),
      .gclk        (late_clock)
    );

    always_ff @(posedge overflow_clock or negedge rst_n) begin
      if (!rst_n) begin
        overflow_count[region] <= '0;
      end else begin
        overflow_count[region] <= overflow_count[region] + 1'b1;
      end
    end

    always_ff @(posedge late_clock or negedge rst_n) begin
      if (!rst_n) begin
        late_count[region] <= '0;
      end else begin
        late_count[region] <= late_count[region] + 1'b1;
      end
    end

    assign cnt_overflow[CNT_W*region +: CNT_W] = overflow_count[region];

    assign cnt_late[CNT_W*region +: CNT_W] = late_count[region];
  end

endmodule
