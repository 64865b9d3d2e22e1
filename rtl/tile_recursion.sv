// Two-cycle recursion on the value 32 samples back

module tile_recursion
  import lamego_pkg::*;
#(
  parameter bit GATED = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 scan_en,
  input  logic [2:0]           valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [COEF_W-1:0]    coefficient,
  input  logic [VALUE_W-1:0]   addend,
  output logic [VALUE_W-1:0]   result
);

  localparam int WIDTH = 29;
  localparam int SHIFT = COEF_W;

  logic                         compress_clk;
  logic                         result_clk;
  logic                         operand_valid;
  logic [COEF_W-1:0][WIDTH-1:0] product_rows;
  logic [COEF_W:0][WIDTH-1:0]   rows;
  logic [WIDTH-1:0]             sum;
  logic [WIDTH-1:0]             carry;
  logic [WIDTH-1:0]             sum_q;
  logic [WIDTH-1:0]             carry_q;
  logic [WIDTH-1:0]             addend_row;
  logic [VALUE_W:0]             rounded;

  // gate the loop by the valid bits of its own samples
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

    assign operand_valid = valid[2];
  end else begin : gen_free
    assign compress_clk = clk;
    assign result_clk = clk;
    assign operand_valid = 1'b1;
  end

  // multiply y two cycles back, which reads as zero before the first valid sample
  tile_product_rows #(
    .WIDTH (WIDTH)
  ) product (
    .operand     (result),
    .coefficient (coefficient & {COEF_W{operand_valid}}),
    .rows        (product_rows)
  );

  // cancel the sign correction of the rows (-2^27 modulo 2^29)
  assign rows = {WIDTH'(3) << 27, product_rows};

  tile_csa_tree #(
    .ROWS  (COEF_W + 1),
    .WIDTH (WIDTH)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge compress_clk) begin
    if (rst) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= sum;
      carry_q <= carry;
    end
  end

  // add u at 2^12 with the rounding half, drop the fraction and saturate
  assign addend_row = {addend[VALUE_W-1], addend, 1'b1, 11'b0};
  assign rounded = (VALUE_W+1)'((sum_q + carry_q + addend_row) >> SHIFT);

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result <= '0;
    end else if (rounded[VALUE_W] != rounded[VALUE_W-1]) begin
      result <= {rounded[VALUE_W], {(VALUE_W-1){~rounded[VALUE_W]}}};
    end else begin
      result <= rounded[VALUE_W-1:0];
    end
  end

endmodule
