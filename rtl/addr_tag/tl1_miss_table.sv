// Miss table of one tag bank: four outstanding lines, their wait flags and fill lookups.
module tl1_miss_table (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][5:0]  line_set,          // stage 3 lines of the bank, by pixel
  input  logic [3:0][1:0]  line_barred,       // ways of the line's set whose fill has not drained
  input  logic [3:0]       head,              // head line of the bank
  input  logic [24:0]      head_tag,
  output logic             room,              // the head line may be looked up
  input  logic             compare_valid,
  input  logic [5:0]       compare_set,
  input  logic             compare_hit,
  input  logic             compare_way,
  input  logic             compare_hit_way,
  input  logic             compare_miss,
  input  logic [24:0]      compare_tag,
  output logic             wait_flag,
  input  logic             fill_cycle,        // fill_slot names this bank
  input  logic [6:0]       fill_entry,        // set and way
  output logic             fill_found,
  output logic [24:0]      fill_tag,
  input  logic [3:0]       requested_now,     // the line port took this entry's request
  output logic [3:0]       to_request,
  output logic [3:0][24:0] entry_tag,
  output logic [3:0][6:0]  entry_slot,
  output logic             outstanding_next
);

  logic [3:0] entry_valid;
  logic [3:0] entry_requested;

  // STAGE 3 ROOM
  // The lookup in the compare may still allocate a way and an entry, so it counts as taken.
  // A head line that is the line in the compare, or a pending line, will hit and needs neither.
  // The set terms are found for every line ahead of the head choice, so that only the tag
  // compares wait for the head.
  logic            one_entry;
  logic            two_entries;
  logic [3:0]      line_same_set;
  logic [3:0]      line_free_room;
  logic [3:0][3:0] line_held;    // pixel, entry: the entry holds a line of the pixel's set

  assign one_entry = ~&entry_valid;
  assign two_entries = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]) <= 3'd2;

  for (genvar p = 0; p < 4; p++) begin : g_line
    logic [1:0] line_used;
    logic [1:0] line_free;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign line_held[p][e] = entry_valid[e] & (entry_slot[e][6:1] == line_set[p]);
    end

    for (genvar w = 0; w < 2; w++) begin : g_way
      logic [3:0] uses;

      for (genvar e = 0; e < 4; e++) begin : g_entry
        assign uses[e] = line_held[p][e] & (entry_slot[e][0] == 1'(w));
      end

      assign line_used[w] = |uses;
    end

    assign line_same_set[p] = compare_valid & (compare_set == line_set[p]);
    assign line_free = ~line_used & ~line_barred[p];
    assign line_free_room[p] = (compare_valid ? two_entries : one_entry) & (line_same_set[p] ? &line_free : |line_free);
  end

  logic       head_same_set;
  logic [3:0] head_held;
  logic [3:0] head_pending;
  logic       head_known;

  assign head_same_set = |(head & line_same_set);

  for (genvar e = 0; e < 4; e++) begin : g_pending
    assign head_held[e] = |(head & {line_held[3][e], line_held[2][e], line_held[1][e], line_held[0][e]});
    assign head_pending[e] = head_held[e] & (entry_tag[e] == head_tag);
  end

  assign head_known = (head_same_set & (compare_tag == head_tag)) | (|head_pending);
  assign room = head_known | (|(head & line_free_room));

  // WAIT FLAG
  logic [1:0] compare_pending;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    logic [3:0] holds;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign holds[e] = entry_valid[e] & (entry_slot[e] == {compare_set, 1'(w)});
    end

    assign compare_pending[w] = |holds;
  end

  // A hit names its way without the LRU read, which the victim of a miss waits for.
  assign wait_flag = compare_miss | (compare_hit & compare_pending[compare_hit_way]);

  // FILL LOOKUP
  logic [3:0] fill_match;

  for (genvar e = 0; e < 4; e++) begin : g_fill
    assign fill_match[e] = fill_cycle & entry_valid[e] & (entry_slot[e] == fill_entry);
  end

  assign fill_found = |fill_match;

  always_comb begin
    fill_tag = '0;
    for (int e = 0; e < 4; e++) begin
      if (fill_match[e])
        fill_tag = entry_tag[e];
    end
  end

  // ALLOCATION
  logic [3:0] free_entry;
  logic [3:0] allocate;

  assign free_entry = ~entry_valid;
  assign allocate = compare_miss ? free_entry & (~free_entry + 4'd1) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 4'd0;
      entry_requested <= 4'd0;
    end else begin
      entry_valid <= (entry_valid & ~fill_match) | allocate;
      entry_requested <= (entry_requested | requested_now) & ~allocate;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_store
    always_ff @(posedge clk) begin
      if (allocate[e]) begin
        entry_tag[e] <= compare_tag;
        entry_slot[e] <= {compare_set, compare_way};
      end
    end
  end

  assign to_request = entry_valid & ~entry_requested;
  assign outstanding_next = |((entry_valid & ~fill_match) | allocate);

endmodule
