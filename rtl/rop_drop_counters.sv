// Overflow and late drop counters of the partition's two regions.
module rop_drop_counters
  import rop_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         drop_overflow,
  input  logic [1:0]         drop_late,
  output logic [2*CNT_W-1:0] cnt_overflow,
  output logic [2*CNT_W-1:0] cnt_late
);

  logic [CNT_W-1:0] overflow_count [2];
  logic [CNT_W-1:0] late_count [2];

  // COUNTERS, WRAPPING
  for (genvar region = 0; region < 2; region++) begin : g_region
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow_count[region] <= '0;
        late_count[region] <= '0;
      end else begin
        if (drop_overflow[region]) begin
          overflow_count[region] <= overflow_count[region] + 1'b1;
        end

        if (drop_late[region]) begin
          late_count[region] <= late_count[region] + 1'b1;
        end
      end
    end

    assign cnt_overflow[CNT_W*region +: CNT_W] = overflow_count[region];

    assign cnt_late[CNT_W*region +: CNT_W] = late_count[region];
  end

endmodule
