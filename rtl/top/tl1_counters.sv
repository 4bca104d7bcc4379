// Event counters and the core side of the counter read handshake.
module tl1_counters (
  input  logic        clk,
  input  logic        rst,

  // EVENTS
  input  logic        quad_accepted,
  input  logic        tag_ticked,         // qualifies the partition's event outputs
  input  logic [2:0]  ev_hits,
  input  logic [2:0]  ev_pending_hits,
  input  logic [2:0]  ev_misses,
  input  logic        ev_tag_conflict,
  input  logic        ev_bank_conflict,
  input  logic        fill_accept,
  input  logic        fill_drop,
  input  logic        output_stall,

  // READ FROM THE APB DOMAIN
  input  logic        read_request_async,
  input  logic [3:0]  read_select,        // qualified by read_request_async
  output logic        read_ack,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 9;

  // EVENT REGISTERS
  // A gated partition holds its last outputs, so its events count only after an edge
  // at which its clock ran.
  logic [2:0] increment_q [COUNTERS];
  logic [2:0] increment   [COUNTERS];

  assign increment[0] = {2'd0, quad_accepted};
  assign increment[1] = tag_ticked ? ev_hits : 3'd0;
  assign increment[2] = tag_ticked ? ev_misses : 3'd0;
  assign increment[3] = tag_ticked ? ev_pending_hits : 3'd0;
  assign increment[4] = {2'd0, fill_accept};
  assign increment[5] = {2'd0, fill_drop};
  assign increment[6] = {2'd0, tag_ticked & ev_tag_conflict};
  assign increment[7] = {2'd0, tag_ticked & ev_bank_conflict};
  assign increment[8] = {2'd0, output_stall};

  // COUNTERS
  logic [31:0] count_q [COUNTERS];

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (rst) begin
        increment_q[counter] <= '0;
        count_q[counter] <= '0;
      end else begin
        increment_q[counter] <= increment[counter];
        count_q[counter] <= count_q[counter] + {29'd0, increment_q[counter]};
      end
    end
  end

  // READ HANDSHAKE
  // The value is captured at the rising edge of the request and held while read_ack is high.
  logic        request_seen;
  logic        request_prev_q;
  logic        request_rise;
  logic        ack_q;
  logic [31:0] data_q;

  tl1_sync_bit u_request_sync (
    .clk (clk),
    .d   (read_request_async),
    .q   (request_seen)
  );

  assign request_rise = request_seen & ~request_prev_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_prev_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      request_prev_q <= request_seen;
      ack_q <= request_seen & (ack_q | request_rise);
    end
  end

  // The value has no reset. A core reset drops the acknowledge, whose synchronized copy
  // lags, so the value must not change under it.
  always_ff @(posedge clk) begin
    if (request_rise)
      data_q <= (read_select < 4'(COUNTERS)) ? count_q[read_select] : 32'd0;
  end

  assign read_ack = ack_q;
  assign read_data = data_q;

endmodule
