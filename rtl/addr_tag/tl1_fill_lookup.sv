// Fill lookup answers and the victim bar on the last accepted fill.
module tl1_fill_lookup (
  input  logic       clk,
  input  logic       rst,
  input  logic       fill_valid,       // registered fill_valid
  input  logic [8:0] fill_slot,
  input  logic       fill_drained,     // registered fill_drained
  input  logic [3:0] fill_found,       // by tag bank
  output logic [3:0] fill_cycle,
  output logic       fill_accept,
  output logic       fill_drop,
  output logic       bar_valid,
  output logic [8:0] bar_slot
);

  logic found;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign fill_cycle[b] = fill_valid & (fill_slot[8:7] == 2'(b));
  end

  assign found = |fill_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_accept <= 1'b0;
      fill_drop <= 1'b0;
      bar_valid <= 1'b0;
    end else begin
      fill_accept <= fill_valid & found;
      fill_drop <= fill_valid & ~found;
      if (fill_valid & found)
        bar_valid <= 1'b1;
      else if (fill_drained)
        bar_valid <= 1'b0;
    end
  end

  // The slot is barred from the edge that clears its pending bit.
  always_ff @(posedge clk) begin
    if (fill_valid & found)
      bar_slot <= fill_slot;
  end

endmodule
