// Carry-save reduction tree

module tile_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS == 2) begin : gen_done
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : gen_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // compress each group of three rows into two
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;
      assign first = rows[3*g];
      assign second = rows[3*g+1];
      assign third = rows[3*g+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                      | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign next_rows[2*g] = first ^ second ^ third;
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    // pass the rows left over
    for (genvar r = 0; r < LEFT; r++) begin : gen_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    tile_csa_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) next_level (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
