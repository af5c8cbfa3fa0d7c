module svx_idle_power_bench;

  svx_slice_tb bench ();

  real to_ns;
  string file;

  // The SAIF writer counts from time 0 wherever the dump starts, so each
  // run dumps from 0 and stops at one edge of a window.
  initial begin
    if ($value$plusargs("dump_to_ns=%f", to_ns) && $value$plusargs("dump_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns);
      $display("DUMP %0.3f", $realtime);
      $finish;
    end
  end

endmodule
