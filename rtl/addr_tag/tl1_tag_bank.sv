// Tag bank: two ways of tag entries with LRU bits, compare and allocation.
module tl1_tag_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        clear,            // write clear_set of both ways to zero
  input  logic [5:0]  clear_set,
  input  logic        rst,
  input  logic        read_valid,       // head line of the bank, read ahead of the choice
  input  logic [5:0]  read_set,
  input  logic        lookup,           // the head line is looked up at this edge
  input  logic [24:0] lookup_tag,
  output logic        port_free,        // a lookup may read in this cycle
  input  logic        fill_cycle,       // a fill of this bank is looked up in this cycle
  input  logic        fill_write,       // and its pending bit is written off
  input  logic [6:0]  fill_entry,       // set and way
  input  logic [24:0] fill_tag,
  input  logic [1:0]  way_barred,       // ways of the compared set whose fill has not drained
  output logic        compare_valid,
  output logic [5:0]  compare_set,
  output logic        compare_hit,
  output logic        compare_pending,
  output logic        compare_miss,
  output logic        compare_way,
  output logic        compare_hit_way,
  output logic [24:0] compare_tag,
  output logic [8:0]  compare_slot
);

  // ENTRY FORMAT
  localparam int TagBits = 25;
  localparam int Valid = 25;
  localparam int Pending = 26;

  // ALLOCATION WRITE QUEUE
  // A pending clear takes the port in its fill cycle, so an allocation can wait behind it.
  logic [1:0]        queued;
  logic [1:0][5:0]   queued_set;
  logic [1:0]        queued_way;
  logic [1:0][24:0]  queued_tag;
  logic              head_written;

  assign head_written = queued[0] & ~clear & ~fill_write;
  assign port_free = ~clear & ~fill_cycle & ~queued[0];

  // SRAM PORT
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [5:0]        sram_address;
  logic [27:0]       sram_data;
  logic [1:0][27:0]  stored;

  always_comb begin
    sram_enable = 2'b00;
    sram_write = 2'b00;
    sram_address = read_set;
    sram_data = {3'b011, queued_tag[0]};
    if (clear) begin
      sram_enable = 2'b11;
      sram_write = 2'b11;
      sram_address = clear_set;
      sram_data = '0;
    end else if (fill_write) begin
      sram_enable = fill_entry[0] ? 2'b10 : 2'b01;
      sram_write = 2'b11;
      sram_address = fill_entry[6:1];
      sram_data = {3'b001, fill_tag};
    end else if (queued[0]) begin
      sram_enable = queued_way[0] ? 2'b10 : 2'b01;
      sram_write = 2'b11;
      sram_address = queued_set[0];
    end else if (read_valid & ~fill_cycle) begin
      sram_enable = 2'b11;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    tl1_tag_sram u_way (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .write      (sram_write[w]),
      .address    (sram_address),
      .write_data (sram_data),
      .read_data  (stored[w])
    );
  end

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= lookup;
  end

  // The way compare reads its own copy of the tag, so that the miss table's load stays off
  // the compare and the wait flag behind it.
  logic [24:0] compare_key;

  always_ff @(posedge clk) begin
    if (lookup) begin
      compare_set <= read_set;
      compare_tag <= lookup_tag;
      compare_key <= lookup_tag;
    end
  end

  // COMPARE
  // A lookup's read finds the port free, so at most the allocation of the lookup before it
  // is still queued, and that entry stands in for the way it writes.
  logic [1:0]  bypass;
  logic [1:0]  entry_pending;
  logic [1:0]  match;
  logic        queued_match;
  logic        hit_way;
  logic        victim;
  logic [63:0] lru;
  logic [1:0]  free_way;

  assign queued_match = queued_tag[0] == compare_key;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign bypass[w] = queued[0] & (queued_set[0] == compare_set) & (queued_way[0] == 1'(w));
    assign entry_pending[w] = bypass[w] | stored[w][Pending];
    assign match[w] = bypass[w] ? queued_match : stored[w][Valid] & (stored[w][TagBits-1:0] == compare_key);
  end

  assign compare_hit = |match;
  assign hit_way = match[1];
  assign compare_pending = entry_pending[hit_way];

  // VICTIM
  // The LRU way among those neither pending nor barred; stage 3 lets no lookup in without one.
  assign free_way = ~entry_pending & ~way_barred;
  assign victim = &free_way ? lru[compare_set] : free_way[1];
  assign compare_miss = compare_valid & ~compare_hit;
  assign compare_way = compare_hit ? hit_way : victim;
  assign compare_hit_way = hit_way;
  assign compare_slot = {BANK, compare_set, compare_way};

  logic [1:0] remaining;   // queue after the head is written, as a thermometer

  assign remaining = head_written ? {1'b0, queued[1]} : queued;

  always_ff @(posedge clk) begin
    if (rst)
      queued <= 2'b00;
    else if (compare_miss)
      queued <= {remaining[0], 1'b1};
    else
      queued <= remaining;
  end

  always_ff @(posedge clk) begin
    if (head_written) begin
      queued_set[0] <= queued_set[1];
      queued_way[0] <= queued_way[1];
      queued_tag[0] <= queued_tag[1];
    end
    if (compare_miss & ~remaining[0]) begin
      queued_set[0] <= compare_set;
      queued_way[0] <= victim;
      queued_tag[0] <= compare_tag;
    end
    if (compare_miss & remaining[0]) begin
      queued_set[1] <= compare_set;
      queued_way[1] <= victim;
      queued_tag[1] <= compare_tag;
    end
  end

  // LRU BITS
  always_ff @(posedge clk) begin
    if (clear)
      lru[clear_set] <= 1'b0;
    else if (compare_valid)
      lru[compare_set] <= ~compare_way;
  end

endmodule
