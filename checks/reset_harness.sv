// Resets tl1_top from an unknown state and checks that its control outputs are known afterwards.
`timescale 1ns/1ps
module reset_harness;

  // CLOCKS AND RESETS
  // Both resets are held low from time 0 for their shortest allowed length.
  localparam int CORE_RESET_NS = 40;
  localparam int APB_RESET_NS = 30;
  localparam int INIT_LIMIT_CYCLES = 80;
  localparam int APB_WAIT_LIMIT = 20;
  localparam int ERRORS_SHOWN = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // DESIGN PORTS
  logic          quad_in_ready;
  logic          texel_out_valid;
  logic [1023:0] texel_out_data;
  logic [11:0]   texel_out_tag;
  logic          line_req_valid;
  logic [32:0]   line_req_addr;
  logic [8:0]    line_req_slot;
  logic          fill_ready;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [13:0]   scan_out;

  tl1_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .quad_in_valid   (1'b0),
    .quad_in_ready   (quad_in_ready),
    .quad_in_u       (64'd0),
    .quad_in_v       (64'd0),
    .quad_in_base    (31'd0),
    .quad_in_pitch   (13'd0),
    .quad_in_format  (1'b0),
    .quad_in_tag     (12'd0),
    .texel_out_valid (texel_out_valid),
    .texel_out_ready (1'b1),
    .texel_out_data  (texel_out_data),
    .texel_out_tag   (texel_out_tag),
    .line_req_valid  (line_req_valid),
    .line_req_ready  (1'b1),
    .line_req_addr   (line_req_addr),
    .line_req_slot   (line_req_slot),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_slot       (9'd0),
    .fill_data       (1024'd0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (14'd0),
    .scan_out        (scan_out)
  );

  // CHECKS
  // Outputs are sampled in the middle of each cycle, from the third edge of each clock on.
  // The first two edges fill the reset synchronizer, and the output registers reset at the
  // third, so in the cycle after the second edge they are still unknown.
  localparam int RESET_EDGES = 3;

  int core_edges = 0;
  int apb_edges = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int faults = 0;

  always @(posedge clk)
    core_edges <= core_edges + 1;

  always @(posedge pclk)
    apb_edges <= apb_edges + 1;

  task automatic report_unknown(string port);
    faults++;
    if (faults <= ERRORS_SHOWN)
      $display("UNKNOWN %s at %0.1f ns", port, $realtime);
  endtask

  always @(negedge clk) begin
    if (core_edges >= RESET_EDGES) begin
      core_samples++;
      if ($isunknown(quad_in_ready))
        report_unknown("quad_in_ready");
      if ($isunknown(fill_ready))
        report_unknown("fill_ready");
      if ($isunknown(texel_out_valid))
        report_unknown("texel_out_valid");
      if ($isunknown(line_req_valid))
        report_unknown("line_req_valid");
      if (texel_out_valid === 1'b1 && $isunknown(texel_out_data))
        report_unknown("texel_out_data");
      if (texel_out_valid === 1'b1 && $isunknown(texel_out_tag))
        report_unknown("texel_out_tag");
      if (line_req_valid === 1'b1 && $isunknown(line_req_addr))
        report_unknown("line_req_addr");
      if (line_req_valid === 1'b1 && $isunknown(line_req_slot))
        report_unknown("line_req_slot");
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= RESET_EDGES) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr");
      if ($isunknown(apb_prdata))
        report_unknown("apb_prdata");
    end
  end

  // APB READS
  int reads = 0;
  int read_errors = 0;
  int stuck_reads = 0;

  task automatic apb_read(logic [11:0] address);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      stuck_reads++;
      $display("APB read of 0x%03h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT);
    end
    reads++;
    if (apb_pslverr === 1'b1)
      read_errors++;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // SEQUENCE
  // After tag initialization every register is read once, the counters through the core,
  // and one address outside the map.
  int init_cycles;

  initial
    #APB_RESET_NS presetn = 1'b1;

  initial begin
    #CORE_RESET_NS rst_n = 1'b1;

    init_cycles = 0;
    while (quad_in_ready !== 1'b1 && init_cycles <= 2 * INIT_LIMIT_CYCLES) begin
      @(posedge clk);
      init_cycles++;
    end
    if (init_cycles > INIT_LIMIT_CYCLES) begin
      $display("quad_in_ready rose %0d cycles after rst_n, over the limit of %0d", init_cycles, INIT_LIMIT_CYCLES);
      faults++;
    end

    for (int address = 'h000; address <= 'h030; address += 4)
      if (address != 'h00C)
        apb_read(12'(address));
    apb_read(12'h03C);
    repeat (20) @(posedge pclk);

    if (stuck_reads != 0)
      faults++;
    if (read_errors != 1) begin
      $display("%0d APB reads ended with apb_pslverr, where only the unmapped one should", read_errors);
      faults++;
    end

    $display("core samples %0d, APB samples %0d, APB reads %0d, quad_in_ready after %0d cycles", core_samples,
             apb_samples, reads, init_cycles);
    if (faults == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d faults", faults);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
