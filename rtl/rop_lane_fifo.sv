// Block FIFO of one output lane with its prefetch and lane data register.
module rop_lane_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE FRAMER
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,
  output logic        full,

  // TO THE SERIALIZER
  output logic [65:0] lane_data,
  input  logic        lane_ready,

  output logic        empty
);

  localparam logic [1:0] DATA_HEADER = 2'b01;
  localparam logic [1:0] IDLE_HEADER = 2'b10;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  count;
  logic [8:0]  count_next;
  logic        write_fire;
  logic        read_planned;    // SRAM read in this cycle, decided a cycle ahead
  logic        read_planned_next;
  logic        read_sent;       // read data arrives on DOUT in this cycle
  logic        capture_valid;
  logic [63:0] capture_data;    // no reset, qualified by capture_valid
  logic        head_valid;
  logic        head_take;
  logic        head_load;
  logic        capture_clock;
  logic        head_clock;
  logic [2:0]  held_blocks;
  logic        buffer_enable;
  logic [7:0]  buffer_addr;
  logic [63:0] buffer_read_data;

  // BUFFER ACCESS
  // One access per cycle. A planned read has priority because write_ready was
  // already dropped for its cycle.
  assign write_fire = write_valid & write_ready;

  assign buffer_enable = read_planned | write_fire;

  assign buffer_addr = write_fire ? write_pointer : read_pointer;

  rop_lane_buffer u_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_fire),
    .addr       (buffer_addr),
    .write_data (write_data),
    .read_data  (buffer_read_data)
  );

  // READ PLAN
  // Blocks held past the buffer: lane data, capture and the read in flight. A
  // read is planned only when at most one is held before it, so the arriving
  // block always finds the capture register free. lane_ready is left out on
  // purpose, which keeps the serializer's port off the buffer's address path.
  assign held_blocks = 3'(head_valid) + 3'(capture_valid) + 3'(read_sent);

  assign count_next = count + 9'(write_fire) - 9'(read_planned);

  assign read_planned_next = (count_next != 9'd0) & ((held_blocks + 3'(read_planned)) <= 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
      read_planned <= 1'b0;
      read_sent <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      if (write_fire) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (read_planned) begin
        read_pointer <= read_pointer + 8'd1;
      end

      count <= count_next;
      read_planned <= read_planned_next;
      read_sent <= read_planned;
      write_ready <= ~count_next[8] & ~read_planned_next;
    end
  end

  // PREFETCH
  // The capture register and the lane data register hold the two prefetched
  // blocks. DOUT is valid in the cycle of read_sent, and the capture register
  // loads only then.
  rop_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_sent),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= buffer_read_data;
  end

  assign head_take = lane_ready | ~head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_sent | (capture_valid & ~head_take);

      if (head_take) begin
        head_valid <= capture_valid;
      end
    end
  end

  // LANE DATA
  // The register holds the idle block exactly while head_valid is 0, so a
  // take that finds neither register valid leaves it as it is and needs no
  // clock. The gate is also open during a reset, because a simulation that
  // starts in reset has no falling edge of rst_n and needs a clock edge.
  assign head_load = (head_take & (capture_valid | head_valid)) | ~rst_n;

  rop_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= {IDLE_HEADER, 64'd0};
    end else if (capture_valid) begin
      lane_data <= {DATA_HEADER, capture_data};
    end else begin
      lane_data <= {IDLE_HEADER, 64'd0};
    end
  end

  // STATUS
  assign full = count[8];

  assign empty = (count == 9'd0) & ~head_valid & ~capture_valid & ~read_sent;

endmodule
