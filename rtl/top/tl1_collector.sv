// Collector: advances the quadrants through the lanes of each quad, strictly in order.
module tl1_collector #(
  parameter int OUTPUT_SLOTS = 3
) (
  input  logic        clk,
  input  logic        rst,

  // ADDRESS/TAG PARTITION
  input  logic        done_valid,
  input  logic [1:0]  done_lanes,
  output logic        collected,

  // QUADRANTS
  input  logic [3:0]  clear_now,
  input  logic [3:0]  clear_next,
  output logic        advance,
  output logic        advance_last,

  // RETURN FIELDS
  output logic [4:0]  advance_seq,
  input  logic [11:0] meta_tag,
  input  logic        meta_format,
  input  logic [3:0]  meta_half,

  // LANE IN THE GATHER REGISTERS
  output logic        lane_valid,
  output logic        lane_first,
  output logic        lane_last,
  output logic [11:0] lane_tag,
  output logic        lane_format,
  output logic [3:0]  lane_half,

  // OUTPUT CREDITS
  input  logic        texel_sent,
  output logic        busy
);

  // DONE MARKERS
  // The lane count of quad q is kept at index q. A quad counts as done once its marker
  // was sampled two edges before the advance edge, as the quadrants' clears require.
  logic [4:0] done_seq_q;
  logic [4:0] done_aged_q;
  logic [1:0] lanes_q [32];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seq_q <= '0;
      done_aged_q <= '0;
    end else begin
      if (done_valid)
        done_seq_q <= done_seq_q + 5'd1;
      done_aged_q <= done_seq_q;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid)
      lanes_q[done_seq_q] <= done_lanes;
  end

  // POSITION
  // quad_q and lane_q name the next lane to advance. position_q follows the quadrants'
  // collection position, which their clear flags describe.
  logic [4:0] quad_q;
  logic [1:0] lane_q;
  logic [4:0] position_q;
  logic       quad_clear_q;     // quad_q has been reported clear by every quadrant
  logic       after_clear_q;    // the same for the quad after quad_q
  logic       advance_q;
  logic       advance_last_q;
  logic       collected_q;
  logic [4:0] advance_seq_q;
  logic       advance_first_q;

  logic [4:0] done_ahead;
  logic [4:0] distance;
  logic       quad_done;
  logic       after_done;
  logic       all_now;
  logic       all_next;
  logic       quad_clear;
  logic       after_clear;
  logic       first;
  logic       last;
  logic       room;
  logic       go;

  assign done_ahead = done_aged_q - quad_q;
  assign quad_done = done_ahead != 5'd0;
  assign after_done = done_ahead > 5'd1;
  assign distance = quad_q - position_q;
  assign all_now = &clear_now;
  assign all_next = &clear_next;
  assign quad_clear = quad_clear_q | (quad_done & (((distance == 5'd0) & all_now) | ((distance == 5'd1) & all_next)));
  assign after_clear = after_clear_q | (after_done & (distance == 5'd0) & all_next);
  assign first = lane_q == 2'd0;
  assign last = lane_q == lanes_q[quad_q];
  assign go = quad_done & quad_clear & (room | ~first);

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_q <= '0;
      lane_q <= '0;
      position_q <= '0;
      quad_clear_q <= 1'b0;
      after_clear_q <= 1'b0;
      advance_q <= 1'b0;
      advance_last_q <= 1'b0;
      collected_q <= 1'b0;
      advance_first_q <= 1'b0;
    end else begin
      position_q <= position_q + {4'd0, advance_q & advance_last_q};
      advance_q <= go;
      advance_last_q <= go & last;
      collected_q <= go & last;
      advance_first_q <= first;
      if (go && last) begin
        quad_q <= quad_q + 5'd1;
        lane_q <= '0;
        quad_clear_q <= after_clear;
        after_clear_q <= 1'b0;
      end else begin
        if (go)
          lane_q <= lane_q + 2'd1;
        quad_clear_q <= quad_clear;
        after_clear_q <= after_clear;
      end
    end
  end

  always_ff @(posedge clk)
    advance_seq_q <= quad_q;

  assign advance = advance_q;
  assign advance_last = advance_last_q;
  assign collected = collected_q;
  assign advance_seq = advance_seq_q;

  // GATHER STAGE
  logic        lane_valid_q;
  logic        lane_first_q;
  logic        lane_last_q;
  logic [11:0] lane_tag_q;
  logic        lane_format_q;
  logic [3:0]  lane_half_q;

  always_ff @(posedge clk) begin
    if (rst)
      lane_valid_q <= 1'b0;
    else
      lane_valid_q <= advance_q;
  end

  always_ff @(posedge clk) begin
    if (advance_q) begin
      lane_first_q <= advance_first_q;
      lane_last_q <= advance_last_q;
      lane_tag_q <= meta_tag;
      lane_format_q <= meta_format;
      lane_half_q <= meta_half;
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_first = lane_first_q;
  assign lane_last = lane_last_q;
  assign lane_tag = lane_tag_q;
  assign lane_format = lane_format_q;
  assign lane_half = lane_half_q;

  // OUTPUT CREDITS
  // A quad holds a credit from the advance of its first lane until the filter takes it,
  // three edges later at the soonest. A credit freed by a transfer at this edge is used
  // at once, so three output slots carry one quad a cycle.
  logic [2:0] outstanding_q;

  assign room = (outstanding_q - {2'd0, texel_sent}) < 3'(OUTPUT_SLOTS);

  always_ff @(posedge clk) begin
    if (rst)
      outstanding_q <= '0;
    else
      outstanding_q <= outstanding_q + {2'd0, go & first} - {2'd0, texel_sent};
  end

  assign busy = advance_q | lane_valid_q;

endmodule
