// Tap address unit: quad coordinates to line addresses, tag banks and data banks.
module tl1_tap_address (
  input  logic               clk,
  input  logic               rst,
  input  logic               hold,            // tag clear under way, take no quad
  input  logic               quad_valid,
  input  logic [63:0]        quad_u,
  input  logic [63:0]        quad_v,
  input  logic [30:0]        quad_base,
  input  logic [12:0]        quad_pitch,
  input  logic               quad_format,
  output logic               quad_ready,
  input  logic               release_quad,    // stage 3 is done with the stage 2 quad
  output logic               occupied_next,
  output logic               lines_valid,
  output logic [15:0][30:0]  line_address,    // 4 * tag bank + pixel, line address bits 32:2
  output logic [15:0][5:0]   line_set,
  output logic [15:0]        line_first,
  output logic [15:0]        line_late,
  output logic [3:0][3:0][1:0] line_owner,    // tag bank, pixel
  output logic [15:0][3:0]   tap_word,        // 4 * pixel + t
  output logic [15:0][3:0]   word_first,      // data bank, pixel
  output logic [15:0][5:0]   word_same,       // data bank, pixel pair
  output logic [15:0][3:0][1:0] word_bank      // tag bank of the pixel's word in the data bank
);

  function automatic int pair_index(int first, int second);
    if (first == 0)
      return second - 1;
    if (first == 1)
      return second + 1;
    return 5;
  endfunction

  // PIPELINE CONTROL
  logic skid_valid;
  logic s1_valid;
  logic s2_valid;
  logic accept;
  logic s2_free;
  logic s1_move;
  logic s1_free;
  logic s1_load;
  logic skid_load;
  logic skid_next;
  logic ready;       // copy of quad_ready for the logic, so the port flop drives the port alone

  assign accept = ready & quad_valid;
  assign s2_free = ~s2_valid | release_quad;
  assign s1_move = s1_valid & s2_free;
  assign s1_free = ~s1_valid | s1_move;
  assign s1_load = (skid_valid | accept) & s1_free;
  assign skid_load = accept & ~s1_free;
  assign skid_next = (skid_valid & ~s1_free) | skid_load;

  // quad_ready is registered, so a quad offered while the pipe stalls lands in the skid register.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      quad_ready <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      s1_valid <= s1_load | (s1_valid & ~s1_move);
      s2_valid <= s1_move | (s2_valid & ~release_quad);
      quad_ready <= ~skid_next & ~hold;
      ready <= ~skid_next & ~hold;
    end
  end

  assign occupied_next = skid_next | s1_load | (s1_valid & ~s1_move) | s1_move | (s2_valid & ~release_quad);
  assign lines_valid = s2_valid;

  // SKID REGISTER
  logic [63:0] skid_u;
  logic [63:0] skid_v;
  logic [30:0] skid_base;
  logic [12:0] skid_pitch;
  logic        skid_format;

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_u <= quad_u;
      skid_v <= quad_v;
      skid_base <= quad_base;
      skid_pitch <= quad_pitch;
      skid_format <= quad_format;
    end
  end

  logic [63:0] source_u;
  logic [63:0] source_v;
  logic [30:0] source_base;
  logic [12:0] source_pitch;
  logic        source_format;

  assign source_u = skid_valid ? skid_u : quad_u;
  assign source_v = skid_valid ? skid_v : quad_v;
  assign source_base = skid_valid ? skid_base : quad_base;
  assign source_pitch = skid_valid ? skid_pitch : quad_pitch;
  assign source_format = skid_valid ? skid_format : quad_format;

  // STAGE 1: TAP, LINE AND GROUP COORDINATES
  logic [3:0][1:0][12:0] column_group;   // gx of u and u + 1
  logic [3:0][1:0][13:0] column_below;   // gx plus the pitch step of row v + 1
  logic [3:0][1:0]       column_odd;     // lx[0]
  logic [3:0][1:0][2:0]  column_low;     // x[2:0]
  logic [3:0][1:0][2:0]  row_low;        // y[2:0] of v and v + 1
  logic [3:0][19:0]      product_low;    // gy * pitch[6:0]
  logic [3:0][18:0]      product_high;   // gy * pitch[12:7]
  logic [3:0]            row_cross;      // v + 1 lies in the next group row
  logic [3:0]            row_wrap;       // v + 1 wraps to row 0

  for (genvar p = 0; p < 4; p++) begin : g_stage1
    logic [15:0] u;
    logic [15:0] u_next;
    logic [15:0] v;

    assign u = source_u[16*p +: 16];
    assign u_next = u + 16'd1;
    assign v = source_v[16*p +: 16];

    assign column_group[p][0] = source_format ? u[15:3] : {1'b0, u[15:4]};
    assign column_group[p][1] = source_format ? u_next[15:3] : {1'b0, u_next[15:4]};
    assign column_odd[p][0] = source_format ? u[2] : u[3];
    assign column_odd[p][1] = source_format ? u_next[2] : u_next[3];
    assign column_low[p][0] = u[2:0];
    assign column_low[p][1] = u_next[2:0];
    assign row_low[p][0] = v[2:0];
    assign row_low[p][1] = v[2:0] + 3'd1;
    assign product_low[p] = {7'd0, v[15:3]} * {13'd0, source_pitch[6:0]};
    assign product_high[p] = {6'd0, v[15:3]} * {13'd0, source_pitch[12:7]};
    assign row_cross[p] = &v[2:0];
    assign row_wrap[p] = &v;

    // The row step of v + 1 joins the column group here, so that lines of either row take one
    // carry-save step in stage 2. A wrapped row starts at the base and takes no step.
    for (genvar c = 0; c < 2; c++) begin : g_column
      assign column_below[p][c] = {1'b0, column_group[p][c]} + ((row_cross[p] & ~row_wrap[p]) ? {1'b0, source_pitch} : 14'd0);
    end
  end

  logic [3:0][1:0][12:0] s1_column_group;
  logic [3:0][1:0][13:0] s1_column_below;
  logic [3:0][1:0]       s1_column_odd;
  logic [3:0][1:0][2:0]  s1_column_low;
  logic [3:0][1:0][2:0]  s1_row_low;
  logic [3:0][19:0]      s1_product_low;
  logic [3:0][18:0]      s1_product_high;
  logic [3:0]            s1_row_wrap;
  logic [30:0]           s1_base;
  logic                  s1_format;

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_column_group <= column_group;
      s1_column_below <= column_below;
      s1_column_odd <= column_odd;
      s1_column_low <= column_low;
      s1_row_low <= row_low;
      s1_product_low <= product_low;
      s1_product_high <= product_high;
      s1_row_wrap <= row_wrap;
      s1_base <= source_base;
      s1_format <= source_format;
    end
  end

  // STAGE 2: LINE ADDRESSES AND WORDS
  logic [15:0]        next_line_valid;
  logic [15:0][30:0]  next_line_address;
  logic [15:0][5:0]   next_line_set;
  logic [23:0]        next_line_equal;
  logic [23:0]        next_line_equal_copy;   // for data banks 8 to 15
  logic [15:0][1:0]   next_tap_bank;
  logic [15:0][3:0]   next_tap_word;
  logic [15:0][3:0]   next_word_found;
  logic [15:0][3:0][1:0] next_word_bank;

  for (genvar p = 0; p < 4; p++) begin : g_stage2
    logic [30:0] low_part;
    logic [30:0] high_part;
    logic [29:0] top_majority;
    logic [30:0] row_sum;        // row v in carry-save form, with row_carry
    logic [30:0] row_carry;
    logic [1:0][30:0] start_sum;   // rows v and v + 1, before the column group
    logic [1:0][30:0] start_carry;
    logic [1:0][1:0][13:0] column_part;   // row, column

    // Each row start stays in carry-save form, so that every line address takes a single
    // carry-propagate add with its column group.
    assign low_part = {11'd0, s1_product_low[p]};
    assign high_part = {5'd0, s1_product_high[p], 7'd0};
    assign top_majority = (s1_base[29:0] & low_part[29:0]) | (s1_base[29:0] & high_part[29:0])
                        | (low_part[29:0] & high_part[29:0]);
    assign row_sum = s1_base ^ low_part ^ high_part;
    assign row_carry = {top_majority, 1'b0};
    assign start_sum[0] = row_sum;
    assign start_carry[0] = row_carry;
    assign start_sum[1] = s1_row_wrap[p] ? s1_base : row_sum;
    assign start_carry[1] = s1_row_wrap[p] ? 31'd0 : row_carry;
    assign column_part[0][0] = {1'b0, s1_column_group[p][0]};
    assign column_part[0][1] = {1'b0, s1_column_group[p][1]};
    assign column_part[1] = s1_column_below[p];

    for (genvar b = 0; b < 4; b++) begin : g_line
      logic row_pick;
      logic column_pick;
      logic row_ok;
      logic column_ok;

      assign row_pick = s1_row_low[p][0][2] != b[1];
      assign column_pick = s1_column_odd[p][0] != b[0];
      assign row_ok = (s1_row_low[p][0][2] == b[1]) | (s1_row_low[p][1][2] == b[1]);
      assign column_ok = (s1_column_odd[p][0] == b[0]) | (s1_column_odd[p][1] == b[0]);
      assign next_line_valid[4*b + p] = row_ok & column_ok;
      assign next_line_address[4*b + p] = start_sum[row_pick] + start_carry[row_pick] + {17'd0, column_part[row_pick][column_pick]};
      assign next_line_set[4*b + p] = next_line_address[4*b + p][5:0] ^ next_line_address[4*b + p][11:6];
    end

    for (genvar t = 0; t < 4; t++) begin : g_tap
      logic [2:0] x;
      logic [2:0] y;

      assign x = s1_column_low[p][t % 2];
      assign y = s1_row_low[p][t / 2];
      assign next_tap_bank[4*p + t] = {y[2], s1_column_odd[p][t % 2]};
      assign next_tap_word[4*p + t] = s1_format ? {y[1:0], x[1:0]} : {x[2], y[1:0], x[1]};
    end
  end

  // Taps of one pixel in one data bank always read one word, so their tag banks agree.
  for (genvar d = 0; d < 16; d++) begin : g_word
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      logic [3:0] hit;

      for (genvar t = 0; t < 4; t++) begin : g_tap
        assign hit[t] = next_tap_word[4*p + t] == 4'(d);
      end

      assign next_word_found[d][p] = |hit;
      assign next_word_bank[d][p] = (hit[0] ? next_tap_bank[4*p] : 2'd0)
                                  | (hit[1] ? next_tap_bank[4*p + 1] : 2'd0)
                                  | (hit[2] ? next_tap_bank[4*p + 2] : 2'd0)
                                  | (hit[3] ? next_tap_bank[4*p + 3] : 2'd0);
    end
  end

  // Lines are compared on their low 26 bits alone. Every line of a quad is the base plus an
  // offset below 2^26 (gy * pitch + gx), so two lines that agree there are equal.
  // Data banks 8 to 15 read a second copy of each compare, so that no compare drives the word
  // merge of all sixteen across the partition. The copy takes bit 26 too, which changes no
  // result but keeps synthesis from joining the two.
  for (genvar b = 0; b < 4; b++) begin : g_equal
    for (genvar q = 0; q < 3; q++) begin : g_first
      for (genvar p = q + 1; p < 4; p++) begin : g_second
        assign next_line_equal[6*b + pair_index(q, p)] = next_line_valid[4*b + q] & next_line_valid[4*b + p]
                                                         & (next_line_address[4*b + q][25:0] == next_line_address[4*b + p][25:0]);
        assign next_line_equal_copy[6*b + pair_index(q, p)] = next_line_valid[4*b + q] & next_line_valid[4*b + p]
                                                              & (next_line_address[4*b + q][26:0] == next_line_address[4*b + p][26:0]);
      end
    end
  end

  // LINE MERGE
  logic [15:0]           next_line_first;
  logic [15:0]           next_line_late;
  logic [3:0][3:0][1:0]  next_line_owner;
  logic [15:0][3:0]      next_word_first;
  logic [15:0][5:0]      next_word_same;

  tl1_line_merge u_line_merge (
    .line_valid   (next_line_valid),
    .line_set     (next_line_set),
    .line_equal   (next_line_equal),
    .line_equal_copy (next_line_equal_copy),
    .word_found   (next_word_found),
    .word_bank    (next_word_bank),
    .line_first   (next_line_first),
    .line_late    (next_line_late),
    .line_owner   (next_line_owner),
    .word_first   (next_word_first),
    .word_same    (next_word_same)
  );

  always_ff @(posedge clk) begin
    if (s1_move) begin
      line_address <= next_line_address;
      line_set <= next_line_set;
      line_first <= next_line_first;
      line_late <= next_line_late;
      line_owner <= next_line_owner;
      tap_word <= next_tap_word;
      word_first <= next_word_first;
      word_same <= next_word_same;
      word_bank <= next_word_bank;
    end
  end

endmodule
