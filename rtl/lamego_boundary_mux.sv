// Boundary 2:1 gate

module lamego_boundary_mux #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] pass,
  input  logic [WIDTH-1:0] local_value,
  input  logic             take_local,
  output logic [WIDTH-1:0] value
);

  logic take_pass;

  assign take_pass = ~take_local;

  // Use one SLVT AND-OR cell a bit. A lateral leg may pass only one 2:1 gate at each tile
  // boundary, and synthesis would otherwise merge the static select into deeper logic.
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    AO22x2_ASAP7_75t_SL gate (
      .A1 (pass[i]),
      .A2 (take_pass),
      .B1 (local_value[i]),
      .B2 (take_local),
      .Y  (value[i])
    );
  end

endmodule
