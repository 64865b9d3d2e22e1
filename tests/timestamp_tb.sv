// Timestamp testbench with loaded cycle counters

`timescale 1ns/1ps

module lamego_timestamp_tb;

  lamego_tb bench ();

  // A tester loads the cycle counters through the scan chains after the flush. The RTL has no
  // stitched chains, so both counters are deposited in cycle 0 instead, where they hold their
  // reset values.
  initial begin : load_counters
    wait (bench.loaded);
    if (bench.time_base != 0) begin
      do
        @(negedge bench.clk);
      while (bench.cycle != bench.epoch_start);
      if (bench.dut.u_control.u_registers.now != '0) begin
        $display("BENCH FAIL: cycle counter at %0h in cycle 0, not 0",
                 bench.dut.u_control.u_registers.now);
        $fatal(1, "BENCH FAIL");
      end
      bench.dut.u_control.u_registers.now <= 44'(bench.time_base);
      bench.dut.u_control.u_event.data_cycle <= bench.dut.u_control.u_event.data_cycle
                                                + 44'(bench.time_base);
      bench.counters_preset = 1;
      $display("cycle %0d: cycle counters loaded with %0h", bench.cycle, bench.time_base);
    end
  end

endmodule
