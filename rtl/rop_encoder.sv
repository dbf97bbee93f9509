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

  // HANDSHAKE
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
  logic [TS_W-1:0]       skid_ts;
  logic [CORE_KEY_W-1:0] skid_key;
  logic [15:0]           skid_map;
  logic [REC_TOT_W-1:0]  skid_tot;
  logic                  skid_clock;

  rop_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_ts <= core_ts;
    skid_key <= core_key;
    skid_map <= core_map;
    skid_tot <= core_tot;
  end

  logic [TS_W-1:0]       source_ts;
  logic [CORE_KEY_W-1:0] source_key;
  logic [15:0]           source_map;
  logic [REC_TOT_W-1:0]  source_tot;

  assign source_ts = skid_valid ? skid_ts : core_ts;
  assign source_key = skid_valid ? skid_key : core_key;
  assign source_map = skid_valid ? skid_map : core_map;
  assign source_tot = skid_valid ? skid_tot : core_tot;

  // TREE CODE
  // Codes are left-aligned and zero past their length, so a child's code is placed by a shift and an OR
  logic [7:0]  pair_set;
  logic [1:0]  pair_code [8];
  logic [3:0]  quad_set;
  logic [5:0]  quad_code [4];
  logic [1:0]  quad_symbols [4];
  logic [1:0]  half_set;
  logic [13:0] half_code [2];
  logic [2:0]  half_symbols [2];
  logic [MAP_W-1:0] tree_code;
  logic [3:0]  tree_symbols;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_set[pair] = source_map[2*pair] || source_map[2*pair+1];
      pair_code[pair] = {source_map[2*pair], source_map[2*pair+1]};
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

    tree_code = {half_set[0], half_set[1],
                 {half_code[0], 14'd0} | ({half_code[1], 14'd0} >> (2 * half_symbols[0]))};
    tree_symbols = 4'd1 + 4'(half_symbols[0]) + 4'(half_symbols[1]);
  end

  // TOT PACKING
  // Each nibble moves down by the count of empty pixels below it, one bit of that count per step
  logic [4:0]       zeros_upto [4][16];
  logic [3:0]       zeros_below [16];
  logic [TOT_W-1:0] pack_tot [5][16];
  logic             pack_valid [5][16];
  logic [3:0]       pack_shift [5][16];
  logic [REC_TOT_W-1:0] packed_tot;
  logic [REC_HITS_W-1:0] hit_count;

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      zeros_upto[0][pixel] = 5'(!source_map[pixel]);
      if (pixel >= 1) begin
        zeros_upto[0][pixel] = zeros_upto[0][pixel] + 5'(!source_map[pixel-1]);
      end
    end

    for (int level = 1; level < 4; level++) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        zeros_upto[level][pixel] = zeros_upto[level-1][pixel];
        if (pixel >= (1 << level)) begin
          zeros_upto[level][pixel] = zeros_upto[level-1][pixel] + zeros_upto[level-1][pixel - (1 << level)];
        end
      end
    end

    zeros_below[0] = 4'd0;
    for (int pixel = 1; pixel < 16; pixel++) begin
      zeros_below[pixel] = 4'(zeros_upto[3][pixel-1]);
    end

    hit_count = 5'd16 - zeros_upto[3][15];

    for (int pixel = 0; pixel < 16; pixel++) begin
      pack_valid[0][pixel] = source_map[pixel];
      pack_tot[0][pixel] = source_tot[4*pixel +: 4] & {4{source_map[pixel]}};
      pack_shift[0][pixel] = zeros_below[pixel] & {4{source_map[pixel]}};
    end

    for (int step = 0; step < 4; step++) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        logic stay;
        logic arrive;

        stay = pack_valid[step][pixel] && !pack_shift[step][pixel][step];
        arrive = 1'b0;
        pack_tot[step+1][pixel] = pack_tot[step][pixel] & {4{stay}};
        pack_shift[step+1][pixel] = pack_shift[step][pixel] & {4{stay}};
        if (pixel + (1 << step) < 16) begin
          arrive = pack_valid[step][pixel + (1 << step)] && pack_shift[step][pixel + (1 << step)][step];
          pack_tot[step+1][pixel] = pack_tot[step+1][pixel] | (pack_tot[step][pixel + (1 << step)] & {4{arrive}});
          pack_shift[step+1][pixel] = pack_shift[step+1][pixel] | (pack_shift[step][pixel + (1 << step)] & {4{arrive}});
        end
        pack_valid[step+1][pixel] = stay || arrive;
      end
    end

    for (int position = 0; position < 16; position++) begin
      packed_tot[REC_TOT_W-1-4*position -: 4] = pack_tot[4][position];
    end
  end

  // ENCODER STAGE
  logic                  encode_clock;
  logic [TS_W-1:0]       encode_ts;
  logic [CORE_KEY_W-1:0] encode_addr;
  logic [MAP_W-1:0]      encode_map;
  logic [MAP_LEN_W-1:0]  encode_map_len;
  logic [REC_TOT_W-1:0]  encode_tot;
  logic [REC_HITS_W-1:0] encode_hits;

  rop_clock_gate u_encode_gate (
    .clk         (clk),
    .enable      (encode_load && source_valid),
    .test_enable (scan_en),
    .gclk        (encode_clock)
  );

  always_ff @(posedge encode_clock) begin
    encode_ts <= source_ts;
    encode_addr <= source_key;
    encode_map <= tree_code;
    encode_map_len <= {tree_symbols, 1'b0};
    encode_tot <= packed_tot;
    encode_hits <= hit_count;
  end

  // REGION OUTPUT
  logic output_clock;

  rop_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && encode_valid),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rec_ts <= encode_ts;
    rec_addr <= encode_addr;
    rec_map <= encode_map;
    rec_map_len <= encode_map_len;
    rec_tot <= encode_tot;
    rec_hits <= encode_hits;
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
