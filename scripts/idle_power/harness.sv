`timescale 1ns/1ps

module idle_power_harness;

  sorell_cmm_tb bench ();

  // ACTIVITY WINDOW
  // The run ends with the window, so a dump covers exactly one window and its
  // file closes cleanly. The bench verdict comes from a separate full run.
  realtime start_ns;
  realtime end_ns;
  string   dump_file;

  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns)
        && $value$plusargs("dump_file=%s", dump_file)) begin
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("DUMP %s %0.3f %0.3f", dump_file, start_ns, end_ns);
      $finish;
    end
  end

endmodule
