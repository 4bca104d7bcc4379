// Core control: tag initialization, invalidate, idle detection and the root clock enable.
module tl1_core_control (
  input  logic clk,
  input  logic rst,
  input  logic reset_hold,            // any stage of the core reset

  // COMMANDS FROM THE APB DOMAIN
  input  logic gate_en_async,
  input  logic command_request_async, // invalidate
  output logic command_ack,

  // ADDRESS/TAG PARTITION
  input  logic init_busy,
  input  logic tag_busy,
  input  logic miss_outstanding,
  input  logic line_valid,
  input  logic fill_drop,
  output logic invalidate,
  output logic tag_ticked,            // the partition's clock ran at the last edge

  // PIPELINE
  input  logic quad_waiting,          // the quad-in head holds a quad
  input  logic inflight_none,
  input  logic collector_busy,
  input  logic fill_busy,
  input  logic fill_lookup_busy,
  input  logic [3:0] fill_idle,
  input  logic output_busy,
  input  logic line_port_valid,

  // CONTROL
  output logic quad_block_next,
  output logic fill_block_next,
  output logic fill_lookup_hold,
  output logic branch_enable,

  // STATUS
  output logic status_init_busy,
  output logic status_inv_busy,
  output logic status_stale_event,    // toggles once for each report of stale fills
  input  logic status_stale_seen_async,
  output logic status_idle
);

  // COMMAND HANDSHAKE
  // The request is acted on at its rising edge. After a core reset the last value is taken
  // as seen, so a request left high by the APB domain starts nothing.
  logic gate_en;
  logic request_seen;
  logic request_prev_q;
  logic request_rise;
  logic ack_q;

  tl1_sync_bit u_gate_en_sync (
    .clk (clk),
    .d   (gate_en_async),
    .q   (gate_en)
  );

  tl1_sync_bit u_request_sync (
    .clk (clk),
    .d   (command_request_async),
    .q   (request_seen)
  );

  assign request_rise = request_seen & ~request_prev_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_prev_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      request_prev_q <= request_seen;
      ack_q <= request_seen & (ack_q | request_rise);
    end
  end

  assign command_ack = ack_q;

  // INITIALIZATION
  // Initialization ends when the partition's init_busy has been seen high and then low.
  logic init_wait_q;
  logic init_seen_q;
  logic init_wait_next;

  assign init_wait_next = init_wait_q & ~(init_seen_q & ~init_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_wait_q <= 1'b1;
      init_seen_q <= 1'b0;
    end else begin
      init_wait_q <= init_wait_next;
      init_seen_q <= init_seen_q | init_busy;
    end
  end

  // INVALIDATE
  // Quads stop at the command. The clear is sent once the pipeline holds no quad, no miss
  // and no fill lookup or drain, and it ends when init_busy has risen and fallen again.
  logic inv_active_q;
  logic inv_sent_q;
  logic inv_clear_seen_q;
  logic invalidate_q;
  logic inv_quiet;
  logic inv_send;
  logic inv_done;
  logic inv_active_next;

  assign inv_quiet = ~quad_waiting & inflight_none & ~tag_busy & ~miss_outstanding & ~fill_lookup_busy & ~init_wait_q & ~init_busy;
  assign inv_send = inv_active_q & ~inv_sent_q & inv_quiet;
  assign inv_done = inv_sent_q & inv_clear_seen_q & ~init_busy;
  assign inv_active_next = (inv_active_q & ~inv_done) | request_rise;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_active_q <= 1'b0;
      inv_sent_q <= 1'b0;
      inv_clear_seen_q <= 1'b0;
      invalidate_q <= 1'b0;
    end else begin
      inv_active_q <= inv_active_next;
      invalidate_q <= inv_send;
      if (inv_done) begin
        inv_sent_q <= 1'b0;
        inv_clear_seen_q <= 1'b0;
      end else begin
        inv_sent_q <= inv_sent_q | inv_send;
        inv_clear_seen_q <= inv_clear_seen_q | (inv_sent_q & init_busy);
      end
    end
  end

  assign invalidate = invalidate_q;
  assign quad_block_next = reset_hold | init_wait_next | inv_active_next;
  assign fill_block_next = reset_hold | init_wait_next;
  assign fill_lookup_hold = inv_sent_q | (inv_active_q & inv_quiet) | init_wait_q | init_busy;

  // CLOCK ENABLE
  // Every branch runs through reset, initialization and invalidate, and while anything is
  // in the pipeline. The root gates stand at the root of the clock tree, about 450 ps ahead
  // of the registers, so only registers close to them and the two port registers feed their
  // enable directly. The busy signals from the partitions and the far end of the top reach it
  // one edge late, through enable_q. A partition's busy output can only rise at an edge that
  // its clock took, so enable_q already holds it then.
  logic pipeline_busy;
  logic enable;
  logic enable_q;
  logic tag_ticked_q;

  assign pipeline_busy = quad_waiting | ~inflight_none | tag_busy | miss_outstanding | line_valid | collector_busy | fill_busy | ~&fill_idle | invalidate_q;
  assign enable = reset_hold | init_wait_q | init_busy | inv_active_q | ~gate_en | pipeline_busy;
  assign branch_enable = enable_q | reset_hold | init_wait_q | inv_active_q | ~gate_en | quad_waiting | fill_busy;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    tag_ticked_q <= branch_enable;
  end

  assign tag_ticked = tag_ticked_q;

  // Checks start with the first reset, since the state before it is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      checks_armed <= 1'b1;

  assert property (@(posedge clk) disable iff (rst || !checks_armed) enable |-> branch_enable);

  // STATUS
  // The busy signals come from every corner of the die, so IDLE is gathered over two edges.
  // It lags the core by one more cycle, well within the four pclk cycles that it may.
  logic init_status_q;
  logic inv_status_q;
  logic busy_q;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_status_q <= 1'b1;
      inv_status_q <= 1'b0;
      busy_q <= 1'b1;
      idle_q <= 1'b0;
    end else begin
      init_status_q <= init_wait_q | init_busy;
      inv_status_q <= inv_active_q;
      busy_q <= pipeline_busy | output_busy | line_port_valid;
      idle_q <= ~busy_q;
    end
  end

  assign status_init_busy = init_status_q;
  assign status_inv_busy = inv_status_q;
  assign status_idle = idle_q;

  // STALE FILL REPORTS
  // Each report toggles the event bit once the APB domain has returned the last toggle. A
  // fill dropped while a report is crossing waits as a pending bit, so every stale fill is
  // reported after it was dropped.
  logic stale_seen;
  logic stale_pending_q;
  logic stale_event_q;
  logic stale_send;

  tl1_sync_bit u_stale_seen_sync (
    .clk (clk),
    .d   (status_stale_seen_async),
    .q   (stale_seen)
  );

  assign stale_send = (stale_pending_q | fill_drop) & (stale_event_q == stale_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_pending_q <= 1'b0;
      stale_event_q <= 1'b0;
    end else begin
      stale_pending_q <= (stale_pending_q | fill_drop) & ~stale_send;
      stale_event_q <= stale_event_q ^ stale_send;
    end
  end

  assign status_stale_event = stale_event_q;

endmodule
