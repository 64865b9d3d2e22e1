// Lane tile replay

`timescale 1ns/1ps
`include "glitch_ports.svh"

module glitch_tb;
  localparam int RECORDS = 20000;

  logic         clk = 1'b0;
  logic         rst;
  logic [3:0]   lane_id;
  logic [7:0]   sample;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [31:0]  chain1_in;
  logic [63:0]  chain2_in;
  logic [127:0] chain4_in;
  logic [255:0] chain8_in;
  logic [31:0]  wrap1_in;
  logic [63:0]  wrap2_in;
  logic [127:0] wrap4_in;
  logic [255:0] wrap8_in;
  logic [31:0]  pair_in;
  logic [31:0]  pair_wrap_in;
  logic [269:0] result_in;
  logic         cfg_valid_in;
  logic [4:0]   cfg_addr_in;
  logic [15:0]  cfg_data_in;
  logic         cfg_apply_in;
  wire  [31:0]  wrap1_out;
  wire  [63:0]  wrap2_out;
  wire  [127:0] wrap4_out;
  wire  [255:0] wrap8_out;
  wire  [31:0]  hold1_out;
  wire  [63:0]  hold2_out;
  wire  [127:0] hold4_out;
  wire  [255:0] hold8_out;
  wire  [31:0]  chain1_out;
  wire  [63:0]  chain2_out;
  wire  [127:0] chain4_out;
  wire  [255:0] chain8_out;
  wire  [31:0]  pair_out;
  wire  [31:0]  pair_wrap_out;
  wire  [31:0]  pair_hold_out;
  wire  [287:0] result_out;
  wire  [143:0] result_hold_out;
  wire          cfg_valid_out;
  wire  [4:0]   cfg_addr_out;
  wire  [15:0]  cfg_data_out;
  wire          cfg_apply_out;
  wire  [7:0]   scan_out;

  lane_tile dut (.*);

  logic [`GLITCH_INPUT_W-1:0] vectors [RECORDS];
  logic [`GLITCH_OUTPUT_W-1:0] expected [RECORDS];
  string vector_file;
  string expected_file;
  real period_ns;
  int period_ps;
  int high_ps;
  real input_delay_ns;
  int window_from;
  int window_to;
  int cycle = -1;
  int checked = 0;
  int mismatches = 0;
  int unknown = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("input_delay_ns=%f", input_delay_ns) ||
        !$value$plusargs("window_from=%d", window_from) || !$value$plusargs("window_to=%d", window_to))
      $fatal(1, "replay: +vectors, +expected, +period_ns, +input_delay_ns, +window_from and +window_to must be given");
    $readmemh(vector_file, vectors);
    $readmemh(expected_file, expected);
    if (window_to >= RECORDS || $isunknown(vectors[window_to]) || window_from < 1 || window_from >= window_to)
      $fatal(1, "replay: %s does not reach the window from cycle %0d to %0d", vector_file, window_from, window_to);
    `GLITCH_INPUTS(glitch_tb) = 'x;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    $display("replay: clk %0d ps, inputs %0d ps after each rising edge, window from cycle %0d to %0d",
             period_ps, $rtoi(input_delay_ns * 1000.0 + 0.5), window_from, window_to);

    // Run the clock in whole picoseconds, low first, so that rising edge k
    // comes at k periods plus the low phase. The window opens and closes
    // 10 ps before a rising edge, when no net of either run switches, so
    // that a register's change at the edge falls inside it in both runs.
    forever begin
      #((period_ps - high_ps - 10) / 1000.0);
      if (cycle + 1 == window_from)
        $display("activity: from cycle %0d at %0d ps", cycle + 1, $rtoi($realtime * 1000.0 + 0.5));
      if (cycle + 1 == window_to) begin
        $display("activity: to cycle %0d at %0d ps", cycle + 1, $rtoi($realtime * 1000.0 + 0.5));
        $display("replay: outputs of %0d cycles compared, %0d bits differ, %0d bits unknown",
                 checked, mismatches, unknown);
        $finish;
      end
      #0.010;
      cycle = cycle + 1;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Drive the inputs that the next rising edge takes
  always @(posedge clk) begin
    #(input_delay_ns);
    `GLITCH_INPUTS(glitch_tb) = vectors[cycle];
  end

  // Compare the outputs late in the cycle where the record has a value.
  // scan_out is left out, because the layout stitches its own scan chains.
  always @(posedge clk) begin
    automatic logic [`GLITCH_OUTPUT_W-1:0] outputs;
    #(0.9 * period_ps / 1000.0);
    outputs = `GLITCH_OUTPUTS(glitch_tb);
    if (cycle >= window_from) begin
      for (int bit_index = 0; bit_index < `GLITCH_OUTPUT_W; bit_index++) begin
        if ($isunknown(expected[cycle][bit_index]) || bit_index inside {[`GLITCH_SCAN_OUT_LSB:`GLITCH_SCAN_OUT_LSB + 7]})
          continue;
        if ($isunknown(outputs[bit_index]))
          unknown = unknown + 1;
        else if (outputs[bit_index] !== expected[cycle][bit_index]) begin
          if (mismatches == 0)
            $display("replay: first difference in cycle %0d at output bit %0d", cycle, bit_index);
          mismatches = mismatches + 1;
        end
      end
      checked = checked + 1;
      if (checked % 1000 == 0)
        $display("replay: cycle %0d, %0d bits differ so far", cycle, mismatches);
    end
  end
endmodule
