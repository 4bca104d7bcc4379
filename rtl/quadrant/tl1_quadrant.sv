// Bank quadrant: four data banks, their collection position and the gather register.
module tl1_quadrant #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst,

  // SCAN
  // verilator lint_off UNUSEDSIGNAL
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]    scan_out,

  // REQUEST
  input  logic [3:0]    req_valid,
  input  logic [35:0]   req_slot,
  input  logic [63:0]   req_mask,
  input  logic [7:0]    req_lane,
  input  logic [19:0]   req_seq,
  input  logic [3:0]    req_wait,

  // FILL
  input  logic          fill_valid,
  input  logic [8:0]    fill_slot,
  input  logic [255:0]  fill_data,
  output logic          fill_idle,

  // COLLECTION
  input  logic          advance,
  input  logic          advance_last,
  output logic          clear_now,
  output logic          clear_next,
  output logic [1023:0] gather_data,
  output logic [15:0]   gather_mask
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // RESET
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // COLLECTION POSITION
  logic [4:0] position_seq;
  logic [1:0] position_lane;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      position_seq <= '0;
      position_lane <= '0;
    end else if (advance && advance_last) begin
      position_seq <= position_seq + 5'd1;
      position_lane <= '0;
    end else if (advance) begin
      position_lane <= position_lane + 2'd1;
    end
  end

  // BANKS
  logic [255:0] bank_word;
  logic [63:0]  bank_mask;
  logic [3:0]   unserved_now;
  logic [3:0]   unserved_next;
  logic [3:0]   unserved_after;
  logic [3:0]   fill_held;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tl1_bank #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .clk            (clk),
      .rst            (rst_q),
      .req_valid      (req_valid[bank]),
      .req_slot       (req_slot[9*bank +: 9]),
      .req_mask       (req_mask[16*bank +: 16]),
      .req_lane       (req_lane[2*bank +: 2]),
      .req_seq        (req_seq[5*bank +: 5]),
      .req_wait       (req_wait[bank]),
      .fill_valid     (fill_valid),
      .fill_slot      (fill_slot),
      .fill_word      (fill_data[64*bank +: 64]),
      .fill_held      (fill_held[bank]),
      .position_seq   (position_seq),
      .position_lane  (position_lane),
      .advance        (advance),
      .advance_last   (advance_last),
      .collect_word   (bank_word[64*bank +: 64]),
      .collect_mask   (bank_mask[16*bank +: 16]),
      .unserved_now   (unserved_now[bank]),
      .unserved_next  (unserved_next[bank]),
      .unserved_after (unserved_after[bank])
    );
  end

  // STATUS
  // The clear flags describe the position that holds after this edge, so a quad collected
  // in one lane can be followed by the next one in the very next cycle.
  // fill_idle registers the buffers of this cycle, so it still shows them empty in the
  // cycle after fill_valid.
  logic position_moves;

  assign position_moves = advance & advance_last;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clear_now <= 1'b1;
      clear_next <= 1'b1;
      fill_idle <= 1'b1;
    end else begin
      clear_now <= position_moves ? ~|unserved_next : ~|unserved_now;
      clear_next <= position_moves ? ~|unserved_after : ~|unserved_next;
      fill_idle <= ~|fill_held;
    end
  end

  // GATHER
  tl1_gather u_gather (
    .clk         (clk),
    .advance     (advance),
    .bank_word   (bank_word),
    .bank_mask   (bank_mask),
    .gather_data (gather_data),
    .gather_mask (gather_mask)
  );

endmodule
