// APB3 slave: CTRL, STATUS and ID in the APB domain, counters read across from the core.
module tl1_apb (
  input  logic        pclk,
  input  logic        rst,                 // synchronized presetn
  input  logic        rst_n,               // raw core reset, seen here through a synchronizer

  // BUS
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,       // bits 1:0 are ignored
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CONTROL TO THE CORE
  output logic        gate_en,
  output logic        command_request,     // invalidate
  input  logic        command_ack_async,

  // COUNTER READ
  output logic        read_request,
  output logic [3:0]  read_select,
  input  logic        read_ack_async,
  input  logic [31:0] read_data_async,     // stable while read_ack_async is high

  // STATUS FROM THE CORE
  input  logic        init_busy_async,
  input  logic        inv_busy_async,
  input  logic        stale_event_async,   // toggles once for each report of stale fills
  output logic        stale_seen,
  input  logic        idle_async
);

  localparam logic [31:0] ID_VALUE = 32'h544C_3101;

  // SYNCHRONIZERS
  logic core_running;
  logic core_reset;
  logic command_ack;
  logic read_ack;
  logic init_busy;
  logic inv_busy;
  logic stale_event;
  logic idle;

  tl1_sync_bit u_core_reset_sync  (.clk (pclk), .d (rst_n),             .q (core_running));
  tl1_sync_bit u_command_ack_sync (.clk (pclk), .d (command_ack_async), .q (command_ack));
  tl1_sync_bit u_read_ack_sync    (.clk (pclk), .d (read_ack_async),    .q (read_ack));
  tl1_sync_bit u_init_busy_sync   (.clk (pclk), .d (init_busy_async),   .q (init_busy));
  tl1_sync_bit u_inv_busy_sync    (.clk (pclk), .d (inv_busy_async),    .q (inv_busy));
  tl1_sync_bit u_stale_event_sync (.clk (pclk), .d (stale_event_async), .q (stale_event));
  tl1_sync_bit u_idle_sync        (.clk (pclk), .d (idle_async),        .q (idle));

  assign core_reset = ~core_running;

  // DECODE
  logic [9:0] word;
  logic       is_ctrl;
  logic       is_status;
  logic       is_id;
  logic       is_counter;

  assign word = apb_paddr[11:2];
  assign is_ctrl = word == 10'h000;
  assign is_status = word == 10'h001;
  assign is_id = word == 10'h002;
  assign is_counter = (word >= 10'h004) & (word <= 10'h00C);

  // TRANSFER
  // A transfer starts in any cycle with apb_psel high that is not already answered or
  // waiting, so that one whose setup cycle fell into the end of reset is still served.
  logic        answer_q;        // apb_pready
  logic        error_q;
  logic [31:0] data_q;
  logic        counter_wait_q;
  logic        start;
  logic        finish;
  logic        read_idle;
  logic [31:0] status_value;
  logic [31:0] register_value;

  assign start = apb_psel & ~answer_q & ~counter_wait_q;
  assign finish = apb_psel & apb_penable & answer_q;
  assign read_idle = ~read_request & ~read_ack;

  // COMMANDS
  // An invalidate crosses by a request and acknowledge handshake. A write while the channel
  // is busy waits as a pending bit.
  logic inv_pending_q;
  logic command_busy;
  logic command_launch;
  logic stale_fill_q;

  assign command_busy = command_request | command_ack;
  assign command_launch = ~command_busy & inv_pending_q & ~core_reset;

  assign status_value = {27'd0,
                         core_reset,
                         idle,
                         stale_fill_q,
                         inv_busy | inv_pending_q | command_busy,
                         init_busy};

  always_comb begin
    register_value = 32'd0;
    if (is_ctrl)
      register_value = {31'd0, gate_en};
    else if (is_status)
      register_value = status_value;
    else if (is_id)
      register_value = ID_VALUE;
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      answer_q <= 1'b0;
      error_q <= 1'b0;
      data_q <= '0;
      counter_wait_q <= 1'b0;
      read_request <= 1'b0;
      read_select <= '0;
    end else if (finish) begin
      answer_q <= 1'b0;
      error_q <= 1'b0;
      data_q <= '0;
    end else if (start) begin
      if (is_counter && !apb_pwrite && core_reset) begin
        answer_q <= 1'b1;
        error_q <= 1'b1;
      end else if (is_counter && !apb_pwrite) begin
        counter_wait_q <= 1'b1;
        read_select <= 4'(word - 10'h004);
        read_request <= read_idle;
      end else begin
        answer_q <= 1'b1;
        error_q <= ~(is_ctrl | is_status | is_id | is_counter);
        data_q <= apb_pwrite ? 32'd0 : register_value;
      end
    end else if (counter_wait_q) begin
      if (core_reset) begin
        counter_wait_q <= 1'b0;
        read_request <= 1'b0;
        answer_q <= 1'b1;
        error_q <= 1'b1;
      end else if (read_request && read_ack) begin
        counter_wait_q <= 1'b0;
        read_request <= 1'b0;
        answer_q <= 1'b1;
        data_q <= read_data_async;
      end else if (read_idle) begin
        read_request <= 1'b1;
      end
    end
  end

  // REGISTERS
  logic write_done;

  assign write_done = finish & apb_pwrite & ~error_q;

  always_ff @(posedge pclk) begin
    if (rst) begin
      gate_en <= 1'b0;
      inv_pending_q <= 1'b0;
      command_request <= 1'b0;
    end else if (core_reset) begin
      if (write_done && is_ctrl)
        gate_en <= apb_pwdata[0];
      inv_pending_q <= 1'b0;
      command_request <= 1'b0;
    end else begin
      if (write_done && is_ctrl)
        gate_en <= apb_pwdata[0];
      inv_pending_q <= (inv_pending_q & ~command_launch) | (write_done & is_ctrl & apb_pwdata[1]);
      if (command_launch)
        command_request <= 1'b1;
      else if (command_ack)
        command_request <= 1'b0;
    end
  end

  // STALE FILL
  // The flag is kept here, so that a write of 1 clears only the reports that arrived before
  // it. Each toggle from the core sets it, and the copy of the toggle is the core's
  // acknowledge. A core reset clears the flag, and an APB reset keeps it.
  logic stale_arrival;

  assign stale_arrival = stale_event ^ stale_seen;

  always_ff @(posedge pclk) begin
    stale_seen <= stale_event;
    if (core_reset)
      stale_fill_q <= 1'b0;
    else
      stale_fill_q <= stale_arrival | (stale_fill_q & ~(write_done & is_status & apb_pwdata[2]));
  end

  assign apb_prdata = data_q;
  assign apb_pready = answer_q;
  assign apb_pslverr = error_q;

endmodule
