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
  output logic [SLOTS*VALUE_W-1:0]    wrap_out,
  output logic [SLOTS-1:0][VALUE_W-1:0] hold_out
);

  logic                               lane8;
  logic                               source;
  logic                               hold_clk;
  logic [SLOTS-1:0][VALUE_W-1:0]      incoming;
  logic [SLOTS-1:0][VALUE_W-1:0]      rotated;
  logic [SLOTS-1:0][VALUE_W-1:0]      hold;

  assign lane8 = lane_id == 4'd8;
  assign source = lane_id >= 4'(LANES - SLOTS);
  assign incoming = wrap_in;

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

  // Pass every slot straight through and give the lane 8 registers a port of their own, which
  // carries the own value in the last slot of a source lane. The top joins lane 8's hold port,
  // or a source lane's last hold slot, to the left neighbour, so no gate stands on a slot that
  // passes through a tile.
  assign wrap_out = rotated;
  for (genvar i = 0; i < SLOTS - 1; i++) begin : gen_hold_port
    assign hold_out[i] = hold[i];
  end
  assign hold_out[SLOTS-1] = source & ~lane8 ? own : hold[SLOTS-1];

endmodule
