// Address/tag partition: tap addresses, line merge, tag lookup, miss handling and dispatch.
module tl1_addr_tag #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         quad_valid,
  input  logic [63:0]  quad_u,
  input  logic [63:0]  quad_v,
  input  logic [30:0]  quad_base,
  input  logic [12:0]  quad_pitch,
  input  logic         quad_format,
  output logic         quad_ready,
  output logic [15:0]  req_valid,
  output logic [143:0] req_slot,
  output logic [255:0] req_mask,
  output logic [31:0]  req_lane,
  output logic [79:0]  req_seq,
  output logic [15:0]  req_wait,
  output logic         done_valid,
  output logic [1:0]   done_lanes,
  input  logic         collected,
  output logic         line_valid,
  output logic [32:0]  line_addr,
  output logic [8:0]   line_slot,
  input  logic         line_ready,
  input  logic         fill_valid,
  input  logic [8:0]   fill_slot,
  output logic         fill_accept,
  output logic         fill_drop,
  input  logic         fill_drained,
  input  logic         invalidate,
  output logic         init_busy,
  output logic         busy,
  output logic         miss_outstanding,
  output logic [2:0]   ev_hits,
  output logic [2:0]   ev_pending_hits,
  output logic [2:0]   ev_misses,
  output logic         ev_tag_conflict,
  output logic         ev_bank_conflict
);

  // SCAN
  // The chains are stitched in layout.
  logic unused_scan;

  assign unused_scan = &{scan_en, scan_in};
  assign scan_out = 2'b00;

  // RESET AND INPUT REGISTERS
  logic       rst_q;
  logic       collected_q;
  logic       line_ready_q;
  logic       fill_valid_q;
  logic [8:0] fill_slot_q;
  logic       fill_drained_q;
  logic       invalidate_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      collected_q <= 1'b0;
      line_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_drained_q <= 1'b0;
      invalidate_q <= 1'b0;
    end else begin
      collected_q <= collected;
      line_ready_q <= line_ready;
      fill_valid_q <= fill_valid;
      fill_drained_q <= fill_drained;
      invalidate_q <= invalidate;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q <= fill_slot;
  end

  // TAG CLEAR
  logic       clearing;
  logic [5:0] clear_set;

  logic       clear_next;

  assign clear_next = rst_q | invalidate_q | (clearing & (clear_set != 6'd63));

  always_ff @(posedge clk) begin
    clearing <= clear_next;
    init_busy <= clear_next;
    if (rst_q | invalidate_q | ~clearing)
      clear_set <= 6'd0;
    else
      clear_set <= clear_set + 6'd1;
  end

  // STAGES 1 AND 2
  logic                  release_quad;
  logic                  occupied_next;
  logic                  lines_valid;
  logic [15:0][30:0]     line_address;
  logic [15:0][5:0]      line_set;
  logic [15:0]           line_first;
  logic [15:0]           line_late;
  logic [3:0][3:0][1:0]  line_owner;
  logic [15:0][3:0]      tap_word;
  logic [15:0][3:0]      word_first;
  logic [15:0][5:0]      word_same;
  logic [15:0][3:0][1:0] word_bank;

  tl1_tap_address u_tap_address (
    .clk           (clk),
    .rst           (rst_q),
    .hold          (clearing | invalidate_q),
    .quad_valid    (quad_valid),
    .quad_u        (quad_u),
    .quad_v        (quad_v),
    .quad_base     (quad_base),
    .quad_pitch    (quad_pitch),
    .quad_format   (quad_format),
    .quad_ready    (quad_ready),
    .release_quad  (release_quad),
    .occupied_next (occupied_next),
    .lines_valid   (lines_valid),
    .line_address  (line_address),
    .line_set      (line_set),
    .line_first    (line_first),
    .line_late     (line_late),
    .line_owner    (line_owner),
    .tap_word      (tap_word),
    .word_first    (word_first),
    .word_same     (word_same),
    .word_bank     (word_bank)
  );

  // STAGE 3: LOOKUP ORDER, STAGE 4: REQUESTS
  logic [3:0]       bank_open;
  logic [3:0]       head_valid;
  logic [3:0][3:0]  head;
  logic [3:0][5:0]  head_set;
  logic [3:0][24:0] head_tag;
  logic [3:0]       lookup;
  logic [3:0][8:0]  result_slot;
  logic [3:0]       result_wait;

  tl1_lookup_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk              (clk),
    .rst              (rst_q),
    .quad_valid       (lines_valid),
    .line_address     (line_address),
    .line_set         (line_set),
    .line_first       (line_first),
    .line_late        (line_late),
    .line_owner       (line_owner),
    .tap_word         (tap_word),
    .word_first       (word_first),
    .word_same        (word_same),
    .word_bank        (word_bank),
    .collected        (collected_q),
    .bank_open        (bank_open),
    .release_quad     (release_quad),
    .head_valid       (head_valid),
    .head             (head),
    .head_set         (head_set),
    .head_tag         (head_tag),
    .lookup           (lookup),
    .result_slot      (result_slot),
    .result_wait      (result_wait),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_mask         (req_mask),
    .req_lane         (req_lane),
    .req_seq          (req_seq),
    .req_wait         (req_wait),
    .done_valid       (done_valid),
    .done_lanes       (done_lanes),
    .ev_tag_conflict  (ev_tag_conflict),
    .ev_bank_conflict (ev_bank_conflict)
  );

  // FILL LOOKUP
  logic [3:0] fill_cycle;
  logic [3:0] fill_found;
  logic       bar_valid;
  logic [8:0] bar_slot;

  tl1_fill_lookup u_fill_lookup (
    .clk          (clk),
    .rst          (rst_q),
    .fill_valid   (fill_valid_q),
    .fill_slot    (fill_slot_q),
    .fill_drained (fill_drained_q),
    .fill_found   (fill_found),
    .fill_cycle   (fill_cycle),
    .fill_accept  (fill_accept),
    .fill_drop    (fill_drop),
    .bar_valid    (bar_valid),
    .bar_slot     (bar_slot)
  );

  // TAG BANKS AND MISS TABLES
  logic [3:0]              compare_valid;
  logic [3:0]              compare_hit;
  logic [3:0]              compare_pending;
  logic [3:0]              compare_miss;
  logic [15:0]             to_request;
  logic [15:0]             requested_now;
  logic [15:0][24:0]       entry_tag;
  logic [15:0][6:0]        entry_slot;
  logic [3:0]              outstanding_next;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        port_free;
    logic        room;
    logic        fill_write;
    logic [24:0] fill_tag;
    logic [5:0]  compare_set;
    logic        compare_way;
    logic        compare_hit_way;
    logic [24:0] compare_tag;
    logic        bar_here;
    logic [3:0][1:0] line_barred;
    logic [1:0]  compare_barred;

    assign bar_here = bar_valid & (bar_slot[8:7] == 2'(b));
    for (genvar p = 0; p < 4; p++) begin : g_line
      assign line_barred[p][0] = bar_here & (bar_slot[6:1] == line_set[4*b + p]) & ~bar_slot[0];
      assign line_barred[p][1] = bar_here & (bar_slot[6:1] == line_set[4*b + p]) & bar_slot[0];
    end
    assign compare_barred[0] = bar_here & (bar_slot[6:1] == compare_set) & ~bar_slot[0];
    assign compare_barred[1] = bar_here & (bar_slot[6:1] == compare_set) & bar_slot[0];
    assign bank_open[b] = port_free & room;
    assign fill_write = fill_found[b] & ~clearing;

    tl1_tag_bank #(
      .BANK (2'(b))
    ) u_tag_bank (
      .clk             (clk),
      .clear           (clearing),
      .clear_set       (clear_set),
      .rst             (rst_q),
      .read_valid      (head_valid[b]),
      .read_set        (head_set[b]),
      .lookup          (lookup[b]),
      .lookup_tag      (head_tag[b]),
      .port_free       (port_free),
      .fill_cycle      (fill_cycle[b]),
      .fill_write      (fill_write),
      .fill_entry      (fill_slot_q[6:0]),
      .fill_tag        (fill_tag),
      .way_barred      (compare_barred),
      .compare_valid   (compare_valid[b]),
      .compare_set     (compare_set),
      .compare_hit     (compare_hit[b]),
      .compare_pending (compare_pending[b]),
      .compare_miss    (compare_miss[b]),
      .compare_way     (compare_way),
      .compare_hit_way (compare_hit_way),
      .compare_tag     (compare_tag),
      .compare_slot    (result_slot[b])
    );

    tl1_miss_table u_miss_table (
      .clk              (clk),
      .rst              (rst_q),
      .line_set         (line_set[4*b +: 4]),
      .line_barred      (line_barred),
      .head             (head[b]),
      .head_tag         (head_tag[b]),
      .room             (room),
      .compare_valid    (compare_valid[b]),
      .compare_set      (compare_set),
      .compare_hit      (compare_hit[b]),
      .compare_way      (compare_way),
      .compare_hit_way  (compare_hit_way),
      .compare_miss     (compare_miss[b]),
      .compare_tag      (compare_tag),
      .wait_flag        (result_wait[b]),
      .fill_cycle       (fill_cycle[b]),
      .fill_entry       (fill_slot_q[6:0]),
      .fill_found       (fill_found[b]),
      .fill_tag         (fill_tag),
      .requested_now    (requested_now[4*b +: 4]),
      .to_request       (to_request[4*b +: 4]),
      .entry_tag        (entry_tag[4*b +: 4]),
      .entry_slot       (entry_slot[4*b +: 4]),
      .outstanding_next (outstanding_next[b])
    );
  end

  // LINE REQUESTS
  tl1_line_request u_line_request (
    .clk           (clk),
    .rst           (rst_q),
    .to_request    (to_request),
    .entry_tag     (entry_tag),
    .entry_slot    (entry_slot),
    .ready_last    (line_ready_q),
    .requested_now (requested_now),
    .line_valid    (line_valid),
    .line_addr     (line_addr),
    .line_slot     (line_slot)
  );

  // STATUS AND EVENTS
  logic [3:0] lookup_hit;
  logic [3:0] lookup_pending;

  assign lookup_hit = compare_valid & compare_hit & ~compare_pending;
  assign lookup_pending = compare_valid & compare_hit & compare_pending;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= 1'b0;
      miss_outstanding <= 1'b0;
      ev_hits <= 3'd0;
      ev_pending_hits <= 3'd0;
      ev_misses <= 3'd0;
    end else begin
      busy <= occupied_next | (|lookup);
      miss_outstanding <= |outstanding_next;
      ev_hits <= 3'(lookup_hit[0]) + 3'(lookup_hit[1]) + 3'(lookup_hit[2]) + 3'(lookup_hit[3]);
      ev_pending_hits <= 3'(lookup_pending[0]) + 3'(lookup_pending[1]) + 3'(lookup_pending[2])
                         + 3'(lookup_pending[3]);
      ev_misses <= 3'(compare_miss[0]) + 3'(compare_miss[1]) + 3'(compare_miss[2]) + 3'(compare_miss[3]);
    end
  end

endmodule
