// Gain product of the captured sample

module tile_gain_stage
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
  input  logic [COEF_W-1:0]     gain,
  input  logic [SAMPLE_W-1:0]   sample,
  output logic [VALUE_W-1:0]    result
);

  localparam int WIDTH = 20;
  localparam int SHIFT = 4;

  logic                           compress_clk;
  logic                           result_clk;
  logic [SAMPLE_W:0][WIDTH-1:0]   rows;
  logic [WIDTH-1:0]               sum;
  logic [WIDTH-1:0]               carry;
  logic [WIDTH-1:0]               sum_q;
  logic [WIDTH-1:0]               carry_q;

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
  end else begin : gen_free
    assign compress_clk = clk;
    assign result_clk = clk;
  end

  // Select the gain by each sample bit. The Q8.8 input is the sample times 256, so the rounded
  // product (g * x * 256 + 2048) >> 12 equals (g * x + 8) >> 4, which always fits in 16 bits.
  for (genvar i = 0; i < SAMPLE_W - 1; i++) begin : gen_row
    assign rows[i] = WIDTH'(gain & {COEF_W{sample[i]}}) << i;
  end

  // subtract the row of the sign bit as its complement plus 2^7, and add the rounding 8
  assign rows[SAMPLE_W-1] = sample[SAMPLE_W-1] ? {~((WIDTH-SAMPLE_W+1)'(gain)), (SAMPLE_W-1)'(0)} : '0;
  assign rows[SAMPLE_W] = WIDTH'({sample[SAMPLE_W-1], 3'b000, 1'b1, 3'b000});

  tile_csa_tree #(
    .ROWS  (SAMPLE_W + 1),
    .WIDTH (WIDTH)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge compress_clk) begin
    sum_q <= sum;
    carry_q <= carry;
  end

  always_ff @(posedge result_clk) begin
    result <= VALUE_W'((sum_q + carry_q) >> SHIFT);
  end

endmodule
