// Leftward wrap bus of one source

module tile_wrap_bus
  import lamego_pkg::*;
#(
  parameter int SLOTS = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        active,
  input  logic [3:0]                  lane_id,
  input  logic [VALUE_W-1:0]          own,
  input  logic [SLOTS*VALUE_W-1:0]    wrap_in,
  output logic [SLOTS*VALUE_W-1:0]    wrap_out
);

  logic                               lane8;
  logic                               source;
  logic                               hold_clk;
  logic [SLOTS-1:0][VALUE_W-1:0]      incoming;
  logic [SLOTS-1:0][VALUE_W-1:0]      rotated;
  logic [SLOTS-1:0][VALUE_W-1:0]      hold;
  logic [SLOTS-1:0][VALUE_W-1:0]      outgoing;

  assign lane8 = lane_id == 4'd8;
  assign source = lane_id >= 4'(LANES - SLOTS);
  assign incoming = wrap_in;
  assign wrap_out = outgoing;

  // rotate the slots by one place
  for (genvar i = 0; i < SLOTS; i++) begin : gen_rotate
    assign rotated[i] = incoming[(i + 1) % SLOTS];
  end

  // Register every slot in lane 8 and feed the outgoing slots from there, so no leg crosses
  // more than eight boundaries. The registers of the other tiles stay gated off.
  lamego_clock_gate hold_gate (
    .clk         (clk),
    .enable      (lane8 & active),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= rotated;
    if (source) begin
      hold[SLOTS-1] <= own;
    end
  end

  // Let every slot leave through one 2:1 gate that takes the incoming slot or a local value.
  // The local value is the lane 8 register there and the own value in a source lane.
  logic                               take_last;
  logic [VALUE_W-1:0]                 local_last;

  assign take_last = lane8 | source;
  assign local_last = lane8 ? hold[SLOTS-1] : own;

  for (genvar i = 0; i < SLOTS - 1; i++) begin : gen_pass
    lamego_boundary_mux #(
      .WIDTH (VALUE_W)
    ) slot_gate (
      .pass        (rotated[i]),
      .local_value (hold[i]),
      .take_local  (lane8),
      .value       (outgoing[i])
    );
  end

  lamego_boundary_mux #(
    .WIDTH (VALUE_W)
  ) last_gate (
    .pass        (rotated[SLOTS-1]),
    .local_value (local_last),
    .take_local  (take_last),
    .value       (outgoing[SLOTS-1])
  );

endmodule
