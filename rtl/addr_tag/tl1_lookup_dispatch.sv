// Lookup order and request dispatch for the quad in stage 3.
module tl1_lookup_dispatch #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    quad_valid,       // stage 2 holds a quad
  input  logic [15:0][30:0]       line_address,     // 4 * tag bank + pixel
  input  logic [15:0][5:0]        line_set,
  input  logic [15:0]             line_first,
  input  logic [15:0]             line_late,
  input  logic [3:0][3:0][1:0]    line_owner,       // tag bank, pixel
  input  logic [15:0][3:0]        tap_word,         // 4 * pixel + t
  input  logic [15:0][3:0]        word_first,       // data bank, pixel
  input  logic [15:0][5:0]        word_same,        // data bank, pixel pair
  input  logic [15:0][3:0][1:0]   word_bank,
  input  logic                    collected,
  input  logic [3:0]              bank_open,        // the tag bank can take its head line
  output logic                    release_quad,
  output logic [3:0]              head_valid,
  output logic [3:0][3:0]         head,             // tag bank, pixel
  output logic [3:0][5:0]         head_set,
  output logic [3:0][24:0]        head_tag,
  output logic [3:0]              lookup,           // head line looked up at this edge
  input  logic [3:0][8:0]         result_slot,      // compare results of the previous lookups
  input  logic [3:0]              result_wait,
  output logic [15:0]             req_valid,
  output logic [15:0][8:0]        req_slot,
  output logic [15:0][15:0]       req_mask,
  output logic [15:0][1:0]        req_lane,
  output logic [15:0][4:0]        req_seq,
  output logic [15:0]             req_wait,
  output logic                    done_valid,
  output logic [1:0]              done_lanes,
  output logic                    ev_tag_conflict,
  output logic                    ev_bank_conflict
);

  function automatic int pair_index(int first, int second);
    if (first == 0)
      return second - 1;
    if (first == 1)
      return second + 1;
    return 5;
  endfunction

  // WORDS, LANES AND TAPS
  logic [15:0][2:0]       bank_words;
  logic [15:0][3:0][1:0]  word_lane;
  logic [15:0][3:0][15:0] word_taps;
  logic [1:0]             last_lane;

  for (genvar d = 0; d < 16; d++) begin : g_data
    logic [3:0][3:0] tap_hit;      // pixel, t

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      for (genvar t = 0; t < 4; t++) begin : g_tap
        assign tap_hit[p][t] = tap_word[4*p + t] == 4'(d);
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_word
      for (genvar q = 0; q < 4; q++) begin : g_later
        if (q == p) begin : g_self
          assign word_taps[d][p][4*q +: 4] = tap_hit[q];
        end else if (q > p) begin : g_after
          assign word_taps[d][p][4*q +: 4] = word_same[d][pair_index(p, q)] ? tap_hit[q] : 4'd0;
        end else begin : g_before
          assign word_taps[d][p][4*q +: 4] = 4'd0;
        end
      end
    end

    assign word_lane[d][0] = 2'd0;
    assign word_lane[d][1] = 2'(word_first[d][0]);
    assign word_lane[d][2] = 2'(word_first[d][0]) + 2'(word_first[d][1]);
    assign word_lane[d][3] = 2'(word_first[d][0]) + 2'(word_first[d][1]) + 2'(word_first[d][2]);
    assign bank_words[d] = 3'(word_first[d][0]) + 3'(word_first[d][1]) + 3'(word_first[d][2]) + 3'(word_first[d][3]);
  end

  logic [15:0] four_words;
  logic [15:0] three_words;
  logic [15:0] two_words;

  for (genvar d = 0; d < 16; d++) begin : g_count
    assign four_words[d] = bank_words[d] == 3'd4;
    assign three_words[d] = bank_words[d] == 3'd3;
    assign two_words[d] = bank_words[d] == 3'd2;
  end

  assign last_lane = |four_words ? 2'd3
                   : |three_words ? 2'd2
                   : |two_words ? 2'd1
                   : 2'd0;

  // ADMISSION
  logic       admitted;
  logic       room;
  logic       admit;
  logic       active;
  logic [4:0] next_seq;
  logic [4:0] quad_seq;

  assign admit = quad_valid & ~admitted & room;
  assign active = quad_valid & (admitted | admit);

  tl1_quad_credits #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_credits (
    .clk       (clk),
    .rst       (rst),
    .need      (bank_words),
    .take      (admit),
    .collected (collected),
    .room      (room)
  );

  // HEAD LINE OF EACH TAG BANK
  // Second-pass lines stand aside until every first-pass line of the quad has been looked up.
  logic [15:0]           line_done;
  logic [15:0]           line_left;
  logic [15:0]           first_left;
  logic                  first_pass_left;
  logic [3:0][15:0]      head_banks;
  logic [3:0]            crowded;      // more than one line left in the tag bank

  assign line_left = line_first & ~line_done;
  assign first_left = line_left & ~line_late;
  assign first_pass_left = |first_left;

  // Both candidates for the head are found while the pass is decided, which then selects one.
  for (genvar b = 0; b < 4; b++) begin : g_head
    logic [3:0] left;
    logic [3:0] first;
    logic [3:0] head_first;
    logic [3:0] head_any;

    assign left = line_left[4*b +: 4];
    assign first = first_left[4*b +: 4];
    assign head_first = first & (~first + 4'd1);
    assign head_any = left & (~left + 4'd1);
    assign head[b] = first_pass_left ? head_first : head_any;
    assign head_valid[b] = quad_valid & (first_pass_left ? |first : |left);
    assign crowded[b] = (left & (left - 4'd1)) != 4'd0;

    always_comb begin
      head_set[b] = '0;
      head_tag[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (head[b][p]) begin
          head_set[b] = line_set[4*b + p];
          head_tag[b] = line_address[4*b + p][30:6];
        end
      end
    end
  end

  // CHOICE OF LOOKUPS
  // Tag bank 0 goes first; a later head waits if one of its data banks is already taken in this cycle.
  logic [3:0]      ready;
  logic [5:0]      overlap;      // pairs 01 02 03 12 13 23
  logic [15:0]     line_pick;
  logic            finish;

  // A second-pass line also waits for the requests of the last first-pass lookups to leave.
  // That wait is found for every line ahead of the head choice, which then selects it.
  logic [3:0]  lookup_q;
  logic [15:0] line_allowed;

  assign line_allowed = ~(line_late & {16{|lookup_q}});

  for (genvar b = 0; b < 4; b++) begin : g_ready
    assign ready[b] = active & bank_open[b] & |(head[b] & line_allowed[4*b +: 4]);
  end

  assign overlap[0] = |(head_banks[0] & head_banks[1]);
  assign overlap[1] = |(head_banks[0] & head_banks[2]);
  assign overlap[2] = |(head_banks[0] & head_banks[3]);
  assign overlap[3] = |(head_banks[1] & head_banks[2]);
  assign overlap[4] = |(head_banks[1] & head_banks[3]);
  assign overlap[5] = |(head_banks[2] & head_banks[3]);

  assign lookup[0] = ready[0];
  assign lookup[1] = ready[1] & ~(lookup[0] & overlap[0]);
  assign lookup[2] = ready[2] & ~(lookup[0] & overlap[1]) & ~(lookup[1] & overlap[3]);
  assign lookup[3] = ready[3] & ~(lookup[0] & overlap[2]) & ~(lookup[1] & overlap[4]) & ~(lookup[2] & overlap[5]);

  // The quad is done when every tag bank is empty or looks up its last line now. That holds
  // exactly when every bank with lines left is ready with its last one and no two heads share
  // a data bank, so it is decided beside the chain of lookups and not behind it.
  logic [3:0] bank_done;

  for (genvar b = 0; b < 4; b++) begin : g_pick
    assign line_pick[4*b +: 4] = lookup[b] ? head[b] : 4'd0;
    assign bank_done[b] = (line_left[4*b +: 4] == 4'd0) | (ready[b] & ~crowded[b]);
  end

  assign finish = active & (&bank_done) & ~|overlap;
  assign release_quad = finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      admitted <= 1'b0;
      lookup_q <= 4'd0;
      line_done <= '0;
      next_seq <= 5'd0;
    end else begin
      admitted <= (admitted | admit) & ~finish;
      lookup_q <= lookup;
      line_done <= finish ? 16'd0 : line_done | line_pick;
      if (admit)
        next_seq <= next_seq + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (admit)
      quad_seq <= next_seq;
  end

  // REQUESTS OF THE CHOSEN LINES
  logic [15:0]       stage_valid;
  logic [15:0][15:0] stage_mask;
  logic [15:0][1:0]  stage_lane;
  logic [15:0][1:0]  stage_bank;
  logic [15:0]       pick_valid;
  logic [15:0][15:0] pick_mask;
  logic [15:0][1:0]  pick_lane;
  logic [15:0][1:0]  pick_bank;
  logic [4:0]        stage_seq;
  logic              stage_done;
  logic [1:0]        stage_lanes;

  // Each head line's words are gathered ahead of the choice, which then only selects them. A
  // pixel's word belongs to the head line when the owner of its line in that tag bank is the head.
  logic [3:0][15:0][15:0] head_taps;
  logic [3:0][15:0][1:0]  head_lane;

  // The data banks of each line are found from the stage 2 registers alone, so that the head
  // choice only selects them on its way to the overlap of heads.
  logic [3:0][3:0][15:0] line_banks;   // tag bank, pixel, data bank

  for (genvar b = 0; b < 4; b++) begin : g_line_bank
    for (genvar p = 0; p < 4; p++) begin : g_line
      for (genvar d = 0; d < 16; d++) begin : g_data
        logic [3:0] owned;

        for (genvar q = 0; q < 4; q++) begin : g_pixel
          assign owned[q] = word_first[d][q] & (word_bank[d][q] == 2'(b)) & (line_owner[b][q] == 2'(p));
        end

        assign line_banks[b][p][d] = |owned;
      end
    end

    always_comb begin
      head_banks[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (head[b][p])
          head_banks[b] = head_banks[b] | line_banks[b][p];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_head_word
    logic [3:0] in_head;

    for (genvar p = 0; p < 4; p++) begin : g_owner
      assign in_head[p] = head[b][line_owner[b][p]];
    end

    for (genvar d = 0; d < 16; d++) begin : g_data
      logic [3:0] chosen;

      for (genvar p = 0; p < 4; p++) begin : g_pixel
        assign chosen[p] = word_first[d][p] & (word_bank[d][p] == 2'(b)) & in_head[p];
      end

      always_comb begin
        head_taps[b][d] = '0;
        head_lane[b][d] = '0;
        for (int p = 0; p < 4; p++) begin
          if (chosen[p]) begin
            head_taps[b][d] = head_taps[b][d] | word_taps[d][p];
            head_lane[b][d] = head_lane[b][d] | word_lane[d][p];
          end
        end
      end
    end
  end

  for (genvar d = 0; d < 16; d++) begin : g_word
    always_comb begin
      pick_valid[d] = 1'b0;
      pick_mask[d] = '0;
      pick_lane[d] = '0;
      pick_bank[d] = '0;
      for (int b = 0; b < 4; b++) begin
        if (lookup[b] & head_banks[b][d]) begin
          pick_valid[d] = 1'b1;
          pick_mask[d] = pick_mask[d] | head_taps[b][d];
          pick_lane[d] = pick_lane[d] | head_lane[b][d];
          pick_bank[d] = pick_bank[d] | 2'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_done <= 1'b0;
    end else begin
      stage_valid <= pick_valid;
      stage_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    stage_mask <= pick_mask;
    stage_lane <= pick_lane;
    stage_bank <= pick_bank;
    stage_seq <= admit ? next_seq : quad_seq;
    stage_lanes <= last_lane;
  end

  // REQUEST OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
      done_valid <= 1'b0;
    end else begin
      req_valid <= stage_valid;
      done_valid <= stage_done;
    end
  end

  for (genvar d = 0; d < 16; d++) begin : g_request
    always_ff @(posedge clk) begin
      req_slot[d] <= result_slot[stage_bank[d]];
      req_wait[d] <= result_wait[stage_bank[d]];
      req_mask[d] <= stage_mask[d];
      req_lane[d] <= stage_lane[d];
      req_seq[d] <= stage_seq;
    end
  end

  always_ff @(posedge clk) begin
    done_lanes <= stage_lanes;
  end

  // CONFLICT EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tag_conflict <= 1'b0;
      ev_bank_conflict <= 1'b0;
    end else begin
      ev_tag_conflict <= active & |crowded;
      ev_bank_conflict <= active & ~|crowded & |(ready & ~lookup);
    end
  end

endmodule
