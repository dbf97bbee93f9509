`timescale 1ns/1ps

package rop_axi;

  // RESPONSES
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;

  // REGISTER ADDRESSES
  localparam int CTRL = 8'h00;
  localparam int WINDOW = 8'h04;
  localparam int LANE_EN = 8'h08;
  localparam int STATUS = 8'h0c;
  localparam int MASK0 = 8'h10;
  localparam int MASK1 = 8'h14;
  localparam int OVF0 = 8'h40;
  localparam int LATE0 = 8'h44;

  // ONE ACCESS
  // A write, a read, or both presented in the same cycle. Delays count axi_aclk cycles before each valid rises, and
  // the edges with a response offered at which bready or rready stays 0.
  class axi_op;
    bit is_write;
    bit is_read;
    int write_addr;
    int write_data;
    int read_addr;
    int aw_delay;
    int w_delay;
    int ar_delay;
    int b_delay;
    int r_delay;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int bresp;
    int rresp;
    int rdata;
    bit started;
    bit done;
    bit aborted;
    bit reset_during;
    longint start_cycle;
    longint accept_cycle;
    longint response_cycle;

    function new(bit is_write, bit is_read, int write_addr, int write_data, int read_addr);
      this.is_write = is_write;
      this.is_read = is_read;
      this.write_addr = write_addr;
      this.write_data = write_data;
      this.read_addr = read_addr;
      aw_delay = 0;
      w_delay = 0;
      ar_delay = 0;
      b_delay = 0;
      r_delay = 0;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      ar_done = 0;
      r_done = 0;
      bresp = -1;
      rresp = -1;
      rdata = 0;
      started = 0;
      done = 0;
      aborted = 0;
      reset_during = 0;
      start_cycle = -1;
      accept_cycle = -1;
      response_cycle = -1;
    endfunction

    function bit any_handshake();
      return aw_done || w_done || ar_done;
    endfunction

    function bit accepted();
      return (!is_write || (aw_done && w_done)) && (!is_read || ar_done);
    endfunction

    function string show();
      string text;
      text = "";
      if (is_write) text = $sformatf("write 0x%02h <- 0x%08h", write_addr, write_data);
      if (is_read) text = {text, is_write ? " and " : "", $sformatf("read 0x%02h", read_addr)};
      return text;
    endfunction
  endclass

endpackage
