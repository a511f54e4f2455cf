// ============================================================================
// rdt_activity_tb.sv : testbench run with an activity dump window
// ============================================================================

module rdt_activity_tb;
  timeunit 1ns;
  timeprecision 1ps;

  rdt_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  // The dump covers exactly the window given, and the run ends with it, so
  // the file spans the window from its first to its last time stamp
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) &&
        $value$plusargs("activity_to_ns=%f", to_ns) &&
        $value$plusargs("activity_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("ACTIVITY from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("ACTIVITY to %0.1f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
