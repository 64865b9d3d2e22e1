// Partial products of a value and a coefficient

module tile_product_rows
  import lamego_pkg::*;
#(
  parameter int WIDTH = 29
) (
  input  logic [VALUE_W-1:0]            operand,
  input  logic [COEF_W-1:0]             coefficient,
  output logic [COEF_W-1:0][WIDTH-1:0]  rows
);

  // Rows carry the inverted sign bit in place of a sign extension, so they add up to the
  // product plus 2^27. The caller folds -2^27 into its own constants.
  for (genvar j = 0; j < COEF_W; j++) begin : gen_row
    logic [VALUE_W-1:0] picked;
    assign picked = operand & {VALUE_W{coefficient[j]}};
    if (j == 0) begin : gen_first
      assign rows[j] = WIDTH'({~picked[VALUE_W-1], picked});
    end else begin : gen_other
      assign rows[j] = WIDTH'({~picked[VALUE_W-1], picked[VALUE_W-2:0]}) << j;
    end
  end

endmodule
