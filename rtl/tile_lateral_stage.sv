// Lateral look-ahead stage

module tile_lateral_stage
  import lamego_pkg::*;
#(
  parameter int DISTANCE = 1,
  parameter bit GATED = 1'b0
) (
  input  logic                          clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          rst,
  input  logic [2:0]                    valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          scan_en,
  input  logic [3:0]                    lane_id,
  input  logic [COEF_W-1:0]             coefficient,
  input  logic [VALUE_W-1:0]            own,
  input  logic [DISTANCE*VALUE_W-1:0]   chain_in,
  output logic [DISTANCE*VALUE_W-1:0]   chain_out,
  input  logic [DISTANCE*VALUE_W-1:0]   wrap_in,
  output logic [DISTANCE*VALUE_W-1:0]   wrap_out,
  output logic [DISTANCE*VALUE_W-1:0]   hold_out,
  output logic [VALUE_W-1:0]            result
);

  logic                 transport_clk;
  logic                 compress_clk;
  logic                 result_clk;
  logic                 hold_clk;
  logic                 hold_active;
  logic                 operand_valid;
  logic                 reads_wrap;
  logic [VALUE_W-1:0]   remote;
  logic [VALUE_W-1:0]   remote_q;
  logic [VALUE_W-1:0]   local_q;

  assign reads_wrap = lane_id < 4'(DISTANCE);

  // Gate source B by the valid bits of the samples in each register. The wrap operand of
  // lanes 0 to DISTANCE-1 is a sample of the previous cycle, which may not be valid yet.
  if (GATED) begin : gen_gated
    logic stage_clk;

    lamego_clock_gate stage_gate (
      .clk         (clk),
      .enable      (valid[0] | valid[1] | valid[2] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    lamego_clock_gate transport_gate (
      .clk         (stage_clk),
      .enable      (valid[0] | rst),
      .test_enable (scan_en),
      .gated_clk   (transport_clk)
    );

    lamego_clock_gate compress_gate (
      .clk         (stage_clk),
      .enable      (valid[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (compress_clk)
    );

    lamego_clock_gate result_gate (
      .clk         (stage_clk),
      .enable      (valid[2] | rst),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    assign hold_clk = stage_clk;
    assign hold_active = valid[0] | rst;
    assign operand_valid = valid[2] | ~reads_wrap;
  end else begin : gen_free
    assign transport_clk = clk;
    assign compress_clk = clk;
    assign result_clk = clk;
    assign hold_clk = clk;
    assign hold_active = 1'b1;
    assign operand_valid = 1'b1;
  end

  // send the own value in slot 1 and pass slot k on as slot k + 1
  assign chain_out[VALUE_W-1:0] = own;
  if (DISTANCE > 1) begin : gen_chain
    assign chain_out[DISTANCE*VALUE_W-1:VALUE_W] = chain_in[(DISTANCE-1)*VALUE_W-1:0];
  end

  tile_wrap_bus #(
    .SLOTS (DISTANCE)
  ) wrap (
    .clk      (hold_clk),
    .scan_en  (scan_en),
    .active   (hold_active),
    .lane_id  (lane_id),
    .own      (own),
    .wrap_in  (wrap_in),
    .wrap_out (wrap_out),
    .hold_out (hold_out)
  );

  // take the remote operand from wrap slot 0 or chain slot DISTANCE
  assign remote = reads_wrap ? wrap_in[VALUE_W-1:0] : chain_in[DISTANCE*VALUE_W-1 -: VALUE_W];

  always_ff @(posedge transport_clk) begin
    remote_q <= remote;
    local_q <= own;
  end

  tile_multiply_add mac (
    .compress_clk (compress_clk),
    .result_clk   (result_clk),
    .operand      (remote_q),
    .coefficient  (coefficient & {COEF_W{operand_valid}}),
    .addend       (local_q),
    .result       (result)
  );

endmodule
