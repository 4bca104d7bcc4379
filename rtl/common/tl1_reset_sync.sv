// Reset synchronizer: an asynchronous active-low reset enters as data and leaves active high.
module tl1_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic released;

  tl1_sync_bit #(
    .STAGES (STAGES)
  ) u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
