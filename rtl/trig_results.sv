// Result bus capture and lane alignment

module trig_results
  import lamego_pkg::*;
(
  input  logic                         clk,
  // clock gate of source B, unused with one source
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  input  logic                         source_b_active,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*RESULT_W-1:0]    result_bus,
  output logic [SOURCES*LANES-1:0]     arm,
  output logic [SOURCES*LANES-1:0]     fire,
  output logic [SOURCES*LANES*Q_W-1:0] q
);

  localparam int SLOT_W = 2 + Q_W;
  localparam int HALF = LANES / 2;

  for (genvar s = 0; s < SOURCES; s++) begin : source
    logic              source_clk;
    logic [SLOT_W-1:0] captured [LANES];
    logic [SLOT_W-1:0] delayed [HALF];

    // gate source B's registers while no stage holds B data
    if (s == 0) begin : free
      assign source_clk = clk;
    end else begin : gated
      lamego_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (source_b_active),
        .test_enable (scan_en),
        .gated_clk   (source_clk)
      );
    end

    // Register every slot, then delay slots 0 to 7 (lanes 15 to 8) once
    // more to meet lanes 0 to 7, which were registered in tile 8.
    always_ff @(posedge source_clk) begin
      for (int j = 0; j < LANES; j++) begin
        captured[j] <= result_bus[j*RESULT_W + s*SLOT_W +: SLOT_W];
      end
      for (int j = 0; j < HALF; j++) begin
        delayed[j] <= captured[j];
      end
    end

    // order by lane
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_out
      localparam int SLOT = LANES - 1 - lane;
      logic [SLOT_W-1:0] aligned;

      if (SLOT < HALF) begin : late
        assign aligned = delayed[SLOT];
      end else begin : early
        assign aligned = captured[SLOT];
      end

      assign arm[s*LANES + lane] = aligned[0];
      assign fire[s*LANES + lane] = aligned[1];
      assign q[(s*LANES + lane)*Q_W +: Q_W] = aligned[2 +: Q_W];
    end
  end

endmodule
