// Multiply-add split at the carry-save point

module tile_multiply_add
  import lamego_pkg::*;
(
  input  logic                 compress_clk,
  input  logic                 result_clk,
  input  logic [VALUE_W-1:0]   operand,
  input  logic [COEF_W-1:0]    coefficient,
  input  logic [VALUE_W-1:0]   addend,
  output logic [VALUE_W-1:0]   result
);

  localparam int WIDTH = 29;
  localparam int SHIFT = COEF_W;

  logic [COEF_W-1:0][WIDTH-1:0] product_rows;
  logic [COEF_W:0][WIDTH-1:0]   rows;
  logic [WIDTH-1:0]             addend_row;
  logic [WIDTH-1:0]             sum;
  logic [WIDTH-1:0]             carry;
  logic [WIDTH-1:0]             sum_q;
  logic [WIDTH-1:0]             carry_q;
  logic [VALUE_W:0]             rounded;

  tile_product_rows #(
    .WIDTH (WIDTH)
  ) product (
    .operand     (operand),
    .coefficient (coefficient),
    .rows        (product_rows)
  );

  // Put the addend at 2^12 with an inverted sign bit. Its constant bits 2^28 and 2^11 cancel
  // both sign corrections and add the rounding half.
  assign addend_row = {1'b1, ~addend[VALUE_W-1], addend[VALUE_W-2:0], 1'b1, 11'b0};
  assign rows = {addend_row, product_rows};

  // compress to carry-save form
  tile_csa_tree #(
    .ROWS  (COEF_W + 1),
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

  // add, drop the fraction and saturate
  assign rounded = (VALUE_W+1)'((sum_q + carry_q) >> SHIFT);

  always_ff @(posedge result_clk) begin
    if (rounded[VALUE_W] != rounded[VALUE_W-1]) begin
      result <= {rounded[VALUE_W], {(VALUE_W-1){~rounded[VALUE_W]}}};
    end else begin
      result <= rounded[VALUE_W-1:0];
    end
  end

endmodule
