// Texture layout, memory image and register map shared by the bench modules.
package tl1_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ID = 12'h008;
  localparam logic [11:0] ADDR_QUADS = 12'h010;
  localparam logic [11:0] ADDR_LINE_HITS = 12'h014;
  localparam logic [11:0] ADDR_LINE_MISSES = 12'h018;
  localparam logic [11:0] ADDR_PENDING_HITS = 12'h01C;
  localparam logic [11:0] ADDR_FILLS = 12'h020;
  localparam logic [11:0] ADDR_STALE_FILLS = 12'h024;
  localparam logic [11:0] ADDR_TAG_CONFLICT_CYCLES = 12'h028;
  localparam logic [11:0] ADDR_BANK_CONFLICT_CYCLES = 12'h02C;
  localparam logic [11:0] ADDR_OUTPUT_STALL_CYCLES = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h544C_3101;

  localparam int CTRL_GATE_EN = 0;
  localparam int CTRL_INVALIDATE = 1;
  localparam int STATUS_INIT_BUSY = 0;
  localparam int STATUS_INV_BUSY = 1;
  localparam int STATUS_STALE_FILL = 2;
  localparam int STATUS_IDLE = 3;
  localparam int STATUS_CORE_RESET = 4;

  // CONTRACT FIGURES
  localparam int HIT_LATENCY = 10;
  localparam int QUEUE_DEPTH = 8;                 // default of tl1_top, which the bench keeps
  localparam int ENTRY_CYCLES = 7;                // queue entry of a conflict-free quad, from its lookup to the next
  localparam int READY_AFTER_RESET = 80;
  localparam int TAG_CLEAR_CYCLES = 64;
  localparam int INVALIDATE_LOW_CYCLES = 40;      // shorter than the tag clear, longer than any stall of a hit stream
  localparam int INVALIDATE_CLK_EDGES = 4;        // after the command leaves the APB domain, one pclk cycle after the write
  localparam int MAX_OUTSTANDING = 16;
  localparam int MAX_OUTSTANDING_PER_BANK = 4;
  localparam int COUNTER_READ_PCLK = 12;
  localparam int STATUS_LAG_PCLK = 4;

  // Outputs are judged during a reset only after this many clk edges, which covers the reset synchronizer.
  localparam int RESET_GRACE = 8;

  typedef struct packed {
    logic [63:0] u;
    logic [63:0] v;
    logic [30:0] base;
    logic [12:0] pitch;
    logic format;
    logic [11:0] tag;
  } quad_t;

  typedef logic [32:0] line_t;

  // TEXTURE LAYOUT
  function automatic logic [15:0] tap_x(quad_t quad, int tap);
    return quad.u[16 * (tap / 4) +: 16] + 16'(tap % 2);
  endfunction

  function automatic logic [15:0] tap_y(quad_t quad, int tap);
    return quad.v[16 * (tap / 4) +: 16] + 16'((tap / 2) % 2);
  endfunction

  function automatic line_t line_address(logic [15:0] x, logic [15:0] y, logic [30:0] base, logic [12:0] pitch,
                                         logic format);
    logic [15:0] lx;
    logic [15:0] ly;
    logic [32:0] group;
    lx = format ? x >> 2 : x >> 3;
    ly = y >> 2;
    group = 33'(ly >> 1) * 33'(pitch) + 33'(lx >> 1);
    return {base, 2'b00} + (group << 2) + 33'({ly[0], lx[0]});
  endfunction

  function automatic logic [6:0] line_offset(logic [15:0] x, logic [15:0] y, logic format);
    return format ? {y[1:0], x[1:0], 3'b000} : {x[2], y[1:0], x[1:0], 2'b00};
  endfunction

  function automatic line_t tap_line(quad_t quad, int tap);
    return line_address(tap_x(quad, tap), tap_y(quad, tap), quad.base, quad.pitch, quad.format);
  endfunction

  // MEMORY IMAGE
  function automatic logic [7:0] memory_byte(logic [39:0] address, logic [15:0] version);
    logic [31:0] value;
    value = address[31:0] ^ (32'(address[39:32]) * 32'h27D4_EB2F) ^ (32'(version) * 32'h9E37_79B9);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A_2D39;
    value = value ^ (value >> 15);
    return value[7:0];
  endfunction

  function automatic logic [1023:0] line_data(line_t line, logic [15:0] version);
    logic [1023:0] data;
    for (int j = 0; j < 128; j++) begin
      data[8 * j +: 8] = memory_byte({line, 7'(j)}, version);
    end
    return data;
  endfunction

  function automatic logic [63:0] texel(quad_t quad, int tap, logic [15:0] version);
    logic [39:0] address;
    logic [63:0] value;
    address = {tap_line(quad, tap), line_offset(tap_x(quad, tap), tap_y(quad, tap), quad.format)};
    value = '0;
    for (int k = 0; k < (quad.format ? 8 : 4); k++) begin
      value[8 * k +: 8] = memory_byte(address + 40'(k), version);
    end
    return value;
  endfunction

  function automatic logic [1023:0] quad_data(quad_t quad, logic [15:0] version);
    logic [1023:0] data;
    for (int tap = 0; tap < 16; tap++) begin
      data[64 * tap +: 64] = texel(quad, tap, version);
    end
    return data;
  endfunction

  function automatic quad_t pixel_quad(logic [15:0] u0, logic [15:0] v0, logic [15:0] u1, logic [15:0] v1,
                                       logic [15:0] u2, logic [15:0] v2, logic [15:0] u3, logic [15:0] v3,
                                       logic [30:0] base, logic [12:0] pitch, logic format);
    quad_t quad;
    quad.u = {u3, u2, u1, u0};
    quad.v = {v3, v2, v1, v0};
    quad.base = base;
    quad.pitch = pitch;
    quad.format = format;
    quad.tag = '0;
    return quad;
  endfunction

  // VERDICT
  function automatic void fail(string message);
    $display("%t  %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next >> 12);
    next = next ^ (next << 25);
    next = next ^ (next >> 27);
    return next;
  endfunction

  function automatic logic [63:0] random_seed(int seed, int stream);
    logic [63:0] mixed;
    mixed = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(stream) * 64'hBF58_476D_1CE4_E5B9 + 64'h94D0_49BB_1331_11EB;
    mixed = (mixed ^ (mixed >> 31)) * 64'hBF58_476D_1CE4_E5B9;
    return mixed == 0 ? 64'h1 : mixed;
  endfunction

endpackage
