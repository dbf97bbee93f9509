// Register file of the core side, executing one AXI access per request toggle.
module rop_register_file
  import rop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // REQUEST FROM THE AXI SIDE
  input  logic                 request_toggle,
  input  logic                 request_write,
  input  logic [7:0]           request_address,
  input  logic [31:0]          request_data,
  output logic                 acknowledge_toggle,
  output logic                 core_alive,
  output logic [1:0]           result_response,
  output logic [31:0]          result_data,

  // CONFIGURATION
  output logic                 run,
  output logic [WINDOW_W-1:0]  window,
  output logic [3:0]           lane_enable,
  output logic [63:0]          mask,
  output logic                 config_load,     // configuration changed or in reset
  output logic                 count_sample,    // counts are taken for a read

  // STATUS AND COUNTS AFTER THE RETURN PIPELINES
  input  logic                 all_empty,
  input  logic [8*CNT_W-1:0]   overflow_count,
  input  logic [8*CNT_W-1:0]   late_count
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h04;
  localparam logic [7:0] ADDRESS_LANE_EN = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_MASK0 = 8'h10;
  localparam logic [7:0] ADDRESS_MASK1 = 8'h14;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [WINDOW_W-1:0] WINDOW_MIN = 5'd2;
  localparam logic [WINDOW_W-1:0] WINDOW_MAX = 5'd24;

  // IDLE
  // RUN = 0 takes 3 cycles to the partitions' input registers, and their empty
  // flags return 4 cycles later. The count allows 8 more for the partitions'
  // inner stages and for empty flags of the tree that lag one another.
  localparam logic [3:0] SETTLE = 4'd15;

  logic [3:0] idle_count;
  logic       idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= SETTLE;
    end else if (run | ~all_empty) begin
      idle_count <= '0;
    end else if (idle_count != SETTLE) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign idle = idle_count == SETTLE;

  // DECODE
  logic       execute;
  logic       count_address;
  logic [2:0] region;
  logic       late_select;
  logic       window_legal;

  // A request waits two cycles in the core. The counter select below then has
  // a cycle of its own across the band, and the acknowledge still changes on
  // the core edges between the AXI clock's rising edges.
  logic [1:0] request_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_age <= '0;
    end else if (execute) begin
      request_age <= '0;
    end else if (core_alive & (request_toggle != acknowledge_toggle)) begin
      request_age <= request_age + 2'd1;
    end
  end

  assign execute = request_age == 2'd2;

  assign count_address = (request_address[7:6] == 2'b01) & (request_address[1:0] == 2'b00);

  assign region = request_address[5:3];

  assign late_select = request_address[2];

  assign window_legal = (request_data[WINDOW_W-1:0] >= WINDOW_MIN) & (request_data[WINDOW_W-1:0] <= WINDOW_MAX);

  // COUNTER SELECT
  // The last stage of the return pipelines loads only at the end of a
  // request's first core cycle, the one load that the select below passes on
  // to the result.
  logic [CNT_W-1:0] count_value;

  assign count_sample = core_alive & (request_toggle != acknowledge_toggle) & (request_age == 2'd0);

  always_ff @(posedge clk) begin
    if (late_select) begin
      count_value <= late_count[CNT_W*region +: CNT_W];
    end else begin
      count_value <= overflow_count[CNT_W*region +: CNT_W];
    end
  end

  // ACCESS
  // LANE_EN = 0 while RUN is 1 falls under the IDLE rule.
  logic [1:0]  response;
  logic [31:0] read_value;
  logic        write_run;
  logic        write_window;
  logic        write_lane_enable;
  logic        write_mask0;
  logic        write_mask1;

  always_comb begin
    response = OKAY;
    read_value = '0;
    write_run = 1'b0;
    write_window = 1'b0;
    write_lane_enable = 1'b0;
    write_mask0 = 1'b0;
    write_mask1 = 1'b0;

    case (request_address)
      ADDRESS_CTRL: begin
        read_value[0] = run;
        if (request_write) begin
          if (request_data[0] & (lane_enable == '0)) begin
            response = SLVERR;
          end else begin
            write_run = 1'b1;
          end
        end
      end

      ADDRESS_WINDOW: begin
        read_value[WINDOW_W-1:0] = window;
        if (request_write) begin
          if (!idle || !window_legal) begin
            response = SLVERR;
          end else begin
            write_window = 1'b1;
          end
        end
      end

      ADDRESS_LANE_EN: begin
        read_value[3:0] = lane_enable;
        if (request_write) begin
          if (!idle) begin
            response = SLVERR;
          end else begin
            write_lane_enable = 1'b1;
          end
        end
      end

      ADDRESS_STATUS: begin
        read_value[0] = idle;
        if (request_write) begin
          response = SLVERR;
        end
      end

      ADDRESS_MASK0: begin
        read_value = mask[31:0];
        write_mask0 = request_write;
      end

      ADDRESS_MASK1: begin
        read_value = mask[63:32];
        write_mask1 = request_write;
      end

      default: begin
        if (count_address) begin
          read_value[CNT_W-1:0] = count_value;
          if (request_write) begin
            response = SLVERR;
          end
        end else begin
          response = DECERR;
        end
      end
    endcase
  end

  // CORE ALIVE
  // The AXI clock restarts with a rising edge at the first edge after the reset,
  // and core_alive rises one edge later. So every signal that the AXI side
  // samples changes between its edges, and core_alive is still 0 at its first
  // edge, where the AXI side realigns its request toggle.
  logic core_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_started <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_started <= 1'b1;
      core_alive <= core_started;
    end
  end

  // RESULT AND ACKNOWLEDGE
  logic result_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (execute) begin
      acknowledge_toggle <= request_toggle;
    end
  end

  // The result and mask gates are also open during a reset, for a simulation
  // that starts in reset with no falling edge of rst_n.
  rop_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (execute | ~rst_n),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_response <= OKAY;
      result_data <= '0;
    end else begin
      result_response <= response;
      result_data <= read_value;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      window <= WINDOW_W'(16);
      lane_enable <= 4'hF;
    end else if (execute) begin
      if (write_run) begin
        run <= request_data[0];
      end

      if (write_window) begin
        window <= request_data[WINDOW_W-1:0];
      end

      if (write_lane_enable) begin
        lane_enable <= request_data[3:0];
      end
    end
  end

  // MASK REGISTERS
  logic [1:0] mask_load;
  logic [1:0] mask_clock;

  assign mask_load = {(execute & write_mask1) | ~rst_n, (execute & write_mask0) | ~rst_n};

  for (genvar half = 0; half < 2; half++) begin : g_mask
    rop_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_load[half]),
      .test_enable (scan_en),
      .gclk        (mask_clock[half])
    );

    always_ff @(posedge mask_clock[half] or negedge rst_n) begin
      if (!rst_n) begin
        mask[32*half +: 32] <= '0;
      end else begin
        mask[32*half +: 32] <= request_data;
      end
    end
  end

  // CONFIGURATION PIPELINE LOAD
  // The pipelines to the partitions take a configuration in the cycle after
  // any write, and in every cycle of a reset so that they fill with the reset
  // values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_load <= 1'b1;
    end else begin
      config_load <= execute & request_write;
    end
  end

endmodule
