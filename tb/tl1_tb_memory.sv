// Memory side of the bench, which takes line requests, checks them and returns fills out of order.
module tl1_tb_memory
  import tl1_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,

  input logic line_req_valid,
  output logic line_req_ready,
  input line_t line_req_addr,
  input logic [8:0] line_req_slot,

  output logic fill_valid,
  input logic fill_ready,
  output logic [8:0] fill_slot,
  output logic [1023:0] fill_data,

  input int seed,
  input logic fast,                 // fill in the cycle after the request is taken
  input int delay_min,
  input int delay_max,
  input int ready_percent,
  input logic hold,                 // offer no fill while high
  input logic [1:0] hold_line_on,   // offer no fill for the lines below
  input line_t hold_line [2],
  input logic [15:0] version,
  input int stale_orders,           // fills for stale_slot to send since time 0
  input logic [8:0] stale_slot,

  output int requests,
  output int fills,
  output int stale_fills,
  output int outstanding
);

  logic [63:0] random_state;
  longint cycle;
  int reset_cycles;
  int released_cycles;
  int stale_sent;
  longint last_fill_cycle;
  logic judged;                     // the first reset has acted

  logic pending [512];
  line_t pending_line [512];
  longint due_cycle [512];
  int pending_slots [$];

  logic offering_stale;
  logic fill_taken;
  logic request_waiting;
  line_t waiting_addr;
  logic [8:0] waiting_slot;

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] product;
    random_state = random_step(random_state);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return limit == 0 ? 0 : product[63:32] % limit;
  endfunction

  function automatic void cancel_all();
    for (int slot = 0; slot < 512; slot++) begin
      pending[slot] = 1'b0;
    end
    pending_slots.delete();
    outstanding = 0;
  endfunction

  function automatic int bank_count(logic [1:0] bank);
    int count;
    count = 0;
    foreach (pending_slots[index]) begin
      if (pending_slots[index][8:7] == bank) count++;
    end
    return count;
  endfunction

  initial begin
    line_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_slot = '0;
    fill_data = '0;
    requests = 0;
    fills = 0;
    stale_fills = 0;
    outstanding = 0;
    cycle = 0;
    reset_cycles = 0;
    released_cycles = 0;
    stale_sent = 0;
    last_fill_cycle = -100;
    judged = 1'b0;
    offering_stale = 1'b0;
    fill_taken = 1'b0;
    request_waiting = 1'b0;
    waiting_addr = '0;
    waiting_slot = '0;
    random_state = 64'h1;
    cancel_all();
  end

  // SAMPLING
  always @(posedge clk) begin
    cycle++;
    if (cycle == 1) random_state = random_seed(seed, 2);
    if (!rst_n) begin
      reset_cycles++;
      released_cycles = 0;
      cancel_all();
      requests = 0;
      fills = 0;
      stale_fills = 0;
      request_waiting = 1'b0;
      fill_taken = 1'b0;
      if (reset_cycles > RESET_GRACE) judged = 1'b1;
      if (judged && $isunknown({line_req_valid, fill_ready})) fail("line_req_valid or fill_ready unknown");
      if (reset_cycles > RESET_GRACE && line_req_valid) fail("line_req_valid high during core reset");
      if (reset_cycles > RESET_GRACE && fill_ready) fail("fill_ready high during core reset");
    end else begin
      reset_cycles = 0;
      released_cycles++;
      if ($isunknown({line_req_valid, fill_ready})) fail("line_req_valid or fill_ready unknown");
      if (line_req_valid && $isunknown({line_req_addr, line_req_slot})) fail("line request address or slot unknown");
      if (released_cycles <= TAG_CLEAR_CYCLES && fill_ready) begin
        fail($sformatf("fill_ready high %0d cycles after rst_n rose, during tag initialization", released_cycles));
      end

      // held request
      if (request_waiting && !(line_req_valid && line_req_addr === waiting_addr && line_req_slot === waiting_slot)) begin
        fail($sformatf("line request slot 0x%03h line 0x%09h changed or dropped before it was taken (now valid %0d slot 0x%03h line 0x%09h)",
                       waiting_slot, waiting_addr, line_req_valid, line_req_slot, line_req_addr));
      end
      request_waiting = line_req_valid && !line_req_ready;
      waiting_addr = line_req_addr;
      waiting_slot = line_req_slot;

      // taken request
      if (line_req_valid && line_req_ready) begin
        if (pending[line_req_slot]) begin
          fail($sformatf("line request for line 0x%09h names slot 0x%03h, which is outstanding for line 0x%09h",
                         line_req_addr, line_req_slot, pending_line[line_req_slot]));
        end
        foreach (pending_slots[index]) begin
          if (pending_line[pending_slots[index]] == line_req_addr) begin
            fail($sformatf("line 0x%09h requested again while outstanding in slot 0x%03h", line_req_addr,
                           pending_slots[index]));
          end
        end
        if (pending_slots.size() >= MAX_OUTSTANDING) fail("more than 16 line requests outstanding");
        if (bank_count(line_req_slot[8:7]) >= MAX_OUTSTANDING_PER_BANK) begin
          fail($sformatf("more than four line requests outstanding in tag bank %0d", line_req_slot[8:7]));
        end
        pending[line_req_slot] = 1'b1;
        pending_line[line_req_slot] = line_req_addr;
        due_cycle[line_req_slot] = fast ? cycle : cycle + longint'(delay_min) + longint'(random_below(delay_max - delay_min + 1));
        pending_slots.push_back(int'(line_req_slot));
        requests++;
      end

      // taken fill
      if (fill_valid && fill_ready) begin
        if (cycle - last_fill_cycle < 4) begin
          fail($sformatf("fill taken %0d cycles after the previous one, expected at least 4", cycle - last_fill_cycle));
        end
        last_fill_cycle = cycle;
        if (offering_stale) begin
          stale_fills++;
        end else begin
          pending[fill_slot] = 1'b0;
          foreach (pending_slots[index]) begin
            if (pending_slots[index] == int'(fill_slot)) begin
              pending_slots.delete(index);
              break;
            end
          end
          fills++;
        end
        fill_taken = 1'b1;
      end
      outstanding = pending_slots.size();
    end
  end

  // DRIVING
  always @(negedge clk) begin
    if (!rst_n) begin
      line_req_ready = 1'b0;
      fill_valid = 1'b0;
      offering_stale = 1'b0;
    end else begin
      line_req_ready = fast || random_below(100) < ready_percent;
      if (fill_taken) fill_valid = 1'b0;
      fill_taken = 1'b0;
      if (!fill_valid && stale_sent != stale_orders) begin
        fill_valid = 1'b1;
        fill_slot = stale_slot;
        fill_data = line_data(33'h1_5A5A_5A5A ^ 33'(stale_sent), version ^ 16'hA5A5);
        offering_stale = 1'b1;
        stale_sent++;
      end else if (!fill_valid && !hold) begin
        int chosen;
        int eligible;
        chosen = -1;
        eligible = 0;
        foreach (pending_slots[index]) begin
          line_t line;
          line = pending_line[pending_slots[index]];
          if (due_cycle[pending_slots[index]] <= cycle && !(hold_line_on[0] && line == hold_line[0])
              && !(hold_line_on[1] && line == hold_line[1])) begin
            eligible++;
            if (chosen < 0 || (!fast && random_below(eligible) == 0)) chosen = pending_slots[index];
          end
        end
        if (chosen >= 0) begin
          fill_valid = 1'b1;
          fill_slot = 9'(chosen);
          fill_data = line_data(pending_line[chosen], version);
          offering_stale = 1'b0;
        end
      end
    end
  end

endmodule
