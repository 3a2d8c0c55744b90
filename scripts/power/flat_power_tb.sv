// Activity dump around the top testbench

module flat_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  mltc_top_tb bench ();

  realtime stop_ns;
  string saif_path;

  // Dump from time 0, so that a window is the difference of two dumps of the same run
  initial begin
    if ($value$plusargs("power_saif=%s", saif_path)) begin
      $display("flat_power_tb: dumping the activity to %s", saif_path);
      $dumpfile(saif_path);
      $dumpvars(0, bench.dut);
    end
  end

  // Stop 1 ps ahead of the given time, so that a clock edge at that time falls into the next window
  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns - 0.001);
      $display("flat_power_tb: stopped at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
