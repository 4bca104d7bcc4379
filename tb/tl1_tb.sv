// Self-checking bench of tl1_top with a memory side, an APB master and both resets.
module tl1_tb;
  import tl1_tb_pkg::*;

  // SETTINGS
  string test;
  int seed;
  real period_ns;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real clk_half_ns;
  real pclk_half_ns;
  real pclk_start_ns;
  real pclk_stretch_ns;               // added once to the next low phase of pclk

  // DESIGN PORTS
  logic quad_in_valid;
  logic quad_in_ready;
  quad_t offer;
  logic texel_out_valid;
  logic texel_out_ready;
  logic [1023:0] texel_out_data;
  logic [11:0] texel_out_tag;
  logic line_req_valid;
  logic line_req_ready;
  line_t line_req_addr;
  logic [8:0] line_req_slot;
  logic fill_valid;
  logic fill_ready;
  logic [8:0] fill_slot;
  logic [1023:0] fill_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [13:0] scan_in;
  logic [13:0] scan_out;

  tl1_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .quad_in_valid(quad_in_valid),
    .quad_in_ready(quad_in_ready),
    .quad_in_u(offer.u),
    .quad_in_v(offer.v),
    .quad_in_base(offer.base),
    .quad_in_pitch(offer.pitch),
    .quad_in_format(offer.format),
    .quad_in_tag(offer.tag),
    .texel_out_valid(texel_out_valid),
    .texel_out_ready(texel_out_ready),
    .texel_out_data(texel_out_data),
    .texel_out_tag(texel_out_tag),
    .line_req_valid(line_req_valid),
    .line_req_ready(line_req_ready),
    .line_req_addr(line_req_addr),
    .line_req_slot(line_req_slot),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MEMORY SIDE
  logic memory_fast;
  int delay_min;
  int delay_max;
  int request_ready_percent;
  logic memory_hold;
  logic [1:0] hold_line_on;
  line_t hold_line [2];
  logic [15:0] version;
  int stale_orders;
  logic [8:0] stale_slot;
  int memory_requests;
  int memory_fills;
  int memory_stale_fills;
  int memory_outstanding;

  tl1_tb_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .line_req_valid(line_req_valid),
    .line_req_ready(line_req_ready),
    .line_req_addr(line_req_addr),
    .line_req_slot(line_req_slot),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .seed(seed),
    .fast(memory_fast),
    .delay_min(delay_min),
    .delay_max(delay_max),
    .ready_percent(request_ready_percent),
    .hold(memory_hold),
    .hold_line_on(hold_line_on),
    .hold_line(hold_line),
    .version(version),
    .stale_orders(stale_orders),
    .stale_slot(stale_slot),
    .requests(memory_requests),
    .fills(memory_fills),
    .stale_fills(memory_stale_fills),
    .outstanding(memory_outstanding)
  );

  // SCOREBOARD
  int quads_accepted;
  int quads_returned;
  int quads_in_flight;
  int stall_cycles;
  longint total_returned;
  longint cycle;

  tl1_tb_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .quad_in_valid(quad_in_valid),
    .quad_in_ready(quad_in_ready),
    .quad_in(offer),
    .texel_out_valid(texel_out_valid),
    .texel_out_ready(texel_out_ready),
    .texel_out_data(texel_out_data),
    .texel_out_tag(texel_out_tag),
    .line_req_valid(line_req_valid),
    .line_req_ready(line_req_ready),
    .line_req_addr(line_req_addr),
    .version(version),
    .accepted(quads_accepted),
    .returned(quads_returned),
    .in_flight(quads_in_flight),
    .stall_cycles(stall_cycles),
    .total_returned(total_returned),
    .cycle(cycle)
  );

  // RANDOM NUMBERS
  logic [63:0] random_state;

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] product;
    random_state = random_step(random_state);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return limit == 0 ? 0 : product[63:32] % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // CLOCK GENERATION
  /* verilator lint_off ZERODLY */
  task automatic run_clk();
    forever begin
      #(clk_half_ns * 1ns) clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    #(pclk_start_ns * 1ns);
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns * 1ns);
      pclk = 1'b0;
      #((pclk_half_ns + pclk_stretch_ns) * 1ns);
      pclk_stretch_ns = 0.0;
    end
  endtask
  /* verilator lint_on ZERODLY */

  // QUAD FEEDER
  quad_t quad_queue [$];
  logic [11:0] next_tag;
  int feed_gap_percent;
  logic feed_first_ready;             // offer only from the first cycle with quad_in_ready high
  logic offer_taken;
  int offers_waiting;                 // cycles with quad_in_valid high and quad_in_ready low

  always @(posedge clk) begin
    offer_taken = quad_in_valid && quad_in_ready;
    if (quad_in_valid && !quad_in_ready && rst_n) offers_waiting++;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      quad_in_valid = 1'b0;
    end else begin
      if (quad_in_valid && offer_taken) quad_in_valid = 1'b0;
      offer_taken = 1'b0;
      if (!quad_in_valid && quad_queue.size() > 0 && !(feed_first_ready && !quad_in_ready)) begin
        if (random_below(100) >= feed_gap_percent) begin
          offer = quad_queue.pop_front();
          quad_in_valid = 1'b1;
        end
      end
    end
  end

  function automatic void push(quad_t quad);
    quad.tag = next_tag;
    next_tag++;
    quad_queue.push_back(quad);
  endfunction

  // OUTPUT READY
  int out_ready_percent;
  logic out_ready_low;

  always @(negedge clk) begin
    texel_out_ready = !out_ready_low && random_below(100) < out_ready_percent;
  end

  // APB MASTER
  int presetn_low_cycles;
  int presetn_high_cycles;
  logic apb_checks;
  longint apb_end_cycle;              // clk edges counted by the scoreboard up to the pclk edge that ends a transfer

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_cycles++;
      presetn_high_cycles = 0;
      if (presetn_low_cycles > STATUS_LAG_PCLK && apb_pready !== 1'b0) fail("apb_pready not low during APB reset");
    end else begin
      presetn_low_cycles = 0;
      presetn_high_cycles++;
      if (apb_checks && $isunknown({apb_pready, apb_prdata, apb_pslverr})) fail("APB outputs unknown");
      if (apb_checks && presetn_high_cycles > 2 && apb_prdata !== 0 && !(apb_psel && apb_penable && apb_pready && !apb_pwrite)) begin
        fail($sformatf("apb_prdata 0x%08h outside the last cycle of a read", apb_prdata));
      end
    end
  end

  // Ends early, with aborted set, when presetn falls during the transfer. With hold_select the transfer ends with
  // apb_psel still high, and the next one must start at once with its setup cycle.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output int cycles,
                              output logic aborted, input logic hold_select = 1'b0);
    if (!apb_psel) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 1;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_end_cycle = cycle;
        break;
      end
      if (cycles > 4 * COUNTER_READ_PCLK) fail($sformatf("APB transfer to 0x%03h gets no apb_pready", address));
    end
    @(negedge pclk);
    apb_psel = hold_select && !aborted;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic logic is_counter(logic [11:0] address);
    return address[11:2] >= ADDR_QUADS[11:2] && address[11:2] <= ADDR_OUTPUT_STALL_CYCLES[11:2];
  endfunction

  function automatic logic is_register(logic [11:0] address);
    return address[11:2] inside {ADDR_CTRL[11:2], ADDR_STATUS[11:2], ADDR_ID[11:2]} || is_counter(address);
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          input logic hold_select = 1'b0);
    int cycles;
    logic aborted;
    apb_transfer(1'b0, address, '0, data, error, cycles, aborted, hold_select);
    if (aborted) fail($sformatf("APB read of 0x%03h cut short by an APB reset", address));
    if (address[11:2] inside {ADDR_CTRL[11:2], ADDR_STATUS[11:2], ADDR_ID[11:2]} && cycles != 2) begin
      fail($sformatf("APB read of 0x%03h took %0d pclk cycles, expected 2 (no wait state)", address, cycles));
    end
    if (cycles > COUNTER_READ_PCLK) begin
      fail($sformatf("APB read of 0x%03h took %0d pclk cycles", address, cycles));
    end
    if (!is_register(address) && (!error || data != 0)) begin
      fail($sformatf("APB read of unmapped 0x%03h: pslverr %0d data 0x%08h, expected pslverr 1 data 0", address, error, data));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int cycles;
    logic aborted;
    apb_transfer(1'b1, address, data, unused, error, cycles, aborted);
    if (aborted) fail($sformatf("APB write to 0x%03h cut short by an APB reset", address));
    if (error != !is_register(address)) begin
      fail($sformatf("APB write to 0x%03h ended with pslverr %0d", address, error));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error) fail($sformatf("APB read of %s ended with pslverr", name));
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
    end
  endtask

  task automatic expect_counter(input logic [11:0] address, input int expected, input string name);
    expect_register(address, 32'(expected), 32'hFFFF_FFFF, name);
  endtask

  task automatic expect_status(input int bit_index, input logic expected, input string name);
    expect_register(ADDR_STATUS, 32'(expected) << bit_index, 32'h1 << bit_index, name);
  endtask

  // WAITS
  task automatic wait_idle(input int settle = 20);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < settle) begin
      @(negedge clk);
      waited++;
      if (quad_queue.size() == 0 && !quad_in_valid && quads_in_flight == 0 && memory_outstanding == 0 && !fill_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > 60000) begin
        fail($sformatf("not idle after 60000 cycles: %0d quads queued, %0d in flight, %0d requests outstanding",
                       quad_queue.size(), quads_in_flight, memory_outstanding));
      end
    end
  endtask

  task automatic wait_quad_ready();
    int waited;
    waited = 0;
    while (quad_in_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * READY_AFTER_RESET) fail("quad_in_ready stays low");
    end
  endtask

  task automatic wait_inv_done();
    logic [31:0] status;
    logic error;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, error);
      polls++;
      if (polls > 200) fail("STATUS.INV_BUSY stays high");
    end while (status[STATUS_INV_BUSY]);
  endtask

  // Counters exact in any traffic
  task automatic check_counters();
    wait_idle();
    expect_counter(ADDR_QUADS, quads_accepted, "QUADS");
    expect_counter(ADDR_LINE_MISSES, memory_requests, "LINE_MISSES");
    expect_counter(ADDR_FILLS, memory_fills, "FILLS");
    expect_counter(ADDR_STALE_FILLS, memory_stale_fills, "STALE_FILLS");
    expect_counter(ADDR_OUTPUT_STALL_CYCLES, stall_cycles, "OUTPUT_STALL_CYCLES");
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error) fail($sformatf("APB counter read of 0x%03h ended with pslverr", address));
    value = int'(data);
  endtask

  // RESETS
  function automatic int cycles_of_ns(input real length_ns);
    return int'($ceil(length_ns / period_ns));
  endfunction

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    version++;
    quad_queue.delete();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // PROGRESS WATCHDOG
  longint last_progress;

  always @(posedge clk) begin
    if (!rst_n || !(texel_out_valid || quad_in_valid || quad_queue.size() > 0) || (texel_out_valid && texel_out_ready)) begin
      last_progress = cycle;
    end else if (cycle - last_progress > 20000) begin
      fail("no quad returned for 20000 cycles while quads wait");
    end
  end

  initial begin
    #(3ms);
    fail("run watchdog expired at 3 ms");
  end

  // QUAD PATTERNS
  localparam logic [30:0] WORKLOAD_BASE = 31'h0000_0040;

  // One line, one word a bank
  function automatic quad_t line_quad(logic [30:0] base, logic [12:0] pitch, logic format, int lx, int ly, int variant);
    int width;
    logic [15:0] u [4];
    logic [15:0] v [4];
    width = format ? 4 : 8;
    for (int p = 0; p < 4; p++) begin
      u[p] = 16'(width * lx + (variant + 3 * p) % (width - 1));
      v[p] = 16'(4 * ly + (variant / 2 + p) % 3);
    end
    return pixel_quad(u[0], v[0], u[1], v[1], u[2], v[2], u[3], v[3], base, pitch, format);
  endfunction

  // Scattered pixels over four textures
  function automatic quad_t random_quad(int spread);
    logic [30:0] base;
    logic [12:0] pitch;
    logic format;
    int x;
    int y;
    logic [15:0] u [4];
    logic [15:0] v [4];
    case (random_below(4))
      0: begin base = 31'h0000_0100; pitch = 13'd4; format = 1'b1; end
      1: begin base = 31'h0000_0200; pitch = 13'd3; format = 1'b0; end
      2: begin base = 31'h0000_0300; pitch = 13'd64; format = 1'b1; end
      default: begin base = 31'h7FFF_FFFF; pitch = 13'd2; format = 1'b0; end
    endcase
    x = random_range(0, 63);
    y = random_range(0, 63);
    for (int p = 0; p < 4; p++) begin
      u[p] = 16'(x + random_range(-spread, spread));
      v[p] = 16'(y + random_range(-spread, spread));
    end
    return pixel_quad(u[0], v[0], u[1], v[1], u[2], v[2], u[3], v[3], base, pitch, format);
  endfunction

  // Magnified stream
  function automatic quad_t magnified_quad(int index);
    int x;
    int y;
    x = 8 * (index / 48) + 3 + (index / 8) % 2;
    y = 3 + (index / 16) % 2;
    return pixel_quad(16'(x), 16'(y), 16'(x), 16'(y), 16'(x), 16'(y), 16'(x + 1), 16'(y), 31'h0000_0500, 13'd16, 1'b1);
  endfunction

  task automatic push_random(input int count, input int spread);
    for (int index = 0; index < count; index++) begin
      push(random_quad(spread));
    end
  endtask

  // ENDLESS HIT STREAM
  // The queue is topped up at the rising edge, so that the feeder never finds it empty and quad_in_valid stays high.
  logic endless_stream;
  int stream_index;
  int stream_gaps;                    // cycles of the stream with quad_in_valid low

  always @(posedge clk) begin
    if (endless_stream) begin
      if (!quad_in_valid) stream_gaps++;
      while (quad_queue.size() < 4) begin
        push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, stream_index % 8, (stream_index / 8) % 8, stream_index % 5));
        stream_index++;
      end
    end
  end

  task automatic set_memory(input logic fast, input int minimum, input int maximum, input int ready_percent);
    memory_fast = fast;
    delay_min = minimum;
    delay_max = maximum;
    request_ready_percent = ready_percent;
  endtask

  task automatic progress(input string text);
    $display("%t  %s", $realtime, text);
  endtask

  // Performance misses are printed and failed at the end of the run, so that the rest of the run still checks.
  int performance_misses;

  task automatic performance_miss(input string text);
    $display("%t  miss: %s", $realtime, text);
    performance_misses++;
  endtask

  // Latency of a quad alone in an empty pipeline
  task automatic check_latency(input string name, input quad_t quad, input int latency);
    wait_idle(30);
    out_ready_percent = 100;
    push(quad);
    do @(posedge clk); while (!(quad_in_valid && quad_in_ready));
    for (int edge_index = 1; edge_index <= latency; edge_index++) begin
      @(posedge clk);
      if (texel_out_valid !== (edge_index == latency)) begin
        fail($sformatf("%s: texel_out_valid %0d at edge n+%0d, expected high first at edge n+%0d", name, texel_out_valid,
                       edge_index, latency));
      end
    end
    wait_idle();
  endtask

  // RUNS
  task automatic run_workload();
    longint first;
    longint returns;
    real rate;
    progress("workload: warm-up");
    set_memory(1'b0, 20, 60, 70);
    for (int line = 0; line < 64; line++) begin
      push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, line % 8, line / 8, 0));
    end
    check_counters();
    expect_counter(ADDR_LINE_HITS, 0, "LINE_HITS after the warm-up");
    expect_counter(ADDR_PENDING_HITS, 0, "PENDING_HITS after the warm-up");
    expect_counter(ADDR_LINE_MISSES, 64, "LINE_MISSES after the warm-up");

    progress("workload: hit latency");
    check_latency("hit latency", line_quad(WORKLOAD_BASE, 13'd4, 1'b1, 3, 5, 4), HIT_LATENCY);

    progress("workload: all-hit stream");
    feed_gap_percent = 0;
    for (int index = 0; index < 2200; index++) begin
      push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, (index * 5) % 8, (index / 8) % 8, index % 7));
    end
    while (quads_returned < 64 + 1 + 100) @(negedge clk);
    first = total_returned;
    $display("FIGURE load_start_ns %0d", longint'($realtime / 1ns));
    repeat (2000) @(negedge clk);
    returns = total_returned - first;
    $display("FIGURE load_end_ns %0d", longint'($realtime / 1ns));
    rate = real'(returns) / 2000.0;
    $display("FIGURE quads_per_cycle %0.3f", rate);
    if (returns < 2000) performance_miss($sformatf("%0d quads returned in 2000 cycles of an all-hit stream, expected 2000", returns));
    check_counters();
    expect_counter(ADDR_LINE_HITS, 2201, "LINE_HITS after the all-hit stream");
    expect_counter(ADDR_PENDING_HITS, 0, "PENDING_HITS after the all-hit stream");
    expect_counter(ADDR_TAG_CONFLICT_CYCLES, 0, "TAG_CONFLICT_CYCLES of one-line quads");
    expect_counter(ADDR_BANK_CONFLICT_CYCLES, 0, "BANK_CONFLICT_CYCLES of one-line quads");

    progress("workload: idle with GATE_EN");
    apb_write(ADDR_CTRL, 32'h1);
    repeat (100) @(negedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
    repeat (1000) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    expect_status(STATUS_IDLE, 1'b1, "STATUS.IDLE while idle");
    for (int index = 0; index < 16; index++) begin
      push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, index % 8, index / 2, index));
    end
    check_counters();
    apb_write(ADDR_CTRL, 32'h0);
    $display("FIGURE cycles %0d", cycle);
  endtask

  logic [1231:0] vectors [512];

  task automatic run_layout();
    int count;
    quad_t quads [$];
    count = 0;
    for (int index = 0; index < 512; index++) begin
      vectors[index] = '0;
    end
    $readmemh("tests/cases/layout_quads.hex", vectors);
    version = 16'd7;
    foreach (vectors[index]) begin
      quad_t quad;
      logic [1023:0] data;
      if (vectors[index][1231:1216] == 16'd0) break;
      if (vectors[index][1231:1216] != version) fail("vector file uses another memory image version");
      quad.format = vectors[index][1212];
      quad.pitch = vectors[index][1208:1196];
      quad.base = vectors[index][1194:1164];
      quad.tag = vectors[index][1163:1152];
      quad.u = vectors[index][1151:1088];
      quad.v = vectors[index][1087:1024];
      data = vectors[index][1023:0];
      if (quad_data(quad, version) != data) begin
        fail($sformatf("vector %0d: the bench's texels differ from the reference model's", index));
      end
      quads.push_back(quad);
      count++;
    end
    if (count < 100) fail($sformatf("only %0d quads read from tests/cases/layout_quads.hex", count));
    progress($sformatf("layout: %0d quads from the reference model, misses with random fills", count));
    set_memory(1'b0, 4, 60, 80);
    feed_gap_percent = 30;
    out_ready_percent = 85;
    foreach (quads[index]) push(quads[index]);
    check_counters();
    progress("layout: the same quads back to back");
    set_memory(1'b1, 0, 0, 100);
    feed_gap_percent = 0;
    out_ready_percent = 100;
    foreach (quads[index]) push(quads[index]);
    check_counters();
    progress("layout: the same quads with output stalls");
    set_memory(1'b0, 1, 20, 60);
    out_ready_percent = 50;
    foreach (quads[index]) push(quads[index]);
    check_counters();
    run_conflicts();
  endtask

  task automatic run_misses();
    int earlier;
    progress("misses: random delays, fills out of order");
    set_memory(1'b0, 1, 120, 75);
    feed_gap_percent = 10;
    out_ready_percent = 100;
    push_random(500, 6);
    check_counters();
    progress("misses: fill in the cycle after each request");
    set_memory(1'b1, 0, 0, 100);
    feed_gap_percent = 0;
    push_random(500, 6);
    check_counters();
    progress("misses: magnified stream with misses longer than the queue");
    set_memory(1'b0, 250, 400, 100);
    earlier = offers_waiting;
    for (int index = 0; index < 240; index++) push(magnified_quad(index));
    check_counters();
    if (offers_waiting - earlier < 50) begin
      fail($sformatf("magnified stream: quad_in_ready low for only %0d cycles of offers", offers_waiting - earlier));
    end
    progress("misses: two slots one bit apart in every data bank, with fills under way");
    bank_pressure(1500);
    progress("misses: fill writes against arrivals");
    fill_against_arrivals();
    progress("misses: woken entries beside arrivals");
    wake_beside_arrivals();
    progress("misses: three entries woken on one slot against their numbering");
    wake_three_out_of_order();
  endtask

  // A tile quad reads all sixteen words of one line
  function automatic quad_t tile_quad(int x, int y);
    return same_set_quad(x, y, x + 2, y, x, y + 2, x + 2, y + 2);
  endfunction

  // Lines (0, 0) and (256, 0) lie in sets 0 and 32 of tag bank 0, so that their slots differ only in bit 6. Every
  // data bank reads them in random turns while fresh lines of tag bank 1 are fetched. A fill write that defers a
  // pick leaves two ready entries in a queue, now and then one of each slot, which the pick must keep apart. Such
  // pairs are rare for any one pair of entries, hence the long stream.
  task automatic bank_pressure(input int rounds);
    set_memory(1'b1, 0, 0, 100);
    feed_gap_percent = 0;
    out_ready_percent = 100;
    invalidate_all();
    push(tile_quad(0, 0));
    push(tile_quad(256, 0));
    wait_idle();
    for (int index = 1; index <= rounds; index++) begin
      int length;
      int miss_at;
      length = random_range(2, 7);
      miss_at = random_range(0, length - 1);
      for (int position = 0; position < length; position++) begin
        if (position == miss_at) push(tile_quad(8 * index + 4, 8 * index));
        else push(tile_quad(256 * int'(random_below(2)), 0));
      end
    end
    check_counters();
  endtask

  // One-pixel quad at texel (x, y)
  function automatic quad_t pixel_at(int x, int y);
    return same_set_quad(x, y, x, y, x, y, x, y);
  endfunction

  // A miss on a fresh line of tag bank 3, then eight hits that take the queues of other data banks entry by entry,
  // alternating between line P (texel (0, 0)) and a partner whose slot differs from P's in one bit. The fill delay
  // moves the miss's fill write, which defers one pick, along the queue, so that two neighbouring entries are ready
  // together, each pair in both orders of the two slots.
  task automatic fill_against_arrivals();
    int partner_x [5];
    int partner_y [5];
    int fresh;
    partner_x = '{4, 0, 256, 8, 8};        // slot bits 7, 8, 6, 1 and 0 (the other way of P's set)
    partner_y = '{0, 4, 0, 0, 8};
    fresh = 0;
    feed_gap_percent = 0;
    out_ready_percent = 100;
    invalidate_all();
    set_memory(1'b1, 0, 0, 100);
    push(pixel_at(0, 0));
    foreach (partner_x[partner]) push(pixel_at(partner_x[partner], partner_y[partner]));
    wait_idle();
    for (int quarter = 0; quarter < 4; quarter++) begin
      int dx;
      int dy;
      dx = 2 * (quarter % 2);
      dy = 2 * (quarter / 2);
      foreach (partner_x[partner]) begin
        for (int run = 0; run < 26; run++) begin
          fresh++;
          set_memory(1'b0, run / 2, run / 2, 100);
          push(pixel_at(8 * fresh + 6 - dx, 8 * (fresh % 3) + 6 - dy));
          for (int hit = 0; hit < 8; hit++) begin
            if ((hit + run) % 2 == 0) push(pixel_at(dx, dy));
            else push(pixel_at(partner_x[partner] + dx, partner_y[partner] + dy));
          end
          wait_idle(4);
        end
      end
    end
    check_counters();
  endtask

  // In the queues of data banks 2, 3, 6 and 7, entry 0 goes to a miss on line Y, entries 1 to 6 to hits on line F
  // and entry 7 to a miss on line X, with both fills held. Y's fill lets entries 0 to 6 be collected, and seven more
  // quads take them again in order, the one at position reader reading X. X's fill, released a swept number of
  // cycles after Y's, wakes the two readers of X beside the arrivals, so that woken entries are ready together with
  // younger ones of another slot and with the age order no longer that of the entry numbers.
  task automatic wake_beside_arrivals();
    line_t line_x;
    line_t line_y;
    logic [8:0] slot;
    logic seen;
    line_x = same_set_line(16, 16);
    line_y = same_set_line(24, 0);
    set_memory(1'b1, 0, 0, 100);
    feed_gap_percent = 0;
    out_ready_percent = 100;
    for (int reader = 0; reader < 7; reader++) begin
      for (int offset = 0; offset <= 18; offset++) begin
        invalidate_all();
        push(pixel_at(10, 0));
        wait_idle();
        hold_fills(0, line_y);
        hold_fills(1, line_x);
        push(pixel_at(26, 0));
        for (int position = 1; position < 7; position++) push(pixel_at(10, 0));
        push(pixel_at(18, 16));
        for (int position = 0; position < 7; position++) push(position == reader ? pixel_at(18, 16) : pixel_at(10, 0));
        wait_request(line_x, 200, slot, seen);
        if (!seen) fail("wake beside arrivals: no request for line X");
        repeat (10) @(negedge clk);
        hold_line_on[0] = 1'b0;
        repeat (offset) @(negedge clk);
        hold_line_on[1] = 1'b0;
        wait_idle(4);
      end
    end
    check_counters();
  endtask

  // Entries 7, 1 and 0 of each queue wait on line L and arrived in that order, so that the age order runs against
  // the entry numbers on both sides of entry 7. Before that, entry 1 holds a miss on line Z, whose fill is held, and
  // entry 0 a miss on line M, whose fill comes late. Z's fill frees entry 1 alone for the second reader of L, and M's
  // fill frees entry 0 for the third. L's fill then wakes the three together.
  task automatic wake_three_out_of_order();
    localparam int M_DELAY = 100;
    line_t line_z;
    line_t line_l;
    logic [8:0] slot;
    logic seen;
    int returned;
    line_z = same_set_line(56, 0);
    line_l = same_set_line(64, 0);
    feed_gap_percent = 0;
    out_ready_percent = 100;
    for (int quarter = 0; quarter < 4; quarter++) begin
      int dx;
      int dy;
      dx = 2 * (quarter % 2);
      dy = 2 * (quarter / 2);
      invalidate_all();
      set_memory(1'b1, 0, 0, 100);
      push(pixel_at(40 + dx, dy));
      wait_idle();

      // a hit that leaves entry 0, and Z into entry 1
      hold_fills(0, line_z);
      hold_fills(1, line_l);
      returned = quads_returned;
      push(pixel_at(40 + dx, dy));
      push(pixel_at(56 + dx, dy));
      wait_request(line_z, 200, slot, seen);
      if (!seen) fail("three woken entries: no request for line Z");
      while (quads_returned < returned + 1) @(negedge clk);

      // M into entry 0, hits into 2 to 6, L into 7, and a second reader of L waiting for room
      set_memory(1'b0, M_DELAY, M_DELAY, 100);
      push(pixel_at(48 + dx, dy));
      for (int position = 0; position < 5; position++) push(pixel_at(40 + dx, dy));
      push(pixel_at(64 + dx, dy));
      push(pixel_at(64 + dx, dy));
      wait_request(line_l, 200, slot, seen);
      if (!seen) fail("three woken entries: no request for line L");

      // Z frees entry 1, M then frees 0 for the third reader
      repeat (10) @(negedge clk);
      hold_line_on[0] = 1'b0;
      while (quads_returned < returned + 8) @(negedge clk);
      push(pixel_at(64 + dx, dy));
      repeat (20) @(negedge clk);
      hold_line_on[1] = 1'b0;
      wait_idle(4);
    end
    set_memory(1'b1, 0, 0, 100);
    check_counters();
  endtask

  task automatic run_stalls();
    progress("stalls: random texel_out_ready");
    set_memory(1'b0, 1, 60, 80);
    feed_gap_percent = 10;
    out_ready_percent = 40;
    push_random(400, 5);
    check_counters();
    progress("stalls: long stalls with misses pending");
    out_ready_percent = 100;
    for (int round = 0; round < 6; round++) begin
      push_random(20, 8);
      repeat (random_range(5, 40)) @(negedge clk);
      out_ready_low = 1'b1;
      repeat (random_range(30, 120)) @(negedge clk);
      out_ready_low = 1'b0;
    end
    check_counters();
  endtask

  // Traffic left running
  task automatic traffic_under_way(input int count);
    set_memory(1'b0, 2, 50, 80);
    feed_gap_percent = 20;
    out_ready_percent = 80;
    push_random(count, 6);
    repeat (random_range(60, 200)) @(negedge clk);
  endtask

  // First quad after a core reset
  task automatic after_core_reset(input logic [31:0] ctrl);
    quad_queue.delete();
    feed_first_ready = 1'b1;
    push(random_quad(4));
    expect_register(ADDR_CTRL, ctrl, 32'h3, "CTRL after a core reset");
    wait_quad_ready();
    wait_idle();
    feed_first_ready = 1'b0;
    if (quads_accepted != 1) fail("the first quad after a core reset was not accepted");
    push_random(30, 6);
    check_counters();
  endtask

  // First transfer after an APB reset
  task automatic after_apb_reset();
    logic [31:0] data;
    logic error;
    apb_read(ADDR_ID, data, error);
    if (error || data != ID_VALUE) fail($sformatf("first APB read after an APB reset: ID 0x%08h pslverr %0d", data, error));
    expect_register(ADDR_CTRL, 32'h0, 32'h3, "CTRL after an APB reset");
  endtask

  task automatic run_resets();
    int quads_before;
    progress("resets: core reset in traffic");
    apb_write(ADDR_CTRL, 32'h1);
    traffic_under_way(300);
    core_reset(cycles_of_ns(40.0) + random_range(0, 50));
    after_core_reset(32'h1);

    progress("resets: APB reset in traffic and in a counter read");
    traffic_under_way(300);
    fork
      begin
        logic [31:0] data;
        logic error;
        int cycles;
        logic aborted;
        apb_transfer(1'b0, ADDR_QUADS, '0, data, error, cycles, aborted);
      end
      begin
        repeat (2) @(posedge pclk);
        apb_reset(random_range(3, 6));
      end
    join
    @(negedge pclk);
    after_apb_reset();
    check_counters();

    progress("resets: both resets in traffic");
    apb_write(ADDR_CTRL, 32'h1);
    traffic_under_way(300);
    fork
      core_reset(cycles_of_ns(40.0) + random_range(0, 50));
      apb_reset(random_range(4, 9));
    join
    @(negedge pclk);
    after_apb_reset();
    after_core_reset(32'h0);

    progress("resets: core reset at its minimum length");
    apb_write(ADDR_CTRL, 32'h1);
    traffic_under_way(200);
    core_reset(cycles_of_ns(40.0));
    after_core_reset(32'h1);

    progress("resets: APB reset at its minimum length");
    traffic_under_way(200);
    quads_before = quads_accepted;
    apb_reset(3);
    @(negedge pclk);
    after_apb_reset();
    check_counters();
    if (quads_accepted <= quads_before) fail("no quads accepted across the APB reset");

    progress("resets: both at their minimum lengths");
    apb_write(ADDR_CTRL, 32'h1);
    traffic_under_way(200);
    fork
      core_reset(cycles_of_ns(40.0));
      apb_reset(3);
    join
    @(negedge pclk);
    after_apb_reset();
    after_core_reset(32'h0);
  endtask

  // Core reset inside a counter read
  task automatic reset_in_counter_read(input int offset, input int reset_cycles);
    logic [31:0] data;
    logic error;
    int cycles;
    logic aborted;
    int earlier;
    realtime fall_time;
    realtime end_time;
    pclk_stretch_ns = 0.1 + 0.43 * offset;
    push_random(4, 3);
    wait_idle();
    earlier = quads_accepted;
    fall_time = 0;
    fork
      begin
        apb_transfer(1'b0, ADDR_QUADS, '0, data, error, cycles, aborted);
        end_time = $realtime;
      end
      begin
        @(posedge pclk iff apb_psel);
        repeat (offset) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        fall_time = $realtime;
        version++;
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (cycles > COUNTER_READ_PCLK) fail($sformatf("counter read with a core reset took %0d pclk cycles", cycles));
    if (!error && data != 32'(earlier)) begin
      fail($sformatf("counter read cut by a core reset %0d pclk cycles in: QUADS 0x%08h without pslverr, expected %0d",
                     offset, data, earlier));
    end
    if (!error && end_time - fall_time > STATUS_LAG_PCLK * 10ns) begin
      fail($sformatf("counter read ended %0.1f ns after rst_n fell without pslverr", (end_time - fall_time) / 1ns));
    end
    progress($sformatf("reset_apb: core reset of %0d cycles %0d pclk cycles into a counter read, pslverr %0d after %0d cycles",
                       reset_cycles, offset, error, cycles));
    wait_quad_ready();
    push_random(3, 3);
    wait_idle();
    expect_counter(ADDR_QUADS, 3, "QUADS after the reset");
  endtask

  // The second sweep holds rst_n low for exactly its minimum. The stretch of pclk goes on adding up, so that the
  // phases differ from the first sweep.
  task automatic run_reset_apb();
    for (int offset = 0; offset <= COUNTER_READ_PCLK + 1; offset++) reset_in_counter_read(offset, 50);
    for (int offset = 0; offset <= COUNTER_READ_PCLK + 1; offset++) reset_in_counter_read(offset, cycles_of_ns(40.0));
  endtask

  task automatic run_gating();
    int misses_before;
    progress("gating: counter read with clocks gated");
    set_memory(1'b0, 2, 40, 90);
    push_random(100, 5);
    wait_idle();
    apb_write(ADDR_CTRL, 32'h1);
    repeat (200) @(negedge clk);
    check_counters();
    progress("gating: invalidate with clocks gated");
    repeat (200) @(negedge clk);
    apb_write(ADDR_CTRL, 32'h3);
    wait_inv_done();
    expect_register(ADDR_CTRL, 32'h1, 32'h3, "CTRL after the invalidate");
    version++;
    misses_before = memory_requests;
    push_random(100, 5);
    check_counters();
    if (memory_requests == misses_before) fail("no line fetched after the invalidate");
    progress("gating: core reset with clocks gated");
    repeat (200) @(negedge clk);
    core_reset(45);
    after_core_reset(32'h1);
    apb_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic run_invalidate();
    int quads_before;
    logic inv_running;
    logic written;
    set_memory(1'b0, 5, 40, 90);
    out_ready_percent = 100;
    feed_gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      progress($sformatf("invalidate: command in a hit stream, round %0d", round));
      for (int line = 0; line < 64; line++) push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, line % 8, line / 8, 0));
      wait_idle();
      for (int index = 0; index < 400; index++) begin
        push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, index % 8, (index / 8) % 8, index % 5));
      end
      repeat (50) @(negedge clk);
      inv_running = 1'b1;
      fork
        begin
          apb_write(ADDR_CTRL, 32'h2);
          if (round == 1) apb_write(ADDR_CTRL, 32'h2);
        end
        begin
          int waited;
          int low_cycles;
          waited = 0;
          low_cycles = 0;
          // Quads before the command hit lines of the old image. The image changes inside the long low stretch of
          // quad_in_ready that the tag clear causes, so that quads accepted after it read the new image.
          while (low_cycles < INVALIDATE_LOW_CYCLES) begin
            @(negedge clk);
            waited++;
            low_cycles = quad_in_ready === 1'b0 ? low_cycles + 1 : 0;
            if (waited > 1000) fail("quad_in_ready does not stay low after an invalidate");
          end
          version++;
          while (quad_in_ready !== 1'b1) begin
            @(negedge clk);
            waited++;
            if (waited > 4000) fail("quad_in_ready does not rise again after an invalidate");
          end
        end
      join
      wait_inv_done();
      check_counters();
    end

    // The stream never ends by itself, so the command must stop it. The write's access phase ends at a pclk edge, and
    // quad_in_ready must be low from the edge of the bound on, since quads stop at the core's receipt of the command.
    progress("invalidate: command in an endless hit stream");
    for (int line = 0; line < 64; line++) push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, line % 8, line / 8, 0));
    wait_idle();
    written = 1'b0;
    fork
      begin
        int bound;
        int fall;
        int low_cycles;
        bound = cycles_of_ns(2.0 * pclk_half_ns) + INVALIDATE_CLK_EDGES;
        stream_index = 0;
        endless_stream = 1'b1;
        repeat (50) @(negedge clk);
        stream_gaps = 0;
        apb_write(ADDR_CTRL, 32'h2);
        written = 1'b1;
        while (quad_in_ready === 1'b1) begin
          if (cycle - apb_end_cycle >= longint'(bound)) begin
            fail($sformatf("quad_in_ready still high %0d clk cycles after the write to CTRL.INVALIDATE ended, bound %0d",
                           cycle - apb_end_cycle, bound));
          end
          @(negedge clk);
        end
        fall = int'(cycle - apb_end_cycle);
        endless_stream = 1'b0;
        if (stream_gaps > 0) fail($sformatf("endless stream: quad_in_valid low in %0d cycles before the invalidate", stream_gaps));

        // Quads accepted from here on read the new image, which is set inside the clear as in the rounds above.
        low_cycles = 0;
        while (quad_in_ready !== 1'b1) begin
          @(negedge clk);
          low_cycles++;
          if (low_cycles == INVALIDATE_LOW_CYCLES) version++;
          if (low_cycles > 4000) fail("quad_in_ready does not rise again after an invalidate in an endless stream");
        end
        if (low_cycles < TAG_CLEAR_CYCLES) begin
          fail($sformatf("quad_in_ready low for %0d cycles after an invalidate, shorter than the tag clear", low_cycles));
        end
        progress($sformatf("invalidate: quad_in_ready low %0d clk cycles after the write, for %0d cycles", fall, low_cycles));
      end
      begin
        wait (written);
        @(negedge clk iff quad_in_ready === 1'b0);
        expect_status(STATUS_INV_BUSY, 1'b1, "STATUS.INV_BUSY while quad_in_ready is held low");
      end
    join
    for (int index = 0; index < 16; index++) push(line_quad(WORKLOAD_BASE, 13'd4, 1'b1, index % 8, index / 8, index));
    wait_inv_done();
    check_counters();

    progress("invalidate: command with misses outstanding");
    set_memory(1'b0, 100, 300, 90);
    feed_gap_percent = 20;
    push_random(150, 6);
    repeat (100) @(negedge clk);
    apb_write(ADDR_CTRL, 32'h2);
    wait_inv_done();
    check_counters();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic error;
    logic [8:0] slot_a;
    logic [11:0] unmapped [6];
    quad_t quad_a;
    quad_t quad_b;
    progress("apb: registers");
    unmapped = '{12'h00C, 12'h034, 12'h038, 12'h100, 12'h800, 12'hFFC};
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDR_ID | 12'h3, ID_VALUE, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    expect_register(ADDR_STATUS, 32'h8, 32'h1F, "STATUS when idle");
    apb_write(ADDR_CTRL, 32'h1);
    expect_register(ADDR_CTRL, 32'h1, 32'h3, "CTRL with GATE_EN");
    apb_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, 32'h3, "CTRL cleared");
    apb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_write(ADDR_QUADS, 32'h1234);
    expect_counter(ADDR_QUADS, 0, "QUADS after a write");
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, error);
      apb_write(unmapped[index], 32'hFFFF_FFFF);
    end
    apb_write(ADDR_CTRL, 32'h2);
    expect_register(ADDR_CTRL, 32'h0, 32'h3, "CTRL.INVALIDATE reads 0");
    wait_inv_done();

    progress("apb: counters in a directed case");
    set_memory(1'b0, 10, 10, 100);
    feed_gap_percent = 0;
    out_ready_percent = 100;
    quad_a = line_quad(31'h0000_0700, 13'd2, 1'b0, 1, 1, 2);
    quad_b = line_quad(31'h0000_0700, 13'd2, 1'b0, 0, 1, 3);
    memory_hold = 1'b1;
    push(quad_a);
    push(quad_a);
    wait (line_req_valid && line_req_ready);
    slot_a = line_req_slot;
    repeat (40) @(negedge clk);
    memory_hold = 1'b0;
    wait_idle();
    push(quad_a);
    // Ready is driven at the falling edge, so it is changed here just after a rising one.
    wait (quad_in_valid && quad_in_ready);
    repeat (8) @(posedge clk);
    out_ready_low = 1'b1;
    wait (texel_out_valid);
    repeat (7) @(posedge clk);
    out_ready_low = 1'b0;
    push(quad_b);
    wait_idle();
    expect_counter(ADDR_QUADS, 4, "QUADS");
    expect_counter(ADDR_LINE_HITS, 1, "LINE_HITS");
    expect_counter(ADDR_LINE_MISSES, 2, "LINE_MISSES");
    expect_counter(ADDR_PENDING_HITS, 1, "PENDING_HITS");
    expect_counter(ADDR_FILLS, 2, "FILLS");
    expect_counter(ADDR_STALE_FILLS, 0, "STALE_FILLS");
    expect_counter(ADDR_TAG_CONFLICT_CYCLES, 0, "TAG_CONFLICT_CYCLES");
    expect_counter(ADDR_BANK_CONFLICT_CYCLES, 0, "BANK_CONFLICT_CYCLES");
    expect_counter(ADDR_OUTPUT_STALL_CYCLES, 7, "OUTPUT_STALL_CYCLES");
    check_counters();

    progress("apb: back-to-back transfers");
    apb_read(ADDR_QUADS, data, error, 1'b1);
    if (error || data != 4) fail($sformatf("first of two back-to-back reads: QUADS %0d pslverr %0d", data, error));
    apb_read(ADDR_LINE_MISSES, data, error, 1'b1);
    if (error || data != 2) fail($sformatf("second of two back-to-back reads: LINE_MISSES %0d pslverr %0d", data, error));
    apb_read(ADDR_ID, data, error);
    if (error || data != ID_VALUE) fail($sformatf("ID read after back-to-back reads: 0x%08h pslverr %0d", data, error));

    progress("apb: stale fills");
    stale_slot = slot_a;
    stale_orders++;
    wait (memory_stale_fills == 1);
    stale_slot = slot_a ^ 9'h1;
    stale_orders++;
    wait (memory_stale_fills == 2);
    wait_idle();
    repeat (STATUS_LAG_PCLK + 1) @(negedge pclk);
    expect_counter(ADDR_STALE_FILLS, 2, "STALE_FILLS");
    expect_status(STATUS_STALE_FILL, 1'b1, "STATUS.STALE_FILL after a stale fill");
    push(quad_a);
    check_counters();
    expect_counter(ADDR_LINE_HITS, 2, "LINE_HITS after the stale fills");
    apb_write(ADDR_STATUS, 32'h0);
    expect_status(STATUS_STALE_FILL, 1'b1, "STATUS.STALE_FILL after writing 0");
    apb_write(ADDR_STATUS, 32'h4);
    expect_status(STATUS_STALE_FILL, 1'b0, "STATUS.STALE_FILL after writing 1");
    stale_orders++;
    wait (memory_stale_fills == 3);
    wait_idle();
    repeat (STATUS_LAG_PCLK + 1) @(negedge pclk);
    expect_status(STATUS_STALE_FILL, 1'b1, "STATUS.STALE_FILL set again");

    // A stale fill taken after the write that clears the bit has ended sets it again, at
    // every spacing from the write's end on.
    progress("apb: stale fills just after the write that clears STATUS.STALE_FILL");
    for (int delay = 0; delay < 16; delay++) begin
      apb_write(ADDR_STATUS, 32'h4);
      repeat (delay) @(negedge clk);
      stale_orders++;
      wait (memory_stale_fills == 4 + delay);
      wait_idle();
      repeat (STATUS_LAG_PCLK + 1) @(negedge pclk);
      expect_status(STATUS_STALE_FILL, 1'b1, $sformatf("STATUS.STALE_FILL after a stale fill ordered %0d clk cycles after its clearing write", delay));
    end

    progress("apb: reads during a core reset");
    apb_write(ADDR_CTRL, 32'h1);
    fork
      core_reset(500);
      begin
        repeat (60) @(negedge clk);
        apb_read(ADDR_QUADS, data, error);
        if (!error) fail("counter read during a core reset ended without pslverr");
        apb_read(ADDR_LINE_HITS, data, error);
        if (!error) fail("counter read during a core reset ended without pslverr");
        expect_status(STATUS_CORE_RESET, 1'b1, "STATUS.CORE_RESET during a core reset");
        apb_write(ADDR_CTRL, 32'h0);
        expect_register(ADDR_CTRL, 32'h0, 32'h3, "CTRL written during a core reset");
        apb_write(ADDR_CTRL, 32'h1);
        expect_register(ADDR_CTRL, 32'h1, 32'h3, "CTRL during a core reset");
        if (rst_n) fail("core reset ended before the reads");
      end
    join
    wait_quad_ready();
    repeat (50) @(negedge clk);
    expect_register(ADDR_STATUS, 32'h8, 32'h1F, "STATUS after a core reset");
    expect_counter(ADDR_STALE_FILLS, 0, "STALE_FILLS after a core reset");
    expect_register(ADDR_CTRL, 32'h1, 32'h3, "CTRL after a core reset");
    push_random(20, 4);
    check_counters();
    apb_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic run_random();
    for (int round = 0; round < 12; round++) begin
      int action;
      set_memory(random_below(4) == 0, random_range(0, 20), random_range(20, 150), random_range(40, 100));
      feed_gap_percent = random_range(0, 50);
      out_ready_percent = random_range(30, 100);
      push_random(random_range(50, 200), random_range(1, 12));
      action = random_range(0, 5);
      repeat (random_range(20, 300)) @(negedge clk);
      case (action)
        0: begin
          progress($sformatf("random: round %0d, invalidate", round));
          apb_write(ADDR_CTRL, 32'h2);
          wait_inv_done();
        end
        1: begin
          progress($sformatf("random: round %0d, core reset", round));
          core_reset(random_range(40, 100));
          wait_quad_ready();
        end
        2: begin
          progress($sformatf("random: round %0d, APB reset", round));
          apb_reset(random_range(3, 8));
          @(negedge pclk);
          after_apb_reset();
        end
        default: begin
          progress($sformatf("random: round %0d", round));
          expect_status(STATUS_CORE_RESET, 1'b0, "STATUS.CORE_RESET");
        end
      endcase
      check_counters();
    end
  endtask

  // DIRECTED PATTERNS
  // At base 0, pitch 64 and 64-bit texels, the lines of texels (8k, 8k) all fall in set 0 of tag bank 0.
  function automatic quad_t same_set_quad(int x0, int y0, int x1, int y1, int x2, int y2, int x3, int y3);
    return pixel_quad(16'(x0), 16'(y0), 16'(x1), 16'(y1), 16'(x2), 16'(y2), 16'(x3), 16'(y3), 31'h0, 13'd64, 1'b1);
  endfunction

  function automatic line_t same_set_line(int x, int y);
    return line_address(16'(x), 16'(y), 31'h0, 13'd64, 1'b1);
  endfunction

  task automatic invalidate_all();
    wait_idle();
    apb_write(ADDR_CTRL, 32'h2);
    wait_inv_done();
    wait_idle();
  endtask

  // Backlog lines, one a set
  task automatic load_backlog_lines();
    for (int index = 1; index <= 40; index++) push(same_set_quad(8 * index, 0, 8 * index, 0, 8 * index, 0, 8 * index, 0));
    wait_idle();
  endtask

  // Forty one-pixel hits on present lines of other sets, with a miss on a fresh line every fourth quad, so that the
  // data banks of the chosen half hold ready, unserved entries.
  task automatic push_backlog(input int half);
    push_backlog_at(2 * half, 2 * half);
  endtask

  // The same at texel offset (dx, dy) in the lines, which selects the quarter of the data banks
  task automatic push_backlog_at(input int dx, input int dy);
    for (int index = 1; index <= 40; index++) begin
      int x;
      x = index % 4 == 0 ? 8 * index + 4 : 8 * index;
      push(same_set_quad(x + dx, dy, x + dx, dy, x + dx, dy, x + dx, dy));
    end
  endtask

  task automatic wait_request(input line_t line, input int limit, output logic [8:0] slot, output logic seen);
    seen = 1'b0;
    slot = '0;
    for (int waited = 0; waited < limit && !seen; waited++) begin
      @(posedge clk);
      if (line_req_valid && line_req_ready && line_req_addr == line) begin
        seen = 1'b1;
        slot = line_req_slot;
      end
    end
  endtask

  task automatic wait_fill(input logic [8:0] slot, input int limit);
    logic seen;
    seen = 1'b0;
    for (int waited = 0; waited < limit && !seen; waited++) begin
      @(posedge clk);
      seen = fill_valid && fill_ready && fill_slot == slot;
    end
    if (!seen) fail($sformatf("no fill taken for slot 0x%03h within %0d cycles", slot, limit));
  endtask

  // A request that does not come is a miss, and the held fills are then released so that the quads in flight can
  // finish and be checked.
  task automatic expect_request(input line_t line, input string name, output logic [8:0] slot);
    logic seen;
    wait_request(line, 3000, slot, seen);
    if (!seen) begin
      performance_miss($sformatf("%s: no request for line 0x%09h while other fills were held", name, line));
      hold_line_on = '0;
    end
  endtask

  task automatic hold_fills(input int index, input line_t line);
    hold_line[index] = line;
    hold_line_on[index] = 1'b1;
  endtask

  // Quads of the same-set recipe, by line (A, B, C) and half. B0 reads words 0, 1, 4 and 5 of its line, and B1
  // words 10, 11, 14 and 15.
  task automatic run_miss_cases();
    line_t line_a;
    line_t line_b;
    line_t line_c;
    logic [8:0] slot_a;
    logic [8:0] slot_b;
    logic [8:0] slot_c;
    logic seen;
    int stale_before;
    int c_in_a_way;
    line_a = same_set_line(0, 0);
    line_b = same_set_line(8, 8);
    line_c = same_set_line(16, 16);
    set_memory(1'b1, 0, 0, 100);
    feed_gap_percent = 0;
    out_ready_percent = 100;

    progress("miss_cases: TL1-MISS-a, conflict pick and waiting entries");
    invalidate_all();
    load_backlog_lines();
    hold_fills(0, line_a);
    push_backlog(1);
    push(same_set_quad(0, 0, 18, 18, 10, 10, 10, 10));
    wait_request(line_b, 3000, slot_b, seen);
    repeat (20) @(negedge clk);
    hold_line_on = '0;
    check_counters();

    // A is present and B pending in the other way, so C can only take A's way. A reader of A and then C go in back to
    // back on the same words. B's fill write takes the pick in the cycle in which A's reader is queued, so the pick
    // that serves it comes after C's waiting entry is queued on the same slot. Only one release time of B lines the
    // two up, hence the sweep.
    c_in_a_way = 0;
    for (int held = 0; held <= 6; held++) begin
      progress($sformatf("miss_cases: TL1-MISS-a, pick beside a waiting entry, B released after %0d cycles", held));
      invalidate_all();
      push(pixel_at(0, 0));
      expect_request(line_a, "TL1-MISS-a", slot_a);
      wait_idle();
      hold_fills(0, line_b);
      push(pixel_at(8, 8));
      expect_request(line_b, "TL1-MISS-a", slot_b);
      repeat (10) @(negedge clk);
      push(pixel_at(0, 0));
      push(pixel_at(16, 16));
      fork
        expect_request(line_c, "TL1-MISS-a", slot_c);
        begin
          repeat (held) @(negedge clk);
          hold_line_on[0] = 1'b0;
        end
      join
      if (slot_c == slot_a) c_in_a_way++;
      wait_idle(4);
    end
    if (c_in_a_way == 0) fail("TL1-MISS-a: C never took the way of A");
    check_counters();

    for (int half = 1; half >= 0; half--) begin
      progress($sformatf("miss_cases: %s, victim bar until the fill drains", half == 1 ? "TL1-MISS-b" : "TL1-MISS-c3"));
      invalidate_all();
      load_backlog_lines();
      hold_fills(0, line_a);
      push_backlog(half);
      push(same_set_quad(0, 0, 18, 18, 10, 10, 10, 10));
      push(same_set_quad(18, 18, 18, 18, 18, 18, 18, 18));
      wait_request(line_c, 3000, slot_c, seen);
      wait_request(line_c, 3000, slot_c, seen);
      hold_line_on = '0;
      check_counters();
    end

    progress("miss_cases: TL1-MISS-b with three quads");
    invalidate_all();
    load_backlog_lines();
    push_backlog(1);
    push(same_set_quad(2, 2, 2, 2, 2, 2, 2, 2));
    push(same_set_quad(10, 10, 10, 10, 10, 10, 10, 10));
    push(same_set_quad(2, 2, 2, 2, 2, 2, 2, 2));
    check_counters();

    // The recipe reads the words of A, C and the backlog at one offset and the miss on C at the opposite one, and
    // goes once for each quarter of the data banks.
    for (int quarter = 0; quarter < 4; quarter++) begin
      int dx;
      int dy;
      dx = quarter == 0 || quarter == 2 ? 2 : 0;
      dy = quarter == 0 || quarter == 3 ? 2 : 0;
      progress($sformatf("miss_cases: TL1-MISS-c2, arrival compare, words at offset (%0d, %0d)", dx, dy));
      invalidate_all();
      load_backlog_lines();
      push(same_set_quad(0, 0, 0, 0, 0, 0, 0, 0));
      push(same_set_quad(8, 8, 8, 8, 8, 8, 8, 8));
      wait_idle();
      push_backlog_at(dx, dy);
      push(same_set_quad(dx, dy, dx, dy, dx, dy, dx, dy));
      push(same_set_quad(18 - dx, 18 - dy, 18 - dx, 18 - dy, 18 - dx, 18 - dy, 18 - dx, 18 - dy));
      expect_request(line_c, "TL1-MISS-c2", slot_c);
      wait_fill(slot_c, 3000);
      push(same_set_quad(16 + dx, 16 + dy, 16 + dx, 16 + dy, 16 + dx, 16 + dy, 16 + dx, 16 + dy));
      check_counters();
    end

    progress("miss_cases: TL1-MISS-c1, fills only into empty buffers");
    invalidate_all();
    load_backlog_lines();
    hold_fills(0, line_a);
    hold_fills(1, line_b);
    push_backlog(0);
    push(same_set_quad(0, 0, 8, 8, 0, 0, 8, 8));
    expect_request(line_a, "TL1-MISS-c1", slot_a);
    expect_request(line_b, "TL1-MISS-c1", slot_b);
    hold_line_on[0] = 1'b0;
    wait_fill(slot_a, 3000);
    hold_line_on[1] = 1'b0;
    push(same_set_quad(8, 8, 8, 8, 8, 8, 8, 8));
    check_counters();

    progress("miss_cases: TL1-MISS-d, credits before the tag read");
    invalidate_all();
    load_backlog_lines();
    hold_fills(0, line_a);
    push(same_set_quad(0, 0, 0, 0, 0, 0, 0, 0));
    for (int index = 1; index <= 8; index++) push(same_set_quad(8 * index, 0, 8 * index, 0, 8 * index, 0, 8 * index, 0));
    push(same_set_quad(8, 8, 8, 8, 8, 8, 8, 8));
    push(same_set_quad(0, 0, 0, 0, 0, 0, 0, 0));
    // Q0 and Q1 to Q8 take every credit of data bank 0, so B may be looked up only after A's fill.
    wait_request(line_b, 300, slot_b, seen);
    hold_line_on = '0;
    check_counters();

    progress("miss_cases: TL1-MISS-e, done marker");
    invalidate_all();
    push(same_set_quad(0, 0, 0, 0, 0, 0, 0, 0));
    push(same_set_quad(4, 0, 4, 0, 4, 0, 4, 0));
    wait_idle();
    push(same_set_quad(1, 0, 5, 0, 1, 0, 5, 0));
    invalidate_all();
    push(same_set_quad(0, 0, 0, 0, 0, 0, 0, 0));
    wait_idle();
    push(same_set_quad(1, 0, 5, 0, 1, 0, 5, 0));
    check_counters();

    // Lines A, B and C of one set: after A, B, A the least recently used way holds B, so C replaces B
    for (int bank = 0; bank < 4; bank++) begin
      int x;
      int y;
      int requests_before;
      x = 4 * (bank % 2);
      y = 4 * (bank / 2);
      progress($sformatf("miss_cases: replacement order in tag bank %0d", bank));
      invalidate_all();
      push(pixel_at(x, y));
      push(pixel_at(x + 8, y + 8));
      wait_idle();
      requests_before = memory_requests;
      push(pixel_at(x, y));
      push(pixel_at(x + 8, y + 8));
      push(pixel_at(x, y));
      push(pixel_at(x + 16, y + 16));
      wait_idle();
      push(pixel_at(x, y));
      wait_idle();
      if (memory_requests != requests_before + 1) begin
        fail($sformatf("replacement order in tag bank %0d: %0d line requests, expected 1 (C only)", bank,
                       memory_requests - requests_before));
      end
      push(pixel_at(x + 8, y + 8));
      wait_idle();
      if (memory_requests != requests_before + 2) fail($sformatf("replacement order in tag bank %0d: B was not replaced", bank));
    end
    check_counters();

    progress("miss_cases: TL1-MISS-stale, stale fill dropped");
    invalidate_all();
    load_backlog_lines();
    stale_before = memory_stale_fills;
    stale_slot = 9'h002;
    stale_orders++;
    wait (memory_stale_fills == stale_before + 1);
    repeat (STATUS_LAG_PCLK + 1) @(negedge pclk);
    expect_status(STATUS_STALE_FILL, 1'b1, "STATUS.STALE_FILL after a stale fill");
    load_backlog_lines();
    check_counters();
  endtask

  // Quad on present lines, alone and then repeated
  task automatic conflict_case(input string name, input quad_t quad, input int tag_cycles, input int bank_cycles,
                               input int words);
    localparam int STREAM = 40;
    int lookup_cycles;
    int per_queue;
    int hold;
    int tag_before;
    int bank_before;
    int tag_after;
    int bank_after;
    int first_return;
    longint first_cycle;
    longint last_cycle;
    int span;
    int bound;
    lookup_cycles = 1 + tag_cycles + bank_cycles;
    per_queue = QUEUE_DEPTH / words;
    hold = ENTRY_CYCLES + lookup_cycles - 1 + words - 1;
    push(quad);
    wait_idle();
    read_counter(ADDR_TAG_CONFLICT_CYCLES, tag_before);
    read_counter(ADDR_BANK_CONFLICT_CYCLES, bank_before);
    check_latency($sformatf("%s, alone", name), quad, HIT_LATENCY + lookup_cycles - 1 + words - 1);

    first_return = quads_returned;
    for (int index = 0; index < STREAM; index++) push(quad);
    while (quads_returned < first_return + 1) @(negedge clk);
    first_cycle = cycle;
    while (quads_returned < first_return + STREAM) @(negedge clk);
    last_cycle = cycle;
    wait_idle();
    read_counter(ADDR_TAG_CONFLICT_CYCLES, tag_after);
    read_counter(ADDR_BANK_CONFLICT_CYCLES, bank_after);
    if (tag_after - tag_before != (STREAM + 1) * tag_cycles) begin
      fail($sformatf("%s: TAG_CONFLICT_CYCLES rose by %0d, expected %0d", name, tag_after - tag_before,
                     (STREAM + 1) * tag_cycles));
    end
    if (bank_after - bank_before != (STREAM + 1) * bank_cycles) begin
      fail($sformatf("%s: BANK_CONFLICT_CYCLES rose by %0d, expected %0d", name, bank_after - bank_before,
                     (STREAM + 1) * bank_cycles));
    end

    // One quad every max(C, hold / per_queue) cycles, compared in units of 1 / per_queue cycle
    span = int'(last_cycle - first_cycle);
    bound = (STREAM - 1) * (lookup_cycles * per_queue > hold ? lookup_cycles * per_queue : hold);
    progress($sformatf("%s: %0d quads returned over %0d cycles, bound %0d", name, STREAM, span + 1, bound / per_queue + 1));
    if (span * per_queue > bound) begin
      performance_miss($sformatf("%s: %0d quads returned over %0d cycles, at most %0d allowed", name, STREAM, span + 1,
                                 bound / per_queue + 1));
    end
  endtask

  task automatic run_conflicts();
    progress("layout: tag-bank and data-bank conflicts of present lines");
    invalidate_all();
    set_memory(1'b1, 0, 0, 100);
    feed_gap_percent = 0;
    out_ready_percent = 100;
    conflict_case("four lines in one tag bank", same_set_quad(0, 0, 10, 0, 16, 2, 26, 2), 3, 0, 1);
    conflict_case("two lines in one tag bank", same_set_quad(0, 0, 10, 0, 0, 0, 10, 0), 1, 0, 1);
    conflict_case("two words in each data bank", same_set_quad(0, 0, 4, 0, 0, 0, 4, 0), 0, 1, 2);
    conflict_case("three words in each data bank", same_set_quad(0, 0, 4, 0, 0, 4, 0, 0), 0, 2, 3);
    conflict_case("four words in each data bank", same_set_quad(0, 0, 4, 0, 0, 4, 4, 4), 0, 3, 4);
    // Lines A, B and C in separate tag banks share data banks in pairs, so each is looked up in a cycle of its own
    conflict_case("three lines sharing data banks in pairs", same_set_quad(6, 8, 4, 9, 0, 3, 3, 4), 0, 2, 2);
    conflict_case("32-bit texels, both conflicts",
                  pixel_quad(16'd15, 16'd7, 16'd15, 16'd1, 16'd16, 16'd4, 16'd29, 16'd14, 31'h0, 13'd64, 1'b0), 1, 1, 2);
    // Pixel p reads a quarter of the words of the line in tag bank (p + turn) mod 4, so that every pixel is once the
    // first reader of a line in every tag bank, with no conflict
    for (int turn = 0; turn < 4; turn++) begin
      int x [4];
      int y [4];
      for (int p = 0; p < 4; p++) begin
        x[p] = 4 * ((p + turn) % 2) + 2 * (p % 2);
        y[p] = 4 * (((p + turn) / 2) % 2) + 2 * (p / 2);
      end
      conflict_case($sformatf("four tag banks, turn %0d", turn), same_set_quad(x[0], y[0], x[1], y[1], x[2], y[2], x[3], y[3]),
                    0, 0, 1);
    end
    check_counters();
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 12);
    test = "workload";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_seed(seed, 1);

    rst_n = 1'b0;
    presetn = 1'b0;
    quad_in_valid = 1'b0;
    offer = '0;
    texel_out_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    next_tag = '0;
    performance_misses = 0;
    hold_line_on = '0;
    hold_line[0] = '0;
    hold_line[1] = '0;
    feed_gap_percent = 0;
    feed_first_ready = 1'b0;
    offer_taken = 1'b0;
    offers_waiting = 0;
    out_ready_percent = 100;
    out_ready_low = 1'b0;
    presetn_low_cycles = 0;
    presetn_high_cycles = 0;
    apb_checks = 1'b0;
    apb_end_cycle = 0;
    endless_stream = 1'b0;
    stream_index = 0;
    stream_gaps = 0;
    last_progress = 0;
    memory_hold = 1'b0;
    version = 16'd1;
    stale_orders = 0;
    stale_slot = '0;
    set_memory(1'b0, 1, 40, 80);
    pclk_half_ns = 5.0;
    pclk_stretch_ns = 0.0;
    pclk_start_ns = 3.7 + 0.29 * (seed % 7);
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    pclk = 1'b0;
    fork
      run_clk();
      run_pclk();
    join_none

    repeat (50) @(negedge clk);
    presetn = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge pclk);
    apb_checks = 1'b1;
    wait_quad_ready();
    progress($sformatf("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns));

    case (test)
      "workload": run_workload();
      "layout": run_layout();
      "misses": run_misses();
      "stalls": run_stalls();
      "resets": run_resets();
      "reset_apb": run_reset_apb();
      "gating": run_gating();
      "invalidate": run_invalidate();
      "apb": run_apb();
      "miss_cases": run_miss_cases();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test));
    endcase

    wait_idle();
    if (performance_misses > 0) fail($sformatf("%0d performance misses", performance_misses));
    $display("BENCH PASS");
    $finish;
  end

endmodule
