// Fill port register and the fill sequence through the address/tag partition and the quadrants.
module tl1_fill_port (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          ready_block_next,  // reset or initialization in the next cycle
  input  logic          lookup_hold,       // invalidate about to start or running

  // PORT
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [8:0]    fill_slot,
  input  logic [1023:0] fill_data,

  // ADDRESS/TAG PARTITION
  output logic          lookup_valid,
  output logic [8:0]    lookup_slot,
  input  logic          fill_accept,
  input  logic          fill_drop,
  output logic          fill_drained,

  // QUADRANTS
  input  logic [3:0]    fill_idle,
  output logic [1023:0] line_data,

  output logic          busy,
  output logic          lookup_busy        // a lookup is issued or a drain is awaited
);

  // PORT REGISTER
  logic          full_q;
  logic          full_next;
  logic          ready_q;
  logic          load;
  logic [8:0]    slot_q;
  logic [1023:0] data_q;
  logic          data_clk;

  assign load = fill_valid & ready_q;
  assign full_next = load | (full_q & ~fill_accept & ~fill_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      full_q <= full_next;
      ready_q <= ~ready_block_next & ~full_next;
    end
  end

  tl1_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slot_q <= fill_slot;
    data_q <= fill_data;
  end

  assign fill_ready = ready_q;
  assign lookup_slot = slot_q;
  assign line_data = data_q;

  // SEQUENCE
  // The quadrants' fill_idle describes the buffers from the second cycle after an accept
  // on, so the drain is judged from then.
  logic all_idle;
  logic lookup_q;
  logic pending_q;
  logic drain_delay_q;
  logic drain_armed_q;
  logic drained;
  logic issue;

  assign all_idle = &fill_idle;
  assign drained = drain_armed_q & all_idle;
  assign issue = full_q & ~lookup_q & ~pending_q & ~drain_delay_q & (~drain_armed_q | drained) & all_idle & ~lookup_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= 1'b0;
      pending_q <= 1'b0;
      drain_delay_q <= 1'b0;
      drain_armed_q <= 1'b0;
    end else begin
      lookup_q <= issue;
      if (lookup_q)
        pending_q <= 1'b1;
      else if (fill_accept || fill_drop)
        pending_q <= 1'b0;
      drain_delay_q <= fill_accept;
      if (drain_delay_q)
        drain_armed_q <= 1'b1;
      else if (drained)
        drain_armed_q <= 1'b0;
    end
  end

  assign lookup_valid = lookup_q;
  assign fill_drained = drained;
  assign busy = full_q | lookup_q | pending_q | drain_delay_q | drain_armed_q;
  assign lookup_busy = lookup_q | pending_q | drain_delay_q | drain_armed_q;

  // Checks start with the first reset, since the state before it is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  // The slot is taken by the address/tag partition, and the words by the quadrants, two or
  // more edges after the port register loads them. The layout times these paths so.
  assert property (@(posedge clk) disable iff (rst || !checks_armed) lookup_q |-> !$past(load));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) fill_accept |-> !$past(load));

endmodule
