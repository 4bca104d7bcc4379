// Bit synchronizer, a chain of flip-flops in the receiving clock domain.
module tl1_sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The chain has no reset, so that nothing but d reaches its first flip-flop.
  logic [STAGES-1:0] chain_q;

  always_ff @(posedge clk)
    chain_q <= {chain_q[STAGES-2:0], d};

  assign q = chain_q[STAGES-1];

endmodule
