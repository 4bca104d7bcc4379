// Texture L1 cache of one shader multiprocessor: the address/tag partition, four quadrants and their glue.
module tl1_top #(
  // The partitions are hardened at this default and take no override.
  // verilator lint_off UNUSEDPARAM
  parameter int QUEUE_DEPTH = 8
  // verilator lint_on UNUSEDPARAM
) (
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // QUAD IN
  input  logic          quad_in_valid,
  output logic          quad_in_ready,
  input  logic [63:0]   quad_in_u,
  input  logic [63:0]   quad_in_v,
  input  logic [30:0]   quad_in_base,
  input  logic [12:0]   quad_in_pitch,
  input  logic          quad_in_format,
  input  logic [11:0]   quad_in_tag,

  // TEXELS OUT
  output logic          texel_out_valid,
  input  logic          texel_out_ready,
  output logic [1023:0] texel_out_data,
  output logic [11:0]   texel_out_tag,

  // LINE REQUEST
  output logic          line_req_valid,
  input  logic          line_req_ready,
  output logic [32:0]   line_req_addr,
  output logic [8:0]    line_req_slot,

  // FILL
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [8:0]    fill_slot,
  input  logic [1023:0] fill_data,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // SCAN
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0]   scan_out
);

  localparam int SKID_ENTRIES = 2;

  // CORE RESET
  // The synchronized reset passes two more registers on its way into each partition,
  // which registers it once more. The top's own logic takes it at the same depth.
  logic       rst_sync;
  logic       rst_pipe_q;
  logic       rst_addr_tag_q;
  logic [3:0] rst_quadrant_q;
  logic       rst_top_q;
  logic       rst_core_q;
  logic       reset_hold;

  tl1_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (rst_sync)
  );

  always_ff @(posedge clk) begin
    rst_pipe_q <= rst_sync;
    rst_addr_tag_q <= rst_pipe_q;
    rst_quadrant_q <= {4{rst_pipe_q}};
    rst_top_q <= rst_pipe_q;
    rst_core_q <= rst_top_q;
  end

  assign reset_hold = rst_sync | rst_pipe_q | rst_top_q | rst_core_q;

  // APB RESET
  logic apb_rst;

  tl1_reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .rst     (apb_rst)
  );

  // ROOT CLOCK GATES
  logic       branch_enable;
  logic       clk_addr_tag;
  logic [3:0] clk_quadrant;
  logic       clk_top_gated;

  tl1_clock_gate u_gate_addr_tag (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_addr_tag)
  );

  tl1_clock_gate u_gate_quadrant0 (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_quadrant[0])
  );

  tl1_clock_gate u_gate_quadrant1 (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_quadrant[1])
  );

  tl1_clock_gate u_gate_quadrant2 (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_quadrant[2])
  );

  tl1_clock_gate u_gate_quadrant3 (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_quadrant[3])
  );

  tl1_clock_gate u_gate_top (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_top_gated)
  );

  // QUAD IN
  logic        quad_block_next;
  logic        quad_accepted;
  logic        head_valid;
  logic [63:0] head_u;
  logic [63:0] head_v;
  logic [30:0] head_base;
  logic [12:0] head_pitch;
  logic        head_format;
  logic [11:0] head_tag;
  logic        head_pop;
  logic [4:0]  head_seq;
  logic        quad_ready;
  logic        quad_finished;
  logic        inflight_none;

  tl1_quad_in u_quad_in (
    .clk            (clk),
    .rst            (rst_core_q),
    .scan_en        (scan_en),
    .block_next     (quad_block_next),
    .quad_in_valid  (quad_in_valid),
    .quad_in_ready  (quad_in_ready),
    .quad_in_u      (quad_in_u),
    .quad_in_v      (quad_in_v),
    .quad_in_base   (quad_in_base),
    .quad_in_pitch  (quad_in_pitch),
    .quad_in_format (quad_in_format),
    .quad_in_tag    (quad_in_tag),
    .accepted       (quad_accepted),
    .head_valid     (head_valid),
    .head_u         (head_u),
    .head_v         (head_v),
    .head_base      (head_base),
    .head_pitch     (head_pitch),
    .head_format    (head_format),
    .head_tag       (head_tag),
    .head_ready     (quad_ready),
    .head_pop       (head_pop),
    .head_seq       (head_seq),
    .quad_finished  (quad_finished),
    .inflight_none  (inflight_none)
  );

  // RETURN FIELDS
  logic [4:0]  advance_seq;
  logic [11:0] meta_tag;
  logic        meta_format;
  logic [3:0]  meta_half;

  tl1_quad_meta u_quad_meta (
    .clk          (clk_top_gated),
    .scan_en      (scan_en),
    .write        (head_pop),
    .write_seq    (head_seq),
    .write_tag    (head_tag),
    .write_format (head_format),
    .write_half   ({head_u[48], head_u[32], head_u[16], head_u[0]}),
    .read_seq     (advance_seq),
    .read_tag     (meta_tag),
    .read_format  (meta_format),
    .read_half    (meta_half)
  );

  // ADDRESS/TAG PARTITION
  logic [15:0]  req_valid;
  logic [143:0] req_slot;
  logic [255:0] req_mask;
  logic [31:0]  req_lane;
  logic [79:0]  req_seq;
  logic [15:0]  req_wait;
  logic         done_valid;
  logic [1:0]   done_lanes;
  logic         collected;
  logic         line_valid;
  logic [32:0]  line_addr;
  logic [8:0]   line_slot;
  logic         line_ready;
  logic         lookup_valid;
  logic [8:0]   lookup_slot;
  logic         fill_accept;
  logic         fill_drop;
  logic         fill_drained;
  logic         invalidate;
  logic         init_busy;
  logic         tag_busy;
  logic         miss_outstanding;
  logic [2:0]   ev_hits;
  logic [2:0]   ev_pending_hits;
  logic [2:0]   ev_misses;
  logic         ev_tag_conflict;
  logic         ev_bank_conflict;

  tl1_addr_tag u_addr_tag (
    .clk              (clk_addr_tag),
    .rst              (rst_addr_tag_q),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .quad_valid       (head_valid),
    .quad_u           (head_u),
    .quad_v           (head_v),
    .quad_base        (head_base),
    .quad_pitch       (head_pitch),
    .quad_format      (head_format),
    .quad_ready       (quad_ready),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_mask         (req_mask),
    .req_lane         (req_lane),
    .req_seq          (req_seq),
    .req_wait         (req_wait),
    .done_valid       (done_valid),
    .done_lanes       (done_lanes),
    .collected        (collected),
    .line_valid       (line_valid),
    .line_addr        (line_addr),
    .line_slot        (line_slot),
    .line_ready       (line_ready),
    .fill_valid       (lookup_valid),
    .fill_slot        (lookup_slot),
    .fill_accept      (fill_accept),
    .fill_drop        (fill_drop),
    .fill_drained     (fill_drained),
    .invalidate       (invalidate),
    .init_busy        (init_busy),
    .busy             (tag_busy),
    .miss_outstanding (miss_outstanding),
    .ev_hits          (ev_hits),
    .ev_pending_hits  (ev_pending_hits),
    .ev_misses        (ev_misses),
    .ev_tag_conflict  (ev_tag_conflict),
    .ev_bank_conflict (ev_bank_conflict)
  );

  // QUADRANTS
  // Data bank b is local bank b & 3 of quadrant b >> 2, so quadrant k takes the request
  // fields of banks 4k to 4k+3 and words 4k to 4k+3 of a fill.
  logic [1023:0] line_data;
  logic [3:0]    fill_idle;
  logic          advance;
  logic          advance_last;
  logic [3:0]    clear_now;
  logic [3:0]    clear_next;
  logic [4095:0] gather_data;
  logic [63:0]   gather_mask;

  tl1_quadrant u_quadrant0 (
    .clk          (clk_quadrant[0]),
    .rst          (rst_quadrant_q[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .req_valid    (req_valid[3:0]),
    .req_slot     (req_slot[35:0]),
    .req_mask     (req_mask[63:0]),
    .req_lane     (req_lane[7:0]),
    .req_seq      (req_seq[19:0]),
    .req_wait     (req_wait[3:0]),
    .fill_valid   (fill_accept),
    .fill_slot    (lookup_slot),
    .fill_data    (line_data[255:0]),
    .fill_idle    (fill_idle[0]),
    .advance      (advance),
    .advance_last (advance_last),
    .clear_now    (clear_now[0]),
    .clear_next   (clear_next[0]),
    .gather_data  (gather_data[1023:0]),
    .gather_mask  (gather_mask[15:0])
  );

  tl1_quadrant u_quadrant1 (
    .clk          (clk_quadrant[1]),
    .rst          (rst_quadrant_q[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .req_valid    (req_valid[7:4]),
    .req_slot     (req_slot[71:36]),
    .req_mask     (req_mask[127:64]),
    .req_lane     (req_lane[15:8]),
    .req_seq      (req_seq[39:20]),
    .req_wait     (req_wait[7:4]),
    .fill_valid   (fill_accept),
    .fill_slot    (lookup_slot),
    .fill_data    (line_data[511:256]),
    .fill_idle    (fill_idle[1]),
    .advance      (advance),
    .advance_last (advance_last),
    .clear_now    (clear_now[1]),
    .clear_next   (clear_next[1]),
    .gather_data  (gather_data[2047:1024]),
    .gather_mask  (gather_mask[31:16])
  );

  tl1_quadrant u_quadrant2 (
    .clk          (clk_quadrant[2]),
    .rst          (rst_quadrant_q[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .req_valid    (req_valid[11:8]),
    .req_slot     (req_slot[107:72]),
    .req_mask     (req_mask[191:128]),
    .req_lane     (req_lane[23:16]),
    .req_seq      (req_seq[59:40]),
    .req_wait     (req_wait[11:8]),
    .fill_valid   (fill_accept),
    .fill_slot    (lookup_slot),
    .fill_data    (line_data[767:512]),
    .fill_idle    (fill_idle[2]),
    .advance      (advance),
    .advance_last (advance_last),
    .clear_now    (clear_now[2]),
    .clear_next   (clear_next[2]),
    .gather_data  (gather_data[3071:2048]),
    .gather_mask  (gather_mask[47:32])
  );

  tl1_quadrant u_quadrant3 (
    .clk          (clk_quadrant[3]),
    .rst          (rst_quadrant_q[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .req_valid    (req_valid[15:12]),
    .req_slot     (req_slot[143:108]),
    .req_mask     (req_mask[255:192]),
    .req_lane     (req_lane[31:24]),
    .req_seq      (req_seq[79:60]),
    .req_wait     (req_wait[15:12]),
    .fill_valid   (fill_accept),
    .fill_slot    (lookup_slot),
    .fill_data    (line_data[1023:768]),
    .fill_idle    (fill_idle[3]),
    .advance      (advance),
    .advance_last (advance_last),
    .clear_now    (clear_now[3]),
    .clear_next   (clear_next[3]),
    .gather_data  (gather_data[4095:3072]),
    .gather_mask  (gather_mask[63:48])
  );

  // COLLECTOR
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  logic [11:0] lane_tag;
  logic        lane_format;
  logic [3:0]  lane_half;
  logic        texel_sent;
  logic        collector_busy;

  tl1_collector #(
    .OUTPUT_SLOTS (SKID_ENTRIES + 1)
  ) u_collector (
    .clk          (clk),
    .rst          (rst_core_q),
    .done_valid   (done_valid),
    .done_lanes   (done_lanes),
    .collected    (collected),
    .clear_now    (clear_now),
    .clear_next   (clear_next),
    .advance      (advance),
    .advance_last (advance_last),
    .advance_seq  (advance_seq),
    .meta_tag     (meta_tag),
    .meta_format  (meta_format),
    .meta_half    (meta_half),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_tag     (lane_tag),
    .lane_format  (lane_format),
    .lane_half    (lane_half),
    .texel_sent   (texel_sent),
    .busy         (collector_busy)
  );

  assign quad_finished = lane_valid & lane_last;

  // TEXELS OUT
  logic output_busy;

  tl1_texel_out #(
    .SKID_ENTRIES (SKID_ENTRIES)
  ) u_texel_out (
    .clk             (clk),
    .skid_clk        (clk_top_gated),
    .rst             (rst_core_q),
    .rst_port        (reset_hold),
    .scan_en         (scan_en),
    .gather_data     (gather_data),
    .gather_mask     (gather_mask),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_tag        (lane_tag),
    .lane_format     (lane_format),
    .lane_half       (lane_half),
    .texel_out_valid (texel_out_valid),
    .texel_out_ready (texel_out_ready),
    .texel_out_data  (texel_out_data),
    .texel_out_tag   (texel_out_tag),
    .texel_sent      (texel_sent),
    .busy            (output_busy)
  );

  // FILL
  logic fill_block_next;
  logic fill_lookup_hold;
  logic fill_busy;
  logic fill_lookup_busy;

  tl1_fill_port u_fill_port (
    .clk              (clk),
    .rst              (rst_core_q),
    .scan_en          (scan_en),
    .ready_block_next (fill_block_next),
    .lookup_hold      (fill_lookup_hold),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .fill_accept      (fill_accept),
    .fill_drop        (fill_drop),
    .fill_drained     (fill_drained),
    .fill_idle        (fill_idle),
    .line_data        (line_data),
    .busy             (fill_busy),
    .lookup_busy      (fill_lookup_busy)
  );

  // LINE REQUEST
  tl1_line_port u_line_port (
    .clk            (clk),
    .rst            (reset_hold),
    .line_valid     (line_valid),
    .line_addr      (line_addr),
    .line_slot      (line_slot),
    .line_ready     (line_ready),
    .line_req_valid (line_req_valid),
    .line_req_ready (line_req_ready),
    .line_req_addr  (line_req_addr),
    .line_req_slot  (line_req_slot)
  );

  // CORE CONTROL
  logic gate_en_apb;
  logic command_request;
  logic command_ack;
  logic tag_ticked;
  logic status_init_busy;
  logic status_inv_busy;
  logic status_stale_event;
  logic status_stale_seen;
  logic status_idle;

  tl1_core_control u_core_control (
    .clk                     (clk),
    .rst                     (rst_core_q),
    .reset_hold              (reset_hold),
    .gate_en_async           (gate_en_apb),
    .command_request_async   (command_request),
    .command_ack             (command_ack),
    .init_busy               (init_busy),
    .tag_busy                (tag_busy),
    .miss_outstanding        (miss_outstanding),
    .line_valid              (line_valid),
    .fill_drop               (fill_drop),
    .invalidate              (invalidate),
    .tag_ticked              (tag_ticked),
    .quad_waiting            (head_valid),
    .inflight_none           (inflight_none),
    .collector_busy          (collector_busy),
    .fill_busy               (fill_busy),
    .fill_lookup_busy        (fill_lookup_busy),
    .fill_idle               (fill_idle),
    .output_busy             (output_busy),
    .line_port_valid         (line_req_valid),
    .quad_block_next         (quad_block_next),
    .fill_block_next         (fill_block_next),
    .fill_lookup_hold        (fill_lookup_hold),
    .branch_enable           (branch_enable),
    .status_init_busy        (status_init_busy),
    .status_inv_busy         (status_inv_busy),
    .status_stale_event      (status_stale_event),
    .status_stale_seen_async (status_stale_seen),
    .status_idle             (status_idle)
  );

  // EVENT COUNTERS
  logic        read_request;
  logic [3:0]  read_select;
  logic        read_ack;
  logic [31:0] read_data;

  tl1_counters u_counters (
    .clk                (clk),
    .rst                (rst_core_q),
    .quad_accepted      (quad_accepted),
    .tag_ticked         (tag_ticked),
    .ev_hits            (ev_hits),
    .ev_pending_hits    (ev_pending_hits),
    .ev_misses          (ev_misses),
    .ev_tag_conflict    (ev_tag_conflict),
    .ev_bank_conflict   (ev_bank_conflict),
    .fill_accept        (fill_accept),
    .fill_drop          (fill_drop),
    .output_stall       (texel_out_valid & ~texel_out_ready),
    .read_request_async (read_request),
    .read_select        (read_select),
    .read_ack           (read_ack),
    .read_data          (read_data)
  );

  // APB
  tl1_apb u_apb (
    .pclk                (pclk),
    .rst                 (apb_rst),
    .rst_n               (rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .gate_en             (gate_en_apb),
    .command_request     (command_request),
    .command_ack_async   (command_ack),
    .read_request        (read_request),
    .read_select         (read_select),
    .read_ack_async      (read_ack),
    .read_data_async     (read_data),
    .init_busy_async     (status_init_busy),
    .inv_busy_async      (status_inv_busy),
    .stale_event_async   (status_stale_event),
    .stale_seen          (status_stale_seen),
    .idle_async          (status_idle)
  );

  // SCAN
  // The top's own chains are stitched in layout.
  assign scan_out[13:10] = '0;

endmodule
