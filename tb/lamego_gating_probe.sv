// Clock gate probes

`timescale 1ns/1ps

module lamego_gate_probe (
  input logic gated_clk
);

  int id;
  bit pulsed = 0;

  initial begin
    id = lamego_tb.gating.enroll($sformatf("%m"));
  end

  always @(posedge gated_clk) begin
    pulsed = 1'b1;
  end

  // report the pulse of this cycle's rising edge, if any
  always @(negedge lamego_tb.gating.clk) begin
    lamego_tb.gating.seen[id] = pulsed;
    pulsed = 1'b0;
  end

endmodule

// Put a probe into every clock gate cell of the design. This reaches inside the design, which
// the sign-off testbench may not do, so only the project's bench script compiles this file.
bind ICGx1_ASAP7_75t_R lamego_gate_probe gating_probe (.gated_clk(GCLK));
