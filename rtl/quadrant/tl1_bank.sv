// One data bank: request queue, conflict pick, fill word buffer and SRAMs.
module tl1_bank #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,

  // REQUEST
  input  logic        req_valid,
  input  logic [8:0]  req_slot,
  input  logic [15:0] req_mask,
  input  logic [1:0]  req_lane,
  input  logic [4:0]  req_seq,
  input  logic        req_wait,

  // FILL
  input  logic        fill_valid,
  input  logic [8:0]  fill_slot,
  input  logic [63:0] fill_word,
  output logic        fill_held,

  // COLLECTION
  input  logic [4:0]  position_seq,
  input  logic [1:0]  position_lane,
  input  logic        advance,
  input  logic        advance_last,
  output logic [63:0] collect_word,
  output logic [15:0] collect_mask,
  output logic        unserved_now,
  output logic        unserved_next,
  output logic        unserved_after
);

  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  // Bit of the pair (first, second), first < second.
  function automatic int pair_index(int first, int second);
    return first * (2 * QUEUE_DEPTH - first - 1) / 2 + second - first - 1;
  endfunction

  // QUEUE ENTRIES
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_wait;
  logic [QUEUE_DEPTH-1:0] entry_served;
  logic [8:0]             entry_slot [QUEUE_DEPTH];
  logic [15:0]            entry_mask [QUEUE_DEPTH];
  logic [1:0]             entry_lane [QUEUE_DEPTH];
  logic [4:0]             entry_seq  [QUEUE_DEPTH];
  logic [63:0]            entry_data [QUEUE_DEPTH];
  logic [PAIRS-1:0]       arrival_q;           // pair bit set: the lower entry arrived first
  logic [QUEUE_DEPTH-1:0] granted_q;           // read data for these entries at this edge
  logic [QUEUE_DEPTH-1:0] collect_select_q;    // entries of the collection position

  // ALLOCATION
  // The first free entry takes the request fields in every cycle and only its valid bit
  // waits for req_valid, which keeps that late input off the wide enables. The address/tag
  // partition holds queue credits, so a request never finds the queue full.
  logic [QUEUE_DEPTH-1:0] free_entry;

  assign free_entry = ~entry_valid & (entry_valid + QUEUE_DEPTH'(1));

  // AGE ORDER AND SLOT MATCHES
  // Every pair of entries is compared in parallel with the pick, so that the grant needs no
  // compare behind the picked slot.
  logic [QUEUE_DEPTH-1:0] older_than [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] same_slot  [QUEUE_DEPTH];

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      older_than[entry] = '0;
      for (int other = 0; other < QUEUE_DEPTH; other++) begin
        same_slot[entry][other] = entry_slot[entry] == entry_slot[other];
        if (other < entry)
          older_than[entry][other] = arrival_q[pair_index(other, entry)];
        else if (other > entry)
          older_than[entry][other] = ~arrival_q[pair_index(entry, other)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int first = 0; first < QUEUE_DEPTH; first++) begin
      for (int second = first + 1; second < QUEUE_DEPTH; second++) begin
        if (free_entry[first])
          arrival_q[pair_index(first, second)] <= 1'b0;
        else if (free_entry[second])
          arrival_q[pair_index(first, second)] <= 1'b1;
      end
    end
  end

  // READY ENTRIES
  logic [QUEUE_DEPTH-1:0] eligible;

  assign eligible = entry_valid & ~entry_wait & ~entry_served;

  // FILL WORD BUFFER
  // The word is held while a ready, unserved entry still reads the old line in its slot.
  logic                   fill_held_q;
  logic [8:0]             fill_slot_q;
  logic [63:0]            fill_word_q;
  logic [QUEUE_DEPTH-1:0] on_fill_slot;
  logic                   fill_write;
  logic                   arrival_waits;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      on_fill_slot[entry] = entry_slot[entry] == fill_slot_q;
  end

  assign fill_write = fill_held_q & ~|(eligible & on_fill_slot);
  assign arrival_waits = fill_held_q & ~fill_write & (req_slot == fill_slot_q);
  assign fill_held = fill_held_q;

  always_ff @(posedge clk) begin
    if (rst)
      fill_held_q <= 1'b0;
    else if (fill_valid)
      fill_held_q <= 1'b1;
    else if (fill_write)
      fill_held_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_slot_q <= fill_slot;
      fill_word_q <= fill_word;
    end
  end

  // CONFLICT PICK
  logic [QUEUE_DEPTH-1:0] oldest;
  logic [QUEUE_DEPTH-1:0] pick_group;          // ready entries on the oldest one's slot
  logic [QUEUE_DEPTH-1:0] grant;
  logic [8:0]             read_slot;
  logic                   read;

  assign read = |eligible & ~fill_write;

  always_comb begin
    read_slot = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      oldest[entry] = eligible[entry] & ~|(eligible & older_than[entry]);
      read_slot |= entry_slot[entry] & {9{oldest[entry]}};
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      pick_group[entry] = eligible[entry] & |(oldest & same_slot[entry]);
  end

  assign grant = fill_write ? '0 : pick_group;

  // SRAMS
  // A fill write takes the SRAM in place of a pick.
  logic [63:0] read_data;

  tl1_bank_sram u_sram (
    .clk        (clk),
    .enable     (read | fill_write),
    .write      (fill_write),
    .slot       (fill_write ? fill_slot_q : read_slot),
    .write_data (fill_word_q),
    .read_data  (read_data)
  );

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (rst)
        entry_valid[entry] <= 1'b0;
      else if (free_entry[entry])
        entry_valid[entry] <= req_valid;
      else if (advance && collect_select_q[entry])
        entry_valid[entry] <= 1'b0;

      // An entry written at the edge of a fill write keeps req_wait, since the wake-up
      // covers only the entries already queued.
      if (free_entry[entry]) begin
        entry_slot[entry] <= req_slot;
        entry_mask[entry] <= req_mask;
        entry_lane[entry] <= req_lane;
        entry_seq[entry] <= req_seq;
        entry_wait[entry] <= req_wait | arrival_waits;
        entry_served[entry] <= 1'b0;
      end else begin
        if (grant[entry])
          entry_served[entry] <= 1'b1;
        if (fill_write && on_fill_slot[entry])
          entry_wait[entry] <= 1'b0;
      end

      if (granted_q[entry])
        entry_data[entry] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      granted_q <= '0;
    else
      granted_q <= grant;
  end

  // COLLECTION SELECT
  // Selects are registered for the position that holds after this edge, so that
  // advance only steers a multiplexer here and enables the gather register.
  logic [4:0]             next_seq;
  logic [4:0]             after_seq;
  logic [1:0]             next_lane;
  logic [QUEUE_DEPTH-1:0] of_quad;
  logic [QUEUE_DEPTH-1:0] of_next_quad;
  logic [QUEUE_DEPTH-1:0] of_after_quad;
  logic [QUEUE_DEPTH-1:0] at_position;
  logic [QUEUE_DEPTH-1:0] at_next_lane;
  logic [QUEUE_DEPTH-1:0] at_next_quad;

  assign next_seq = position_seq + 5'd1;
  assign after_seq = position_seq + 5'd2;
  assign next_lane = position_lane + 2'd1;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      of_quad[entry] = entry_seq[entry] == position_seq;
      of_next_quad[entry] = entry_seq[entry] == next_seq;
      of_after_quad[entry] = entry_seq[entry] == after_seq;
      at_position[entry] = entry_valid[entry] & of_quad[entry] & (entry_lane[entry] == position_lane);
      at_next_lane[entry] = entry_valid[entry] & of_quad[entry] & (entry_lane[entry] == next_lane);
      at_next_quad[entry] = entry_valid[entry] & of_next_quad[entry] & (entry_lane[entry] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      collect_select_q <= '0;
    else if (!advance)
      collect_select_q <= at_position;
    else if (advance_last)
      collect_select_q <= at_next_quad;
    else
      collect_select_q <= at_next_lane;
  end

  always_comb begin
    collect_word = '0;
    collect_mask = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      collect_word |= entry_data[entry] & {64{collect_select_q[entry]}};
      collect_mask |= entry_mask[entry] & {16{collect_select_q[entry]}};
    end
  end

  // QUAD STATUS
  // Entries granted in this cycle and requests stored at this edge are counted. The fill
  // write settles late, so it only decides whether the pick group stays unserved.
  logic [QUEUE_DEPTH-1:0] open;

  assign open = entry_valid & ~entry_served & ~pick_group;
  assign unserved_now = |(open & of_quad) | (fill_write & |(pick_group & of_quad)) |
                        (req_valid & (req_seq == position_seq));
  assign unserved_next = |(open & of_next_quad) | (fill_write & |(pick_group & of_next_quad)) |
                         (req_valid & (req_seq == next_seq));
  assign unserved_after = |(open & of_after_quad) | (fill_write & |(pick_group & of_after_quad)) |
                          (req_valid & (req_seq == after_seq));

  // CHECKS
  // Checks start with the first reset, since the state before it is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  // The top sends a fill only into empty buffers, and credits keep requests from a full queue.
  assert property (@(posedge clk) disable iff (rst || !checks_armed) fill_valid |-> !fill_held_q);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) req_valid |-> !(&entry_valid));

  // fill word held by a ready reader of the old line
  cover property (@(posedge clk) disable iff (rst || !checks_armed) fill_held_q && !fill_write);

endmodule
