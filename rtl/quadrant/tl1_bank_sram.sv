// Word store of one data bank, two SRAMs selected by slot bit 8.
module tl1_bank_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  slot,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] read_low;
  logic [63:0] read_high;
  logic        high_q;   // slot bit 8 of the last access

  fakeram_256x64 u_sram_low (
    .rd_out  (read_low),
    .addr_in (slot[7:0]),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & ~slot[8])
  );

  fakeram_256x64 u_sram_high (
    .rd_out  (read_high),
    .addr_in (slot[7:0]),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & slot[8])
  );

  always_ff @(posedge clk)
    high_q <= slot[8];

  assign read_data = high_q ? read_high : read_low;

endmodule
