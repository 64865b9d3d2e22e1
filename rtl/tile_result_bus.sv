// Rightward results bus

module tile_result_bus
  import lamego_pkg::*;
(
  input  logic                          clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          rst,
  input  logic [1:0]                    valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          scan_en,
  input  logic [3:0]                    lane_id,
  input  logic [RESULT_W-1:0]           own,
  input  logic [(LANES-1)*RESULT_W-1:0] result_in,
  output logic [LANES*RESULT_W-1:0]     result_out,
  output logic [LANES/2*RESULT_W-1:0]   hold_out
);

  localparam int HELD = LANES / 2;
  localparam int SOURCE_W = RESULT_W / SOURCES;

  logic                                 lane8;
  logic                                 hold_clk;
  logic [LANES-2:0][RESULT_W-1:0]       incoming;
  logic [LANES-1:0][RESULT_W-1:0]       outgoing;
  logic [HELD-1:0][SOURCE_W-1:0]        hold_first;
  logic [HELD-1:0][RESULT_W-1:0]        held;

  assign lane8 = lane_id == 4'd8;
  assign incoming = result_in;
  assign result_out = outgoing;

  // Register lanes 0 to 7 in lane 8, where they arrive in slots 0 to 7. The control region
  // delays lanes 8 to 15 by one cycle to match.
  lamego_clock_gate hold_gate (
    .clk         (clk),
    .enable      (lane8),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int j = 0; j < HELD; j++) begin
      hold_first[j] <= incoming[j][SOURCE_W-1:0];
    end
  end

  // hold source B flags and fractions only while they belong to valid samples
  if (SOURCES > 1) begin : gen_source_b
    logic                         flags_clk;
    logic                         fraction_clk;
    logic [HELD-1:0][1:0]         hold_flags;
    logic [HELD-1:0][Q_W-1:0]     hold_fraction;

    lamego_clock_gate flags_gate (
      .clk         (clk),
      .enable      (lane8 & (valid[0] | rst)),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    lamego_clock_gate fraction_gate (
      .clk         (clk),
      .enable      (lane8 & (valid[1] | rst)),
      .test_enable (scan_en),
      .gated_clk   (fraction_clk)
    );

    always_ff @(posedge flags_clk) begin
      for (int j = 0; j < HELD; j++) begin
        hold_flags[j] <= incoming[j][SOURCE_W+1:SOURCE_W];
      end
    end

    always_ff @(posedge fraction_clk) begin
      for (int j = 0; j < HELD; j++) begin
        hold_fraction[j] <= incoming[j][RESULT_W-1:SOURCE_W+2];
      end
    end

    for (genvar j = 0; j < HELD; j++) begin : gen_join
      assign held[j] = {hold_fraction[j], hold_flags[j], hold_first[j]};
    end
  end else begin : gen_source_a
    assign held = hold_first;
  end

  // Put the own result in slot 0 and shift the others one slot on. Lane 8's registers leave
  // by a port of their own, which the top puts into slots 1 to 8 towards lane 9.
  assign outgoing[0] = own;
  assign outgoing[LANES-1:1] = incoming;
  assign hold_out = held;

endmodule
