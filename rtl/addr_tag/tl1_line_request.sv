// Line request port: miss-table entries offered to the top in turn.
module tl1_line_request (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       to_request,      // 4 * tag bank + entry
  input  logic [15:0][24:0] entry_tag,
  input  logic [15:0][6:0]  entry_slot,      // set and way
  input  logic              ready_last,      // line_ready as registered at the last edge
  output logic [15:0]       requested_now,
  output logic              line_valid,
  output logic [32:0]       line_addr,
  output logic [8:0]        line_slot
);

  // line_ready is only seen a cycle late, so a request is shown for one cycle and shown again
  // later if it was not taken. Showing it two cycles running could send it twice.
  logic        showing;        // copy of line_valid for the logic, so the port flop drives the port alone
  logic        shown;
  logic [3:0]  shown_index;
  logic        taken;
  logic [15:0] candidates;
  logic [15:0] after;
  logic [15:0] pool;
  logic [15:0] pick;
  logic [3:0]  pick_index;

  assign taken = shown & ready_last;
  assign requested_now = taken ? 16'd1 << shown_index : 16'd0;
  assign candidates = to_request & ~requested_now;
  assign after = candidates & ~((16'd2 << shown_index) - 16'd1);
  assign pool = (after != 16'd0) ? after : candidates;
  assign pick = pool & (~pool + 16'd1);

  always_comb begin
    pick_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (pick[i])
        pick_index = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      showing <= 1'b0;
      shown <= 1'b0;
      shown_index <= 4'd0;
    end else begin
      line_valid <= ~showing & (candidates != 16'd0);
      showing <= ~showing & (candidates != 16'd0);
      shown <= showing;
      if (~showing & (candidates != 16'd0))
        shown_index <= pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (~showing & (candidates != 16'd0)) begin
      line_slot <= {pick_index[3:2], entry_slot[pick_index]};
      line_addr <= {entry_tag[pick_index], entry_slot[pick_index][6:1] ^ entry_tag[pick_index][5:0], pick_index[3:2]};
    end
  end

endmodule
