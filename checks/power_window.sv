// Ends the workload run where its activity window closes.
`timescale 1ns/1ps
module power_window;

  longint end_ns;

  initial begin
    if (!$value$plusargs("window_end_ns=%d", end_ns)) begin
      $fatal(1, "power_window needs +window_end_ns");
    end
    #(end_ns * 1ns);
    $display("WINDOW END %0d ns", end_ns);
    $finish;
  end

endmodule
