// Tie-off cell wrapper

module lamego_tie #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  assign value = VALUE;

endmodule
