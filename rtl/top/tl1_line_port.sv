// Line request port register, loaded from the address/tag partition.
module tl1_line_port (
  input  logic        clk,
  input  logic        rst,

  // ADDRESS/TAG PARTITION
  input  logic        line_valid,
  input  logic [32:0] line_addr,
  input  logic [8:0]  line_slot,
  output logic        line_ready,

  // PORT
  output logic        line_req_valid,
  input  logic        line_req_ready,
  output logic [32:0] line_req_addr,
  output logic [8:0]  line_req_slot
);

  // The partition registers line_ready, so its line_valid still shows a taken request in
  // the cycle after the take. line_ready is therefore never high in two cycles running.
  logic        ready_q;
  logic        valid_q;
  logic        valid_next;
  logic        take;
  logic [32:0] addr_q;
  logic [8:0]  slot_q;

  assign take = line_valid & ready_q;
  assign valid_next = take | (valid_q & ~line_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= ~take & ~valid_next;
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      addr_q <= line_addr;
      slot_q <= line_slot;
    end
  end

  assign line_ready = ready_q;
  assign line_req_valid = valid_q;
  assign line_req_addr = addr_q;
  assign line_req_slot = slot_q;

endmodule
