// Shifts a pattern through every scan chain of a netlist and checks where and how it arrives.
`timescale 1ns/1ps
module scan_harness;
  import scan_dut_pkg::*;

  localparam int PATTERN_TAIL = 200;   // bits checked at scan_out beyond the longest chain
  localparam int ERRORS_SHOWN = 10;

  logic                  clk = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;
  logic [NOISE_BITS-1:0] noise = '0;

  scan_dut dut (
    .clock    (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .noise    (noise)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int invert [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "chain %0d has no length or inversion given", chain);
      if (length[chain] > cycles)
        cycles = length[chain];
    end
    cycles += PATTERN_TAIL;
  end

  // SHIFT
  // In cycle k scan_out shows the chain after k rising edges. The flops start unknown, so
  // a chain of n flops shows X before cycle n and then the bit sent in cycle k - n.
  logic [CHAINS-1:0] sent [$];
  logic [15:0]       lfsr [CHAINS];
  int                faults [CHAINS];
  int                first_known [CHAINS];

  task automatic fault(int chain, string what);
    faults[chain]++;
    if (faults[chain] <= ERRORS_SHOWN)
      $display("chain %0d cycle %0d: %s", chain, sent.size(), what);
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
      faults[chain] = 0;
      first_known[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            fault(chain, "scan_out known before the pattern can reach it");
        end else if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain][0])) begin
          fault(chain, $sformatf("scan_out %b, sent %b", scan_out[chain], sent[cycle - length[chain]][chain]));
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent.push_back(scan_in);
      foreach (noise[bit_index])
        noise[bit_index] = 1'($urandom);

      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %s, first known at cycle %0d, %0d faults", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", first_known[chain], faults[chain]);
    if (faults.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift faults");
    end
    $finish;
  end

endmodule
