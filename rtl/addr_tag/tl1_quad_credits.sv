// Bank queue credits and the record of quads in flight until collection.
module tl1_quad_credits #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0][2:0] need,        // words of the quad in each data bank
  input  logic             take,        // reserve need at this edge
  input  logic             collected,   // the oldest quad in flight returns its credits
  output logic             room
);

  localparam int CreditWidth = $clog2(QUEUE_DEPTH + 1);

  logic [15:0][CreditWidth-1:0] credits;
  logic [15:0][2:0]             held [16];   // words of each quad in flight
  logic [3:0]                   write_index;
  logic [3:0]                   read_index;
  logic [4:0]                   in_flight;
  logic [15:0]                  enough;

  for (genvar d = 0; d < 16; d++) begin : g_bank
    assign enough[d] = credits[d] >= CreditWidth'(need[d]);
  end

  assign room = (&enough) & ~in_flight[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      in_flight <= 5'd0;
    end else begin
      if (take)
        write_index <= write_index + 4'd1;
      if (collected)
        read_index <= read_index + 4'd1;
      in_flight <= in_flight + 5'(take) - 5'(collected);
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      held[write_index] <= need;
  end

  for (genvar d = 0; d < 16; d++) begin : g_credit
    logic [CreditWidth-1:0] spent;
    logic [CreditWidth-1:0] returned;

    assign spent = take ? CreditWidth'(need[d]) : '0;
    assign returned = collected ? CreditWidth'(held[read_index][d]) : '0;

    always_ff @(posedge clk) begin
      if (rst)
        credits[d] <= CreditWidth'(QUEUE_DEPTH);
      else
        credits[d] <= credits[d] - spent + returned;
    end
  end

endmodule
