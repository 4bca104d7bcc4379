// Scoreboard of the expected texels of every accepted quad, checked in acceptance order.
module tl1_tb_scoreboard
  import tl1_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,

  input logic quad_in_valid,
  input logic quad_in_ready,
  input quad_t quad_in,

  input logic texel_out_valid,
  input logic texel_out_ready,
  input logic [1023:0] texel_out_data,
  input logic [11:0] texel_out_tag,

  input logic line_req_valid,
  input logic line_req_ready,
  input line_t line_req_addr,

  input logic [15:0] version,

  output int accepted,              // since the last core reset, as the counters
  output int returned,
  output int in_flight,
  output int stall_cycles,
  output longint total_returned,
  output longint cycle
);

  typedef struct packed {
    quad_t quad;
    logic [1023:0] data;
    longint accept_cycle;
  } expected_t;

  expected_t expected [$];
  int needed [line_t];
  int reset_cycles;
  int released_cycles;
  logic ready_seen;
  logic judged;                     // the first reset has acted
  logic hold_pending;
  logic [1023:0] held_data;
  logic [11:0] held_tag;

  function automatic void clear();
    expected.delete();
    needed.delete();
    accepted = 0;
    returned = 0;
    in_flight = 0;
    stall_cycles = 0;
    hold_pending = 1'b0;
  endfunction

  function automatic void compare(expected_t entry);
    if (texel_out_tag !== entry.quad.tag) begin
      fail($sformatf("texel_out_tag 0x%03h, expected 0x%03h (quad %0d in order, accepted at cycle %0d)", texel_out_tag,
                     entry.quad.tag, returned, entry.accept_cycle));
    end
    for (int tap = 0; tap < 16; tap++) begin
      if (texel_out_data[64 * tap +: 64] !== entry.data[64 * tap +: 64]) begin
        fail($sformatf("tag 0x%03h tap %0d texel (%0d,%0d) line 0x%09h format %0d: got 0x%016h, expected 0x%016h",
                       entry.quad.tag, tap, tap_x(entry.quad, tap), tap_y(entry.quad, tap), tap_line(entry.quad, tap),
                       entry.quad.format, texel_out_data[64 * tap +: 64], entry.data[64 * tap +: 64]));
      end
    end
  endfunction

  function automatic void add_lines(quad_t quad, int step);
    line_t lines [$];
    for (int tap = 0; tap < 16; tap++) begin
      line_t line;
      line = tap_line(quad, tap);
      if (!(line inside {lines})) lines.push_back(line);
    end
    foreach (lines[index]) begin
      if (!needed.exists(lines[index])) needed[lines[index]] = 0;
      needed[lines[index]] += step;
      if (needed[lines[index]] == 0) needed.delete(lines[index]);
    end
  endfunction

  initial begin
    clear();
    total_returned = 0;
    cycle = 0;
    reset_cycles = 0;
    released_cycles = 0;
    ready_seen = 1'b0;
    judged = 1'b0;
    held_data = '0;
    held_tag = '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      released_cycles = 0;
      ready_seen = 1'b0;
      clear();
      if (reset_cycles > RESET_GRACE) judged = 1'b1;
      if (judged && $isunknown({quad_in_ready, texel_out_valid})) fail("quad_in_ready or texel_out_valid unknown");
      if (reset_cycles > RESET_GRACE && quad_in_ready) fail("quad_in_ready high during core reset");
      if (reset_cycles > RESET_GRACE && texel_out_valid) fail("texel_out_valid high during core reset");
    end else begin
      reset_cycles = 0;
      released_cycles++;
      if ($isunknown({quad_in_ready, texel_out_valid})) fail("quad_in_ready or texel_out_valid unknown");
      if (texel_out_valid && $isunknown(texel_out_tag)) fail("texel_out_tag unknown while texel_out_valid is high");
      if (quad_in_ready) ready_seen = 1'b1;
      if (!ready_seen && released_cycles == READY_AFTER_RESET) begin
        fail("quad_in_ready still low 80 clk cycles after rst_n rose");
      end

      // output hold
      if (hold_pending && !(texel_out_valid && texel_out_data === held_data && texel_out_tag === held_tag)) begin
        fail($sformatf("texel output of tag 0x%03h changed or withdrawn while texel_out_ready was low (now valid %0d tag 0x%03h)",
                       held_tag, texel_out_valid, texel_out_tag));
      end
      hold_pending = texel_out_valid && !texel_out_ready;
      held_data = texel_out_data;
      held_tag = texel_out_tag;

      // output transfer
      if (texel_out_valid && expected.size() == 0) fail("texel_out_valid high with no quad in flight");
      if (texel_out_valid && !texel_out_ready) stall_cycles++;
      if (texel_out_valid && texel_out_ready) begin
        expected_t entry;
        entry = expected.pop_front();
        if (cycle - entry.accept_cycle < longint'(HIT_LATENCY)) begin
          fail($sformatf("tag 0x%03h returned %0d edges after its accept, earlier than %0d", entry.quad.tag,
                         cycle - entry.accept_cycle, HIT_LATENCY));
        end
        compare(entry);
        add_lines(entry.quad, -1);
        returned++;
        total_returned++;
      end

      // accepted quad
      if (quad_in_valid && quad_in_ready) begin
        expected_t entry;
        entry.quad = quad_in;
        entry.data = quad_data(quad_in, version);
        entry.accept_cycle = cycle;
        expected.push_back(entry);
        add_lines(quad_in, 1);
        accepted++;
      end

      // unneeded line request
      if (line_req_valid && line_req_ready && !needed.exists(line_req_addr)) begin
        fail($sformatf("line request for line 0x%09h, which no quad in flight reads", line_req_addr));
      end
      in_flight = expected.size();
    end
  end

endmodule
