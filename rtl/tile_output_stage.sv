// Output select, comparators and crossing pair

module tile_output_stage
  import lamego_pkg::*;
#(
  parameter bit GATED = 1'b0
) (
  input  logic                  clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  rst,
  input  logic [2:0]            valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  scan_en,
  input  logic [3:0]            lane_id,
  input  logic                  highpass,
  input  logic                  falling,
  input  logic [VALUE_W-1:0]    high,
  input  logic [VALUE_W-1:0]    low,
  input  logic [VALUE_W-1:0]    recursion,
  input  logic [SAMPLE_W-1:0]   delayed_sample,
  input  logic [VALUE_W-1:0]    pair_in,
  input  logic [VALUE_W-1:0]    pair_wrap_in,
  output logic [VALUE_W-1:0]    pair_wrap_out,
  output logic [VALUE_W-1:0]    pair_hold_out,
  output logic [VALUE_W-1:0]    filtered,
  output logic [VALUE_W-1:0]    current,
  output logic [VALUE_W-1:0]    previous,
  output logic                  arm,
  output logic                  fire,
  output logic [VALUE_W-1:0]    threshold,
  output logic                  threshold_falling,
  output logic                  reaches
);

  logic                 select_clk;
  logic                 compare_clk;
  logic                 hold_clk;
  logic                 hold_active;
  logic [VALUE_W:0]     difference;
  logic [VALUE_W-1:0]   selected;
  logic                 below_low;
  logic                 above_high;
  logic                 at_or_below_low;
  logic                 at_or_above_high;
  logic                 wrap_valid;
  logic                 take_wrap;
  logic                 take_chain;

  if (GATED) begin : gen_gated
    logic stage_clk;

    lamego_clock_gate stage_gate (
      .clk         (clk),
      .enable      (valid[0] | valid[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    lamego_clock_gate select_gate (
      .clk         (stage_clk),
      .enable      (valid[0] | rst),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    lamego_clock_gate compare_gate (
      .clk         (stage_clk),
      .enable      (valid[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (compare_clk)
    );

    assign hold_clk = stage_clk;
    assign hold_active = valid[1] | rst;
    assign wrap_valid = valid[2];
  end else begin : gen_free
    assign select_clk = clk;
    assign compare_clk = clk;
    assign hold_clk = clk;
    assign hold_active = 1'b1;
    assign wrap_valid = 1'b1;
  end

  // select lowpass y or highpass xd - y
  assign difference = {delayed_sample[SAMPLE_W-1], delayed_sample, 8'b0} - {recursion[VALUE_W-1], recursion};

  always_comb begin
    if (!highpass) begin
      selected = recursion;
    end else if (difference[VALUE_W] != difference[VALUE_W-1]) begin
      selected = {difference[VALUE_W], {(VALUE_W-1){~difference[VALUE_W]}}};
    end else begin
      selected = difference[VALUE_W-1:0];
    end
  end

  always_ff @(posedge select_clk) begin
    filtered <= selected;
  end

  // compare with the thresholds
  assign below_low = $signed(filtered) < $signed(low);
  assign above_high = $signed(filtered) > $signed(high);
  assign at_or_below_low = $signed(filtered) <= $signed(low);
  assign at_or_above_high = $signed(filtered) >= $signed(high);

  // send f one lane right, and from lane 15 to lane 0 by the wrap
  tile_wrap_bus #(
    .SLOTS (1)
  ) wrap (
    .clk      (hold_clk),
    .scan_en  (scan_en),
    .active   (hold_active),
    .lane_id  (lane_id),
    .own      (filtered),
    .wrap_in  (pair_wrap_in),
    .wrap_out (pair_wrap_out),
    .hold_out (pair_hold_out)
  );

  // Lane 0 takes f[n-1] from lane 15 of the previous cycle, which reads as zero when that
  // sample is not valid. Both selects are ready early, so the leg still meets one 2:1 gate.
  assign take_wrap = (lane_id == 4'd0) & wrap_valid;
  assign take_chain = lane_id != 4'd0;

  // Keep the threshold of this sample's setting for the interpolation, and whether f[n] has
  // reached it, which is num >= den there.
  always_ff @(posedge compare_clk) begin
    arm <= falling ? above_high : below_low;
    fire <= falling ? at_or_below_low : at_or_above_high;
    threshold <= falling ? low : high;
    threshold_falling <= falling;
    reaches <= falling ? ~below_low : ~above_high;
    current <= filtered;
    previous <= (pair_wrap_in & {VALUE_W{take_wrap}}) | (pair_in & {VALUE_W{take_chain}});
  end

endmodule
