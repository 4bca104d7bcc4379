// Line merge: distinct lines of a quad by tag bank and distinct words by data bank.
module tl1_line_merge (
  input  logic [15:0]             line_valid,      // 4 * tag bank + pixel
  input  logic [15:0][5:0]        line_set,
  input  logic [23:0]             line_equal,      // 6 * tag bank + pixel pair
  input  logic [23:0]             line_equal_copy, // the same, for data banks 8 to 15
  input  logic [15:0][3:0]        word_found,      // data bank, pixel
  input  logic [15:0][3:0][1:0]   word_bank,
  output logic [15:0]             line_first,      // 4 * tag bank + pixel
  output logic [15:0]             line_late,       // third or fourth line of its set, second pass
  output logic [3:0][3:0][1:0]    line_owner,      // tag bank, pixel: lowest pixel on the same line
  output logic [15:0][3:0]        word_first,      // data bank, pixel
  output logic [15:0][5:0]        word_same        // data bank, pixel pair: the pixels read one word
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
  logic [3:0][3:0][3:0] same_line_copy;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar q = 0; q < 4; q++) begin : g_first
      for (genvar p = 0; p < 4; p++) begin : g_second
        if (q == p) begin : g_self
          assign same_line[b][q][p] = line_valid[4*b + p];
          assign same_line_copy[b][q][p] = line_valid[4*b + p];
        end else if (q < p) begin : g_below
          assign same_line[b][q][p] = line_equal[6*b + pair_index(q, p)];
          assign same_line_copy[b][q][p] = line_equal_copy[6*b + pair_index(q, p)];
        end else begin : g_above
          assign same_line[b][q][p] = line_equal[6*b + pair_index(p, q)];
          assign same_line_copy[b][q][p] = line_equal_copy[6*b + pair_index(p, q)];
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

    assign set = line_set[4*b +: 4];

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
  // Pixels read one word of a data bank when their words lie in one tag bank and on one line.
  for (genvar d = 0; d < 16; d++) begin : g_data
    logic [3:0][3:0] same_word;

    for (genvar q = 0; q < 4; q++) begin : g_first
      for (genvar p = 0; p < 4; p++) begin : g_second
        assign same_word[q][p] = word_found[d][q] & word_found[d][p] & (word_bank[d][q] == word_bank[d][p])
                                 & (d < 8 ? same_line[word_bank[d][p]][q][p] : same_line_copy[word_bank[d][p]][q][p]);
      end
    end

    for (genvar q = 0; q < 3; q++) begin : g_pair_first
      for (genvar p = q + 1; p < 4; p++) begin : g_pair_second
        assign word_same[d][pair_index(q, p)] = same_word[q][p];
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_word
      logic [3:0] earlier;

      for (genvar q = 0; q < 4; q++) begin : g_earlier
        assign earlier[q] = (q < p) & same_word[q][p];
      end

      assign word_first[d][p] = word_found[d][p] & ~|earlier;
    end
  end

endmodule
