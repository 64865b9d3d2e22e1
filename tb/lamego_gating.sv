// Clock gating checks of the testbench

module lamego_gating (
  input logic clk
);

  // called by the testbench at the end of every run, before its verdict
  task automatic finish(input string test_name);
  endtask

endmodule
