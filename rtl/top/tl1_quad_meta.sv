// Return fields of each quad in flight, held by sequence number.
module tl1_quad_meta (
  input  logic        clk,
  input  logic        scan_en,

  // WRITE
  input  logic        write,
  input  logic [4:0]  write_seq,
  input  logic [11:0] write_tag,
  input  logic        write_format,
  input  logic [3:0]  write_half,      // bit 0 of u for pixels 0 to 3

  // READ
  input  logic [4:0]  read_seq,
  output logic [11:0] read_tag,
  output logic        read_format,
  output logic [3:0]  read_half
);

  localparam int QUADS = 32;

  logic [16:0] entry_fields [QUADS];

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_entry
    logic        entry_clk;
    logic [16:0] fields_q;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_seq == 5'(quad))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      fields_q <= {write_tag, write_format, write_half};

    assign entry_fields[quad] = fields_q;
  end

  assign {read_tag, read_format, read_half} = entry_fields[read_seq];

endmodule
