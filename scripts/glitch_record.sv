// Port record of lane 8

`timescale 1ns/1ps
`include "glitch_ports.svh"

module glitch_record;
  string input_file;
  string output_file;
  int inputs;
  int outputs;
  int cycles = 0;

  initial begin
    if (!$value$plusargs("record_inputs=%s", input_file) || !$value$plusargs("record_outputs=%s", output_file))
      $fatal(1, "record: +record_inputs and +record_outputs must be given");
    inputs = $fopen(input_file, "w");
    outputs = $fopen(output_file, "w");
    if (inputs == 0 || outputs == 0)
      $fatal(1, "record: cannot write %s or %s", input_file, output_file);
  end

  // Sample the ports late in each cycle, after the bench's drive at the
  // falling edge, so that a line holds what the next rising edge takes
  always @(posedge lamego_tb.dut.tile[8].u_tile.clk) begin
    #(0.9 * lamego_tb.period_ns);
    $fdisplay(inputs, "%h", `GLITCH_INPUTS(lamego_tb.dut.tile[8].u_tile));
    $fdisplay(outputs, "%h", `GLITCH_OUTPUTS(lamego_tb.dut.tile[8].u_tile));
    cycles = cycles + 1;
  end

  final begin
    $fclose(inputs);
    $fclose(outputs);
    $display("record: %0d cycles of lane 8 from cycle 0 at %0d ps", cycles, longint'(lamego_tb.period_ns * 1000.0));
  end
endmodule

bind lamego_tb glitch_record record ();
