// Look-ahead stage on the same lane one cycle back

module tile_lookback_stage
  import lamego_pkg::*;
#(
  parameter bit GATED = 1'b0
) (
  input  logic                  clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [COEF_W-1:0]     coefficient,
  input  logic [VALUE_W-1:0]    own,
  output logic [VALUE_W-1:0]    result
);

  logic                 compress_clk;
  logic                 result_clk;
  logic                 operand_valid;
  logic [VALUE_W-1:0]   previous;

  if (GATED) begin : gen_gated
    logic stage_clk;

    lamego_clock_gate stage_gate (
      .clk         (clk),
      .enable      (valid[0] | valid[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    lamego_clock_gate compress_gate (
      .clk         (stage_clk),
      .enable      (valid[0] | rst),
      .test_enable (scan_en),
      .gated_clk   (compress_clk)
    );

    lamego_clock_gate result_gate (
      .clk         (stage_clk),
      .enable      (valid[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    assign operand_valid = valid[1];
  end else begin : gen_free
    assign compress_clk = clk;
    assign result_clk = clk;
    assign operand_valid = 1'b1;
  end

  // keep v8 of the previous cycle, which is the sample 16 back
  always_ff @(posedge compress_clk) begin
    previous <= own;
  end

  tile_multiply_add mac (
    .compress_clk (compress_clk),
    .result_clk   (result_clk),
    .operand      (previous),
    .coefficient  (coefficient & {COEF_W{operand_valid}}),
    .addend       (own),
    .result       (result)
  );

endmodule
