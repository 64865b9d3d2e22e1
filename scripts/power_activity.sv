// Activity dump of the testbench

`timescale 1ns/1ps

module lamego_activity;
  int from_cycle;
  string file_name;

  // Open the dump at the rising edge of the first cycle of the window. The
  // dump counts toggles from here to the end of the run.
  initial begin
    if (!$value$plusargs("activity_from=%d", from_cycle) || !$value$plusargs("activity_file=%s", file_name))
      $fatal(1, "activity: +activity_from and +activity_file must be given");
    wait (lamego_tb.cycle == from_cycle);
    $dumpfile(file_name);
    $dumpvars(0, lamego_tb.dut);
    $display("activity: from cycle %0d at %0d ps", from_cycle, longint'($realtime * 1000.0));
  end

  final
    $display("activity: to cycle %0d at %0d ps", lamego_tb.cycle, longint'($realtime * 1000.0));
endmodule

bind lamego_tb lamego_activity activity ();
