// Lane tile

module lane_tile
  import lamego_pkg::*;
(
  // bottom edge
  input  logic                         clk,
  input  logic                         rst,
  input  logic [3:0]                   lane_id,
  input  logic [SAMPLE_W-1:0]          sample,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         test_mode,
  // verilator lint_on UNUSEDSIGNAL

  // left edge
  input  logic [SOURCES*1*VALUE_W-1:0] chain1_in,
  input  logic [SOURCES*2*VALUE_W-1:0] chain2_in,
  input  logic [SOURCES*4*VALUE_W-1:0] chain4_in,
  input  logic [SOURCES*8*VALUE_W-1:0] chain8_in,
  output logic [SOURCES*1*VALUE_W-1:0] wrap1_out,
  output logic [SOURCES*2*VALUE_W-1:0] wrap2_out,
  output logic [SOURCES*4*VALUE_W-1:0] wrap4_out,
  output logic [SOURCES*8*VALUE_W-1:0] wrap8_out,
  output logic [SOURCES*1*VALUE_W-1:0] hold1_out,
  output logic [SOURCES*2*VALUE_W-1:0] hold2_out,
  output logic [SOURCES*4*VALUE_W-1:0] hold4_out,
  output logic [SOURCES*8*VALUE_W-1:0] hold8_out,
  input  logic [SOURCES*VALUE_W-1:0]   pair_in,
  output logic [SOURCES*VALUE_W-1:0]   pair_wrap_out,
  output logic [SOURCES*VALUE_W-1:0]   pair_hold_out,
  input  logic [(LANES-1)*RESULT_W-1:0] result_in,
  output logic                         cfg_valid_out,
  output logic [CFG_ADDR_W-1:0]        cfg_addr_out,
  output logic [CFG_DATA_W-1:0]        cfg_data_out,
  output logic                         cfg_apply_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL

  // right edge
  output logic [SOURCES*1*VALUE_W-1:0] chain1_out,
  output logic [SOURCES*2*VALUE_W-1:0] chain2_out,
  output logic [SOURCES*4*VALUE_W-1:0] chain4_out,
  output logic [SOURCES*8*VALUE_W-1:0] chain8_out,
  input  logic [SOURCES*1*VALUE_W-1:0] wrap1_in,
  input  logic [SOURCES*2*VALUE_W-1:0] wrap2_in,
  input  logic [SOURCES*4*VALUE_W-1:0] wrap4_in,
  input  logic [SOURCES*8*VALUE_W-1:0] wrap8_in,
  output logic [SOURCES*VALUE_W-1:0]   pair_out,
  input  logic [SOURCES*VALUE_W-1:0]   pair_wrap_in,
  output logic [LANES*RESULT_W-1:0]    result_out,
  output logic [LANES/2*RESULT_W-1:0]  result_hold_out,
  input  logic                         cfg_valid_in,
  input  logic [CFG_ADDR_W-1:0]        cfg_addr_in,
  input  logic [CFG_DATA_W-1:0]        cfg_data_in,
  input  logic                         cfg_apply_in,
  output logic [CHAINS-1:0]            scan_out
);

  // Register output times, in cycles after the sample is on the port: capture 1, v0 3, v1 6,
  // v2 9, v4 12, v8 15, u 17, y 18, f 19, flags and f[n-1] 20, q 24.
  localparam int VALID_DEPTH = 24;
  localparam int DELAY = 17;

  logic [SAMPLE_W-1:0]                  captured;
  logic [DELAY-1:0][SAMPLE_W-1:0]       sample_delay;
  logic [SOURCES-1:0][6:0][COEF_W-1:0]  coefficients;
  logic [SOURCES-1:0]                   highpass;
  logic [SOURCES-1:0]                   highpass_pending;
  logic                                 delay_needed;
  logic                                 delay_clk;
  logic [SOURCES-1:0][VALUE_W-1:0]      compare_high;
  logic [SOURCES-1:0][VALUE_W-1:0]      compare_low;
  logic [SOURCES-1:0]                   compare_falling;
  logic [SOURCES-1:0]                   enabled;
  logic [SOURCES-1:0][VALID_DEPTH:0]    valid;
  logic [RESULT_W-1:0]                  own_result;

  // capture the sample at the bottom edge
  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= '0;
    end else begin
      captured <= sample;
    end
  end

  // Delay the gain-free input to meet y. Only the highpass output reads the delay line, so it
  // shifts only while a source selects highpass, in the setting in force or the one written
  // for the next apply, and for source B only while a valid sample of B is in the line.
  always_comb begin
    delay_needed = highpass_pending[0] | highpass[0];
    for (int s = 1; s < SOURCES; s++) begin
      delay_needed = delay_needed | ((highpass_pending[s] | highpass[s]) & (|valid[s][DELAY:1]));
    end
  end

  lamego_clock_gate delay_gate (
    .clk         (clk),
    .enable      (delay_needed | rst),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    sample_delay <= {sample_delay[DELAY-2:0], captured};
  end

  tile_config config_copy (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lane_id            (lane_id),
    .cfg_valid_in       (cfg_valid_in),
    .cfg_addr_in        (cfg_addr_in),
    .cfg_data_in        (cfg_data_in),
    .cfg_apply_in       (cfg_apply_in),
    .cfg_valid_out      (cfg_valid_out),
    .cfg_addr_out       (cfg_addr_out),
    .cfg_data_out       (cfg_data_out),
    .cfg_apply_out      (cfg_apply_out),
    .coefficients       (coefficients),
    .highpass           (highpass),
    .highpass_pending   (highpass_pending),
    .compare_high       (compare_high),
    .compare_low        (compare_low),
    .compare_falling    (compare_falling),
    .enabled            (enabled)
  );

  // Carry a valid bit with every sample of source B; bit k belongs to the sample whose
  // registers are at time k. Source A is always valid.
  assign valid[0] = {(VALID_DEPTH+1){enabled[0]}};

  for (genvar s = 1; s < SOURCES; s++) begin : gen_valid
    assign valid[s][0] = enabled[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s][VALID_DEPTH:1] <= '0;
      end else begin
        valid[s][VALID_DEPTH:1] <= valid[s][VALID_DEPTH-1:0];
      end
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    localparam bit GATED = s > 0;

    logic [VALUE_W-1:0] v0;
    logic [VALUE_W-1:0] v1;
    logic [VALUE_W-1:0] v2;
    logic [VALUE_W-1:0] v4;
    logic [VALUE_W-1:0] v8;
    logic [VALUE_W-1:0] u;
    logic [VALUE_W-1:0] y;
    logic [VALUE_W-1:0] filtered;
    logic [VALUE_W-1:0] current;
    logic [VALUE_W-1:0] previous;
    logic               arm;
    logic               fire;
    logic [VALUE_W-1:0] threshold;
    logic               threshold_falling;
    logic               reaches;
    logic [Q_W-1:0]     fraction;

    tile_gain_stage #(
      .GATED (GATED)
    ) gain_stage (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .valid   (valid[s][2:1]),
      .gain    (coefficients[s][0]),
      .sample  (captured),
      .result  (v0)
    );

    tile_lateral_stage #(
      .DISTANCE (1),
      .GATED    (GATED)
    ) stage1 (
      .clk         (clk),
      .rst         (rst),
      .valid       (valid[s][5:3]),
      .scan_en     (scan_en),
      .lane_id     (lane_id),
      .coefficient (coefficients[s][1]),
      .own         (v0),
      .chain_in    (chain1_in[s*VALUE_W +: VALUE_W]),
      .chain_out   (chain1_out[s*VALUE_W +: VALUE_W]),
      .wrap_in     (wrap1_in[s*VALUE_W +: VALUE_W]),
      .wrap_out    (wrap1_out[s*VALUE_W +: VALUE_W]),
      .hold_out    (hold1_out[s*VALUE_W +: VALUE_W]),
      .result      (v1)
    );

    tile_lateral_stage #(
      .DISTANCE (2),
      .GATED    (GATED)
    ) stage2 (
      .clk         (clk),
      .rst         (rst),
      .valid       (valid[s][8:6]),
      .scan_en     (scan_en),
      .lane_id     (lane_id),
      .coefficient (coefficients[s][2]),
      .own         (v1),
      .chain_in    (chain2_in[s*2*VALUE_W +: 2*VALUE_W]),
      .chain_out   (chain2_out[s*2*VALUE_W +: 2*VALUE_W]),
      .wrap_in     (wrap2_in[s*2*VALUE_W +: 2*VALUE_W]),
      .wrap_out    (wrap2_out[s*2*VALUE_W +: 2*VALUE_W]),
      .hold_out    (hold2_out[s*2*VALUE_W +: 2*VALUE_W]),
      .result      (v2)
    );

    tile_lateral_stage #(
      .DISTANCE (4),
      .GATED    (GATED)
    ) stage4 (
      .clk         (clk),
      .rst         (rst),
      .valid       (valid[s][11:9]),
      .scan_en     (scan_en),
      .lane_id     (lane_id),
      .coefficient (coefficients[s][3]),
      .own         (v2),
      .chain_in    (chain4_in[s*4*VALUE_W +: 4*VALUE_W]),
      .chain_out   (chain4_out[s*4*VALUE_W +: 4*VALUE_W]),
      .wrap_in     (wrap4_in[s*4*VALUE_W +: 4*VALUE_W]),
      .wrap_out    (wrap4_out[s*4*VALUE_W +: 4*VALUE_W]),
      .hold_out    (hold4_out[s*4*VALUE_W +: 4*VALUE_W]),
      .result      (v4)
    );

    tile_lateral_stage #(
      .DISTANCE (8),
      .GATED    (GATED)
    ) stage8 (
      .clk         (clk),
      .rst         (rst),
      .valid       (valid[s][14:12]),
      .scan_en     (scan_en),
      .lane_id     (lane_id),
      .coefficient (coefficients[s][4]),
      .own         (v4),
      .chain_in    (chain8_in[s*8*VALUE_W +: 8*VALUE_W]),
      .chain_out   (chain8_out[s*8*VALUE_W +: 8*VALUE_W]),
      .wrap_in     (wrap8_in[s*8*VALUE_W +: 8*VALUE_W]),
      .wrap_out    (wrap8_out[s*8*VALUE_W +: 8*VALUE_W]),
      .hold_out    (hold8_out[s*8*VALUE_W +: 8*VALUE_W]),
      .result      (v8)
    );

    tile_lookback_stage #(
      .GATED (GATED)
    ) stage16 (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .valid       (valid[s][16:15]),
      .coefficient (coefficients[s][5]),
      .own         (v8),
      .result      (u)
    );

    tile_recursion #(
      .GATED (GATED)
    ) recursion (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .valid       (valid[s][18:16]),
      .coefficient (coefficients[s][6]),
      .addend      (u),
      .result      (y)
    );

    tile_output_stage #(
      .GATED (GATED)
    ) output_select (
      .clk               (clk),
      .rst               (rst),
      .valid             (valid[s][20:18]),
      .scan_en           (scan_en),
      .lane_id           (lane_id),
      .highpass          (highpass[s]),
      .falling           (compare_falling[s]),
      .high              (compare_high[s]),
      .low               (compare_low[s]),
      .recursion         (y),
      .delayed_sample    (sample_delay[DELAY-1]),
      .pair_in           (pair_in[s*VALUE_W +: VALUE_W]),
      .pair_wrap_in      (pair_wrap_in[s*VALUE_W +: VALUE_W]),
      .pair_wrap_out     (pair_wrap_out[s*VALUE_W +: VALUE_W]),
      .pair_hold_out     (pair_hold_out[s*VALUE_W +: VALUE_W]),
      .filtered          (filtered),
      .current           (current),
      .previous          (previous),
      .arm               (arm),
      .fire              (fire),
      .threshold         (threshold),
      .threshold_falling (threshold_falling),
      .reaches           (reaches)
    );

    assign pair_out[s*VALUE_W +: VALUE_W] = filtered;

    tile_interpolator #(
      .GATED (GATED)
    ) interpolator (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .valid     (valid[s][23:20]),
      .threshold (threshold),
      .falling   (threshold_falling),
      .reaches   (reaches),
      .fire      (fire),
      .current   (current),
      .previous  (previous),
      .fraction  (fraction)
    );

    assign own_result[s*(2+Q_W) +: 2+Q_W] = {fraction, fire, arm};
  end

  tile_result_bus results (
    .clk        (clk),
    .rst        (rst),
    .valid      ({valid[SOURCES-1][VALID_DEPTH], valid[SOURCES-1][20]}),
    .scan_en    (scan_en),
    .lane_id    (lane_id),
    .own        (own_result),
    .result_in  (result_in),
    .result_out (result_out),
    .hold_out   (result_hold_out)
  );

  // tie the scan outputs; the chains are stitched in the layout
  lamego_tie #(
    .WIDTH (CHAINS)
  ) scan_tie (
    .value (scan_out)
  );

endmodule
