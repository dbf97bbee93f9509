// AXI4-Lite slave that hands one access at a time to the core-side register file.
module rop_axi_slave (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        s_axi_aresetn,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // CORE SIDE
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        core_alive,
  input  logic [1:0]  result_response,
  input  logic [31:0] result_data
);

  localparam logic [1:0] SLVERR = 2'b10;

  // INTERFACE RESET
  logic reset_sample;  // no reset pin
  logic rst_n;

  always_ff @(posedge clk) begin
    reset_sample <= s_axi_aresetn;
  end

  rop_reset_gate u_reset_gate (
    .rst_n_in  (reset_sample),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // HANDSHAKES
  logic write_address_take;
  logic write_data_take;
  logic read_address_take;

  assign write_address_take = s_axi_awvalid & s_axi_awready;

  assign write_data_take = s_axi_wvalid & s_axi_wready;

  assign read_address_take = s_axi_arvalid & s_axi_arready;

  // HELD ACCESSES
  // Address and data registers have no reset pin. They stay unchanged for at
  // least one cycle after a request, which is all the core needs, also when an
  // interface reset cancels the response.
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_lost;
  logic        read_lost;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  read_address;
  logic        write_data_clock;

  always_ff @(posedge clk) begin
    if (write_address_take) begin
      write_address <= s_axi_awaddr;
    end

    if (read_address_take) begin
      read_address <= s_axi_araddr;
    end
  end

  rop_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_take),
    .test_enable (scan_en),
    .gclk        (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= s_axi_wdata;
  end

  // CORE RESET
  // The AXI clock stops during a core reset, and core_alive is still 0 at its
  // first edge after it. Anything held or waiting then was taken before the
  // reset and is answered with SLVERR.
  logic write_lost_now;
  logic read_lost_now;
  logic waiting;
  logic abort;

  assign write_lost_now = write_lost | (~core_alive & (write_address_held | write_data_held));

  assign read_lost_now = read_lost | (~core_alive & read_address_held);

  assign abort = waiting & ~core_alive;

  // ISSUE
  // A write goes first once any part of it is held, so a read taken with it
  // returns the written value.
  logic free;
  logic write_complete;
  logic read_alone;
  logic issue_write;
  logic issue_read;
  logic fail_write;
  logic fail_read;
  logic done;

  assign free = ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;

  assign write_complete = write_address_held & write_data_held;

  assign read_alone = read_address_held & ~write_address_held & ~write_data_held;

  assign issue_write = free & write_complete & ~write_lost_now;

  assign issue_read = free & read_alone & ~read_lost_now;

  assign fail_write = free & write_complete & write_lost_now;

  assign fail_read = free & read_alone & read_lost_now;

  assign done = waiting & core_alive & (request_toggle == acknowledge_toggle);

  // REQUEST TO THE CORE
  // The toggle has no reset pin. It is realigned with the core's acknowledge
  // toggle at the first edge after every core reset, the power-up one included.
  always_ff @(posedge clk) begin
    if (!core_alive) begin
      request_toggle <= 1'b0;
    end else if (issue_write | issue_read) begin
      request_toggle <= ~request_toggle;
    end
  end

  // No reset pin, so an interface reset cannot turn a write in the core into a read.
  always_ff @(posedge clk) begin
    if (issue_write) begin
      request_write <= 1'b1;
    end else if (issue_read) begin
      request_write <= 1'b0;
    end
  end

  assign request_address = request_write ? write_address : read_address;

  assign request_data = write_data;

  // NEXT STATE
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic waiting_next;
  logic write_response_next;
  logic read_response_next;
  logic busy_next;
  logic read_alone_next;

  assign write_address_held_next = (write_address_held | write_address_take) & ~issue_write & ~fail_write;

  assign write_data_held_next = (write_data_held | write_data_take) & ~issue_write & ~fail_write;

  assign read_address_held_next = (read_address_held | read_address_take) & ~issue_read & ~fail_read;

  assign waiting_next = issue_write | issue_read | (waiting & ~done & ~abort);

  assign write_response_next = (s_axi_bvalid & ~s_axi_bready) | ((done | abort) & request_write) | fail_write;

  assign read_response_next = (s_axi_rvalid & ~s_axi_rready) | ((done | abort) & ~request_write) | fail_read;

  assign busy_next = waiting_next | write_response_next | read_response_next;

  assign read_alone_next = read_address_held_next & ~write_address_held_next & ~write_data_held_next;

  // STATE AND READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_lost <= 1'b0;
      read_lost <= 1'b0;
      waiting <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      write_lost <= write_lost_now & (write_address_held_next | write_data_held_next);
      read_lost <= read_lost_now & read_address_held_next;
      waiting <= waiting_next;
      s_axi_awready <= ~write_address_held_next & ~read_alone_next & ~busy_next;
      s_axi_wready <= ~write_data_held_next & ~read_alone_next & ~busy_next;
      s_axi_arready <= ~read_address_held_next & ~write_address_held_next & ~write_data_held_next & ~busy_next;
    end
  end

  // RESPONSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= '0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= write_response_next;
      s_axi_rvalid <= read_response_next;

      if (done & request_write) begin
        s_axi_bresp <= result_response;
      end else if ((abort & request_write) | fail_write) begin
        s_axi_bresp <= SLVERR;
      end
    end
  end

  // READ RESPONSE
  // done, abort and fail_read exclude one another, so done alone picks the
  // result. The gate is also open during a reset, for a simulation that
  // starts in reset with no falling edge of rst_n.
  logic read_result_load;
  logic read_result_clock;

  assign read_result_load = ((done | abort) & ~request_write) | fail_read | ~rst_n;

  rop_clock_gate u_read_result_gate (
    .clk         (clk),
    .enable      (read_result_load),
    .test_enable (scan_en),
    .gclk        (read_result_clock)
  );

  always_ff @(posedge read_result_clock or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rresp <= '0;
      s_axi_rdata <= '0;
    end else if (done) begin
      s_axi_rresp <= result_response;
      s_axi_rdata <= result_data;
    end else begin
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= '0;
    end
  end

endmodule
