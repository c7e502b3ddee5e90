module gmp_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  gmp_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // activity of the block in one window of a run, for power
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("dump_file=%s", file) || to_ns <= from_ns)
      $fatal(1, "the power bench needs +dump_file, +dump_from_ns and a later +dump_to_ns");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(2, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("activity of %0.3f to %0.3f ns written to %s", from_ns, to_ns, file);
    $finish;
  end

endmodule
