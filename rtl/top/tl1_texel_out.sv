// Final gather, half select, and the texel output register with its skid entries.
module tl1_texel_out #(
  parameter int SKID_ENTRIES = 2
) (
  input  logic          clk,
  input  logic          skid_clk,        // branch of the top's gated clock
  input  logic          rst,
  input  logic          rst_port,        // any stage of the core reset
  input  logic          scan_en,

  // GATHER REGISTERS OF THE QUADRANTS
  input  logic [4095:0] gather_data,     // quadrant k in bits 1024k+1023:1024k
  input  logic [63:0]   gather_mask,     // quadrant k in bits 16k+15:16k
  input  logic          lane_valid,
  input  logic          lane_first,
  input  logic          lane_last,
  input  logic [11:0]   lane_tag,
  input  logic          lane_format,
  input  logic [3:0]    lane_half,

  // PORT
  output logic          texel_out_valid,
  input  logic          texel_out_ready,
  output logic [1023:0] texel_out_data,
  output logic [11:0]   texel_out_tag,
  output logic          texel_sent,
  output logic          busy
);

  localparam int INDEX_BITS = $clog2(SKID_ENTRIES);

  // FINAL GATHER
  // Each tap comes from one quadrant, and the others hold zero in its slot. Quadrants 0 and 1,
  // and 2 and 3, are joined beside their faces, so that only one word a tap crosses the middle
  // of the stack. The pairs are kept, since synthesis would otherwise fold all four into one
  // gate a bit and place it at the output.
  (* keep *) logic [1023:0] pair_low;    // quadrants 0 and 1
  (* keep *) logic [1023:0] pair_high;   // quadrants 2 and 3
  logic [15:0]                mask_low;
  logic [15:0]                mask_high;
  logic [1023:0]              texel;
  logic [15:0]                tap_mask;

  assign pair_low = gather_data[1023:0] | gather_data[2047:1024];
  assign pair_high = gather_data[3071:2048] | gather_data[4095:3072];
  assign mask_low = gather_mask[15:0] | gather_mask[31:16];
  assign mask_high = gather_mask[47:32] | gather_mask[63:48];
  assign tap_mask = mask_low | mask_high;

  always_comb begin
    for (int tap = 0; tap < 16; tap++) begin
      logic [63:0] word;
      logic        half;

      word = pair_low[64*tap +: 64] | pair_high[64*tap +: 64];
      half = lane_half[tap / 4] ^ tap[0];
      if (lane_format)
        texel[64*tap +: 64] = word;
      else if (half)
        texel[64*tap +: 64] = {32'd0, word[63:32]};
      else
        texel[64*tap +: 64] = {32'd0, word[31:0]};
    end
  end

  // ROUTING
  // The first lane of a quad picks its place: the output register when it is free and
  // nothing waits in the skid entries, else the next skid entry. Later lanes follow it.
  logic                  out_valid_q;
  logic                  out_filling_q;     // the output register holds part of a quad
  logic [SKID_ENTRIES-1:0] skid_used_q;
  logic [SKID_ENTRIES-1:0] skid_done_q;
  logic [INDEX_BITS-1:0] skid_head_q;
  logic [INDEX_BITS-1:0] skid_tail_q;
  logic                  to_skid_q;         // place of the quad in gathering
  logic [INDEX_BITS-1:0] entry_q;

  logic                  out_free;
  logic                  skid_empty;
  logic                  from_skid;
  logic                  lane_to_out;
  logic                  lane_to_skid;
  logic [INDEX_BITS-1:0] lane_entry;

  assign texel_sent = out_valid_q & texel_out_ready;
  assign out_free = (~out_valid_q & ~out_filling_q) | texel_sent;
  assign skid_empty = ~|skid_used_q;
  assign from_skid = out_free & skid_used_q[skid_head_q] & skid_done_q[skid_head_q];
  assign lane_to_out = lane_valid & (lane_first ? (out_free & skid_empty) : ~to_skid_q);
  assign lane_to_skid = lane_valid & ~lane_to_out;
  assign lane_entry = lane_first ? skid_tail_q : entry_q;

  always_ff @(posedge clk) begin
    if (rst_port)
      out_valid_q <= 1'b0;
    else if (from_skid || (lane_to_out && lane_last))
      out_valid_q <= 1'b1;
    else if (texel_sent)
      out_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_filling_q <= 1'b0;
      skid_used_q <= '0;
      skid_done_q <= '0;
      skid_head_q <= '0;
      skid_tail_q <= '0;
      to_skid_q <= 1'b0;
      entry_q <= '0;
    end else begin
      if (lane_to_out)
        out_filling_q <= ~lane_last;
      if (lane_valid && lane_first) begin
        to_skid_q <= lane_to_skid;
        entry_q <= skid_tail_q;
      end
      for (int entry = 0; entry < SKID_ENTRIES; entry++) begin
        if (from_skid && skid_head_q == INDEX_BITS'(entry)) begin
          skid_used_q[entry] <= 1'b0;
          skid_done_q[entry] <= 1'b0;
        end
        if (lane_to_skid && lane_first && skid_tail_q == INDEX_BITS'(entry))
          skid_used_q[entry] <= 1'b1;
        if (lane_to_skid && lane_last && lane_entry == INDEX_BITS'(entry))
          skid_done_q[entry] <= 1'b1;
      end
      if (from_skid)
        skid_head_q <= (skid_head_q == INDEX_BITS'(SKID_ENTRIES - 1)) ? '0 : skid_head_q + 1'b1;
      if (lane_to_skid && lane_first)
        skid_tail_q <= (skid_tail_q == INDEX_BITS'(SKID_ENTRIES - 1)) ? '0 : skid_tail_q + 1'b1;
    end
  end

  // SKID ENTRIES
  logic [1023:0] skid_data [SKID_ENTRIES];
  logic [11:0]   skid_tag [SKID_ENTRIES];

  for (genvar entry = 0; entry < SKID_ENTRIES; entry++) begin : g_skid
    logic        lane_here;
    logic [11:0] tag_q;

    assign lane_here = lane_to_skid & (lane_entry == INDEX_BITS'(entry));

    for (genvar tap = 0; tap < 16; tap++) begin : g_slot
      logic        slot_clk;
      logic [63:0] data_q;

      tl1_clock_gate u_gate (
        .clk         (skid_clk),
        .enable      (lane_here & tap_mask[tap]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        data_q <= texel[64*tap +: 64];

      assign skid_data[entry][64*tap +: 64] = data_q;
    end

    always_ff @(posedge skid_clk) begin
      if (lane_here && lane_first)
        tag_q <= lane_tag;
    end

    assign skid_tag[entry] = tag_q;
  end

  // OUTPUT REGISTER
  // A lane enters the output register only while the skid entries are empty, and a quad
  // leaves the skid entries only while they hold one. The word select therefore follows
  // skid_empty alone, which keeps texel_out_ready off the select of 1,024 multiplexers.
  logic [11:0]   out_tag_q;
  logic [1023:0] out_next;
  logic [11:0]   out_tag_next;

  always_comb begin
    out_next = texel;
    out_tag_next = lane_tag;
    for (int entry = 0; entry < SKID_ENTRIES; entry++) begin
      if (!skid_empty && skid_head_q == INDEX_BITS'(entry)) begin
        out_next = skid_data[entry];
        out_tag_next = skid_tag[entry];
      end
    end
  end

  for (genvar tap = 0; tap < 16; tap++) begin : g_out_slot
    logic        slot_clk;
    logic [63:0] data_q;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (from_skid | (lane_to_out & tap_mask[tap])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      data_q <= out_next[64*tap +: 64];

    assign texel_out_data[64*tap +: 64] = data_q;
  end

  always_ff @(posedge clk) begin
    if (from_skid || (lane_to_out && lane_first))
      out_tag_q <= out_tag_next;
  end

  assign texel_out_valid = out_valid_q;
  assign texel_out_tag = out_tag_q;
  assign busy = out_valid_q | out_filling_q | ~skid_empty;

endmodule
