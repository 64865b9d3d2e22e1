// Reset synchronizer

module lamego_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // The kit's only flop with an asynchronous clear is instantiated here,
  // because synthesis may not use it elsewhere. It has only an inverted
  // output, so the first stage clears and the second sets, and the second
  // stage's inverted output is the released reset.
  logic in_reset_first;
  logic released;

  // clear at once, release on the second edge
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (in_reset_first)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (in_reset_first),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (released)
  );

  // Bypass the stages in test mode to give the tester direct control of
  // the reset.
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
