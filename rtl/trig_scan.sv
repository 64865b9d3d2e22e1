// Hysteresis scan of one source

module trig_scan
  import lamego_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             valid,
  input  logic             enable,
  input  logic [LANES-1:0] arm,
  input  logic [LANES-1:0] fire,
  output logic [LANES-1:0] trigger
);

  localparam int LEVELS = $clog2(LANES);

  logic             carry;
  logic [LANES-1:0] set [LEVELS+1];
  logic [LANES-1:0] keep [LEVELS+1];
  logic [LANES-1:0] state;
  logic [LANES-1:0] state_before;

  // Each lane sets the state on arm, clears it on fire and otherwise keeps
  // the lane before. Combine these as a prefix over the lanes, so that the
  // carried state enters only through the last gate and the loop stays
  // short.
  assign set[0] = arm;
  assign keep[0] = ~fire;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    localparam int DISTANCE = 1 << level;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_step
      if (lane >= DISTANCE) begin : combine
        assign set[level+1][lane] = set[level][lane] | (keep[level][lane] & set[level][lane-DISTANCE]);
        assign keep[level+1][lane] = keep[level][lane] & keep[level][lane-DISTANCE];
      end else begin : pass
        assign set[level+1][lane] = set[level][lane];
        assign keep[level+1][lane] = keep[level][lane];
      end
    end
  end

  // apply the carried state
  assign state = set[LEVELS] | (keep[LEVELS] & {LANES{carry}});
  assign state_before = {state[LANES-2:0], carry};

  // Hold the state at zero while the source is not valid. Pass triggers on
  // only while triggering is enabled, but keep the state running.
  always_ff @(posedge clk) begin
    if (reset) begin
      carry <= 1'b0;
      trigger <= '0;
    end else begin
      carry <= valid & state[LANES-1];
      trigger <= {LANES{valid & enable}} & fire & state_before;
    end
  end

endmodule
