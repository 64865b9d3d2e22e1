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

// Comparator register taps

module lamego_compare_probe
  import lamego_pkg::*;
(
  input logic               fire,
  input logic               falling,
  input logic [VALUE_W-1:0] threshold,
  input logic [VALUE_W-1:0] previous
);

  int id;

  initial begin
    id = lamego_tb.gating.enroll_tap($sformatf("%m"));
  end

  // report the registers of this cycle
  always @(negedge lamego_tb.gating.clk) begin
    lamego_tb.gating.take_tap(id, fire, falling, threshold, previous);
  end

endmodule

// Put a probe into every clock gate cell of the design, and a tap on the comparator registers
// of every output select, which the interpolator's gates follow. This reaches inside the
// design, which the sign-off testbench may not do, so only the project's bench script compiles
// this file.
bind ICGx1_ASAP7_75t_R lamego_gate_probe gating_probe (.gated_clk(GCLK));
bind tile_output_stage lamego_compare_probe compare_probe (
  .fire      (fire),
  .falling   (threshold_falling),
  .threshold (threshold),
  .previous  (previous)
);
