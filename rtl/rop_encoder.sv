// Encoder that turns each closed core into a record with its binary-tree map code and packed ToT nibbles.
module rop_encoder
  import rop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  core_valid,
  output logic                  core_ready,
  input  logic [TS_W-1:0]       core_ts,
  input  logic [CORE_KEY_W-1:0] core_key,
  input  logic [15:0]           core_map,
  input  logic [REC_TOT_W-1:0]  core_tot,
  input  logic [TS_W-1:0]       core_done_ts,

  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [TS_W-1:0]       rec_ts,
  output logic [CORE_KEY_W-1:0] rec_addr,
  output logic [MAP_W-1:0]      rec_map,
  output logic [MAP_LEN_W-1:0]  rec_map_len,
  output logic [REC_TOT_W-1:0]  rec_tot,
  output logic [REC_HITS_W-1:0] rec_hits,
  output logic [TS_W-1:0]       rec_done_ts,

  output logic                  empty
);

  // TREE CODE
  // Codes are left-aligned and zero past their length, so a child's code is placed by a shift and an OR.
  // The two halves are joined only after the encoder stage.
  logic [7:0]       pair_set;
  logic [1:0]       pair_code [8];
  logic [3:0]       quad_set;
  logic [5:0]       quad_code [4];
  logic [1:0]       quad_symbols [4];
  logic [1:0]       half_set;
  logic [1:0][13:0] half_code;
  logic [1:0][2:0]  half_symbols;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_set[pair] = core_map[2*pair] || core_map[2*pair+1];
      pair_code[pair] = {core_map[2*pair], core_map[2*pair+1]};
    end

    for (int quad = 0; quad < 4; quad++) begin
      quad_set[quad] = pair_set[2*quad] || pair_set[2*quad+1];
      quad_code[quad] = {pair_set[2*quad], pair_set[2*quad+1],
                         {pair_code[2*quad], 2'b00} | ({pair_code[2*quad+1], 2'b00} >> (2 * pair_set[2*quad]))};
      quad_symbols[quad] = quad_set[quad] ? 2'd1 + 2'(pair_set[2*quad]) + 2'(pair_set[2*quad+1]) : 2'd0;
    end

    for (int half = 0; half < 2; half++) begin
      half_set[half] = quad_set[2*half] || quad_set[2*half+1];
      half_code[half] = {quad_set[2*half], quad_set[2*half+1],
                         {quad_code[2*half], 6'd0} | ({quad_code[2*half+1], 6'd0} >> (2 * quad_symbols[2*half]))};
      half_symbols[half] = half_set[half] ? 3'd1 + 3'(quad_symbols[2*half]) + 3'(quad_symbols[2*half+1]) : 3'd0;
    end
  end

  // TOT PACKING
  // The same halving as the code: each half is packed left, then the upper half follows the lower one
  logic [7:0]            pair_tot [8];
  logic [1:0]            pair_hits [8];
  logic [15:0]           quad_tot [4];
  logic [2:0]            quad_hits [4];
  logic [1:0][31:0]      half_tot;
  logic [1:0][3:0]       half_hits;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      logic [3:0] low;
      logic [3:0] high;

      low = core_tot[8*pair +: 4] & {4{core_map[2*pair]}};
      high = core_tot[8*pair+4 +: 4] & {4{core_map[2*pair+1]}};
      pair_tot[pair] = core_map[2*pair] ? {low, high} : {high, 4'd0};
      pair_hits[pair] = 2'(core_map[2*pair]) + 2'(core_map[2*pair+1]);
    end

    for (int quad = 0; quad < 4; quad++) begin
      quad_tot[quad] = {pair_tot[2*quad], 8'd0} | ({pair_tot[2*quad+1], 8'd0} >> (4 * pair_hits[2*quad]));
      quad_hits[quad] = 3'(pair_hits[2*quad]) + 3'(pair_hits[2*quad+1]);
    end

    for (int half = 0; half < 2; half++) begin
      half_tot[half] = {quad_tot[2*half], 16'd0} | ({quad_tot[2*half+1], 16'd0} >> (4 * quad_hits[2*half]));
      half_hits[half] = 4'(quad_hits[2*half]) + 4'(quad_hits[2*half+1]);
    end
  end

  // HANDSHAKE
  // The skid register holds a half-encoded record, so the encoding starts straight at the core register
  logic core_fire;
  logic encode_valid;
  logic encode_load;
  logic output_load;
  logic skid_valid;
  logic skid_load;
  logic source_valid;

  assign core_fire = core_valid && core_ready;
  assign output_load = !rec_valid || rec_ready;
  assign encode_load = !encode_valid || output_load;
  assign skid_load = core_fire && !encode_load;
  assign source_valid = skid_valid || core_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      core_ready <= 1'b0;
      encode_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      if (encode_load) begin
        skid_valid <= 1'b0;
      end else if (core_fire) begin
        skid_valid <= 1'b1;
      end

      core_ready <= encode_load || !source_valid;

      if (encode_load) begin
        encode_valid <= source_valid;
      end

      if (output_load) begin
        rec_valid <= encode_valid;
      end
    end
  end

  // INPUT SKID
  logic                  skid_clock;
  logic [TS_W-1:0]       skid_ts;
  logic [CORE_KEY_W-1:0] skid_addr;
  logic [1:0]            skid_half_set;
  logic [1:0][13:0]      skid_half_code;
  logic [1:0][2:0]       skid_half_symbols;
  logic [1:0][31:0]      skid_half_tot;
  logic [1:0][3:0]       skid_half_hits;

  rop_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_ts <= core_ts;
    skid_addr <= core_key;
    skid_half_set <= half_set;
    skid_half_code <= half_code;
    skid_half_symbols <= half_symbols;
    skid_half_tot <= half_tot;
    skid_half_hits <= half_hits;
  end

  // ENCODER STAGE
  logic                  encode_clock;
  logic [TS_W-1:0]       encode_ts;
  logic [CORE_KEY_W-1:0] encode_addr;
  logic [1:0]            encode_half_set;
  logic [1:0][13:0]      encode_half_code;
  logic [1:0][2:0]       encode_half_symbols;
  logic [1:0][31:0]      encode_half_tot;
  logic [1:0][3:0]       encode_half_hits;

  rop_clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (encode_load && source_valid),
    .test_enable (scan_en),
    .gclk        (encode_clock)
  );

  always_ff @(posedge encode_clock) begin
    if (skid_valid) begin
      encode_ts <= skid_ts;
      encode_addr <= skid_addr;
      encode_half_set <= skid_half_set;
      encode_half_code <= skid_half_code;
      encode_half_symbols <= skid_half_symbols;
      encode_half_tot <= skid_half_tot;
      encode_half_hits <= skid_half_hits;
    end else begin
      encode_ts <= core_ts;
      encode_addr <= core_key;
      encode_half_set <= half_set;
      encode_half_code <= half_code;
      encode_half_symbols <= half_symbols;
      encode_half_tot <= half_tot;
      encode_half_hits <= half_hits;
    end
  end

  // REGION OUTPUT
  // The upper half follows the lower half's length
  logic                 output_clock;
  logic [MAP_W-3:0]     joined_code;
  logic [REC_TOT_W-1:0] joined_tot;

  assign joined_code = {encode_half_code[0], 14'd0} | ({encode_half_code[1], 14'd0} >> (2 * encode_half_symbols[0]));
  assign joined_tot = {encode_half_tot[0], 32'd0} | ({encode_half_tot[1], 32'd0} >> (4 * encode_half_hits[0]));

  rop_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && encode_valid),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rec_ts <= encode_ts;
    rec_addr <= encode_addr;
    rec_map <= {encode_half_set[0], encode_half_set[1], joined_code};
    rec_map_len <= {4'd1 + 4'(encode_half_symbols[0]) + 4'(encode_half_symbols[1]), 1'b0};
    rec_tot <= joined_tot;
    rec_hits <= 5'(encode_half_hits[0]) + 5'(encode_half_hits[1]);
  end

  // WATERMARK
  // Held one below the oldest record inside, or passed on from the clusterer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_done_ts <= '1;
    end else if (rec_valid) begin
      rec_done_ts <= rec_ts - TS_W'(1);
    end else if (encode_valid) begin
      rec_done_ts <= encode_ts - TS_W'(1);
    end else if (skid_valid) begin
      rec_done_ts <= skid_ts - TS_W'(1);
    end else begin
      rec_done_ts <= core_done_ts;
    end
  end

  assign empty = !skid_valid && !encode_valid && !rec_valid;

endmodule
