`timescale 1ns/1ps

// Runs the workload bench unchanged and dumps one window of its activity.
module xbar_power_tb;

  xbar_tb bench ();

  // DUMP WINDOW
  // The bench prints its window times only at their end, so a first run
  // finds them and a later run dumps exactly that window.
  string vcd_file;
  real dump_from_ns;
  real dump_to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("POWER DUMP FAIL: +vcd needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("POWER DUMP %s from %0.3f to %0.3f ns", vcd_file, dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
