// Quad-in queue: the head register that feeds stage 1 and three entries behind it.
module tl1_quad_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        block_next,      // reset, initialization or invalidate in the next cycle

  // PORT
  input  logic        quad_in_valid,
  output logic        quad_in_ready,
  input  logic [63:0] quad_in_u,
  input  logic [63:0] quad_in_v,
  input  logic [30:0] quad_in_base,
  input  logic [12:0] quad_in_pitch,
  input  logic        quad_in_format,
  input  logic [11:0] quad_in_tag,
  output logic        accepted,        // a quad is taken at this edge

  // HEAD
  output logic        head_valid,
  output logic [63:0] head_u,
  output logic [63:0] head_v,
  output logic [30:0] head_base,
  output logic [12:0] head_pitch,
  output logic        head_format,
  output logic [11:0] head_tag,
  input  logic        head_ready,      // quad_ready of the address/tag partition
  output logic        head_pop,        // the head is taken at this edge
  output logic [4:0]  head_seq,        // sequence number of the head

  // IN FLIGHT
  input  logic        quad_finished,   // the last lane of a quad is gathered at this edge
  output logic        inflight_none    // no quad between acceptance and its last gather
);

  localparam int FIELDS = 185;
  localparam int ENTRIES = 3;
  localparam int INFLIGHT_LIMIT = 32;

  logic [FIELDS-1:0] port_fields;

  assign port_fields = {quad_in_tag, quad_in_format, quad_in_pitch, quad_in_base, quad_in_v, quad_in_u};

  // HANDSHAKE
  // quad_in_ready also holds the quads between acceptance and their last gather to 32,
  // the number of return fields kept by sequence number. The gather stage lies at the far
  // side of the die, so its count of finished quads is taken two edges late. The count then
  // stands high for two cycles, which only delays a quad at the limit.
  logic       ready_q;
  logic       head_valid_q;
  logic       head_valid_next;
  logic       head_from_port;
  logic       head_from_entry;
  logic       entry_write;
  logic [1:0] stored_q;          // entries behind the head
  logic [1:0] stored_next;
  logic [1:0] read_index_q;
  logic [1:0] write_index_q;
  logic [5:0] inflight_q;
  logic [5:0] inflight_next;
  logic [1:0] finished_q;        // quad_finished, one and two edges ago
  logic [4:0] head_seq_q;

  assign quad_in_ready = ready_q;
  assign accepted = quad_in_valid & ready_q;
  assign head_pop = head_valid_q & head_ready;
  assign head_from_entry = head_pop & (stored_q != 2'd0);
  assign head_from_port = accepted & (stored_q == 2'd0) & (~head_valid_q | head_pop);
  assign entry_write = accepted & ~head_from_port;
  assign stored_next = stored_q + {1'b0, entry_write} - {1'b0, head_from_entry};
  assign head_valid_next = head_from_port | head_from_entry | (head_valid_q & ~head_pop);
  assign inflight_next = inflight_q + {5'd0, accepted} - {5'd0, finished_q[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      stored_q <= '0;
      read_index_q <= '0;
      write_index_q <= '0;
      inflight_q <= '0;
      finished_q <= '0;
      head_seq_q <= '0;
    end else begin
      ready_q <= ~block_next & ~(head_valid_next & (stored_next == 2'(ENTRIES))) & (inflight_next < 6'(INFLIGHT_LIMIT));
      head_valid_q <= head_valid_next;
      stored_q <= stored_next;
      inflight_q <= inflight_next;
      finished_q <= {finished_q[0], quad_finished};
      if (head_from_entry)
        read_index_q <= (read_index_q == 2'(ENTRIES - 1)) ? 2'd0 : read_index_q + 2'd1;
      if (entry_write)
        write_index_q <= (write_index_q == 2'(ENTRIES - 1)) ? 2'd0 : write_index_q + 2'd1;
      if (head_pop)
        head_seq_q <= head_seq_q + 5'd1;
    end
  end

  // ENTRIES
  logic [FIELDS-1:0] entry_fields [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic              entry_clk;
    logic [FIELDS-1:0] fields_q;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write & (write_index_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      fields_q <= port_fields;

    assign entry_fields[entry] = fields_q;
  end

  // HEAD
  logic [FIELDS-1:0] head_q;
  logic [FIELDS-1:0] head_next;
  logic              head_clk;

  always_comb begin
    head_next = port_fields;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!head_from_port && read_index_q == 2'(entry))
        head_next = entry_fields[entry];
    end
  end

  tl1_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_port | head_from_entry),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head_q <= head_next;

  assign head_valid = head_valid_q;
  assign {head_tag, head_format, head_pitch, head_base, head_v, head_u} = head_q;
  assign head_seq = head_seq_q;
  assign inflight_none = inflight_q == '0;

endmodule
