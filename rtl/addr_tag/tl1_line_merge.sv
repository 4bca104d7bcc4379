// Line merge: distinct lines of a quad by tag bank, distinct words by data bank, and lanes.
module tl1_line_merge (
  input  logic [15:0]             line_valid,      // 4 * tag bank + pixel
  input  logic [15:0][30:0]       line_address,
  input  logic [23:0]             line_equal,      // 6 * tag bank + pixel pair
  input  logic [15:0][3:0]        tap_word,        // 4 * pixel + t
  input  logic [15:0][3:0]        word_found,      // data bank, pixel
  input  logic [15:0][3:0][1:0]   word_bank,
  output logic [15:0]             line_first,      // 4 * tag bank + pixel
  output logic [15:0]             line_late,       // third or fourth line of its set, second pass
  output logic [15:0][15:0]       line_banks,      // data banks that the line feeds
  output logic [15:0][3:0]        word_first,      // data bank, pixel
  output logic [15:0][3:0][1:0]   word_lane,
  output logic [15:0][3:0][15:0]  word_taps,
  output logic [15:0][3:0][3:0]   word_line,       // 4 * tag bank + pixel of the word's line
  output logic [15:0][2:0]        bank_words,
  output logic [1:0]              last_lane
);

  function automatic int pair_index(int first, int second);
    if (first == 0)
      return second - 1;
    if (first == 1)
      return second + 1;
    return 5;
  endfunction

  // LINES
  logic [3:0][3:0][3:0] same_line;   // tag bank, pixel, pixel
  logic [3:0][3:0][1:0] line_owner;  // lowest pixel on the same line

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar q = 0; q < 4; q++) begin : g_first
      for (genvar p = 0; p < 4; p++) begin : g_second
        if (q == p) begin : g_self
          assign same_line[b][q][p] = line_valid[4*b + p];
        end else if (q < p) begin : g_below
          assign same_line[b][q][p] = line_equal[6*b + pair_index(q, p)];
        end else begin : g_above
          assign same_line[b][q][p] = line_equal[6*b + pair_index(p, q)];
        end
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_owner
      logic [3:0] earlier;

      for (genvar q = 0; q < 4; q++) begin : g_earlier
        assign earlier[q] = (q < p) & same_line[b][q][p];
      end

      assign line_first[4*b + p] = line_valid[4*b + p] & ~|earlier;
      assign line_owner[b][p] = earlier[0] ? 2'd0
                              : earlier[1] ? 2'd1
                              : earlier[2] ? 2'd2
                              : 2'(p);
    end
  end

  // SECOND PASS
  for (genvar b = 0; b < 4; b++) begin : g_pass
    logic [3:0][5:0] set;

    for (genvar p = 0; p < 4; p++) begin : g_set
      assign set[p] = line_address[4*b + p][5:0] ^ line_address[4*b + p][11:6];
    end

    assign line_late[4*b] = 1'b0;
    assign line_late[4*b + 1] = 1'b0;
    assign line_late[4*b + 2] = line_first[4*b + 2] & line_first[4*b] & line_first[4*b + 1]
                                & (set[0] == set[2]) & (set[1] == set[2]);
    assign line_late[4*b + 3] = line_first[4*b + 3]
                                & (  (line_first[4*b] & line_first[4*b + 1] & (set[0] == set[3]) & (set[1] == set[3]))
                                   | (line_first[4*b] & line_first[4*b + 2] & (set[0] == set[3]) & (set[2] == set[3]))
                                   | (line_first[4*b + 1] & line_first[4*b + 2] & (set[1] == set[3]) & (set[2] == set[3])));
  end

  // WORDS BY DATA BANK
  logic [15:0][3:0][3:0] tap_hit;     // data bank, pixel, t

  for (genvar d = 0; d < 16; d++) begin : g_data
    logic [3:0][3:0] same_word;

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      for (genvar t = 0; t < 4; t++) begin : g_tap
        assign tap_hit[d][p][t] = tap_word[4*p + t] == 4'(d);
      end

      assign word_line[d][p] = {word_bank[d][p], line_owner[word_bank[d][p]][p]};
    end

    for (genvar q = 0; q < 4; q++) begin : g_first
      for (genvar p = 0; p < 4; p++) begin : g_second
        assign same_word[q][p] = word_found[d][q] & word_found[d][p] & (word_bank[d][q] == word_bank[d][p])
                                 & same_line[word_bank[d][p]][q][p];
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_word
      logic [3:0] earlier;

      for (genvar q = 0; q < 4; q++) begin : g_earlier
        assign earlier[q] = (q < p) & same_word[q][p];
        assign word_taps[d][p][4*q +: 4] = (q == p) | ((q > p) & same_word[p][q]) ? tap_hit[d][q] : 4'd0;
      end

      assign word_first[d][p] = word_found[d][p] & ~|earlier;
    end

    assign word_lane[d][0] = 2'd0;
    assign word_lane[d][1] = 2'(word_first[d][0]);
    assign word_lane[d][2] = 2'(word_first[d][0]) + 2'(word_first[d][1]);
    assign word_lane[d][3] = 2'(word_first[d][0]) + 2'(word_first[d][1]) + 2'(word_first[d][2]);
    assign bank_words[d] = 3'(word_first[d][0]) + 3'(word_first[d][1]) + 3'(word_first[d][2]) + 3'(word_first[d][3]);
  end

  // DATA BANKS OF EACH LINE
  for (genvar b = 0; b < 4; b++) begin : g_line_bank
    for (genvar r = 0; r < 4; r++) begin : g_line
      for (genvar d = 0; d < 16; d++) begin : g_data
        logic [3:0] feeds;

        for (genvar p = 0; p < 4; p++) begin : g_pixel
          assign feeds[p] = word_first[d][p] & (word_line[d][p] == 4'(4*b + r));
        end

        assign line_banks[4*b + r][d] = |feeds;
      end
    end
  end

  // LANES OF THE QUAD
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

endmodule
