// Gather register of a quadrant, the collected lane's words placed by tap mask.
module tl1_gather (
  input  logic          clk,
  input  logic          advance,
  input  logic [255:0]  bank_word,
  input  logic [63:0]   bank_mask,
  output logic [1023:0] gather_data,
  output logic [15:0]   gather_mask
);

  logic [1023:0] tap_data;
  logic [15:0]   tap_mask;

  always_comb begin
    tap_data = '0;
    tap_mask = '0;
    for (int tap = 0; tap < 16; tap++) begin
      for (int bank = 0; bank < 4; bank++) begin
        tap_data[64*tap +: 64] |= bank_word[64*bank +: 64] & {64{bank_mask[16*bank + tap]}};
        tap_mask[tap] |= bank_mask[16*bank + tap];
      end
    end
  end

  // The enable is the only logic behind advance, which arrives late.
  always_ff @(posedge clk) begin
    if (advance) begin
      gather_data <= tap_data;
      gather_mask <= tap_mask;
    end
  end

endmodule
