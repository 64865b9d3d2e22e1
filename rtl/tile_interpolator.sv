// Crossing interpolation to 1/64 sample

module tile_interpolator
  import lamego_pkg::*;
#(
  parameter bit GATED = 1'b0
) (
  input  logic                  clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            valid,
  input  logic [3:0]            lane_id,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  falling,
  input  logic [VALUE_W-1:0]    high,
  input  logic [VALUE_W-1:0]    low,
  input  logic [VALUE_W-1:0]    current,
  input  logic [VALUE_W-1:0]    previous,
  output logic [Q_W-1:0]        fraction
);

  // differences of one radix-4 step of 64 * num / den, for a remainder below the divisor
  function automatic logic [2:0] step_signs(
    input logic [VALUE_W-1:0] remainder,
    input logic [VALUE_W-1:0] divisor,
    input logic [VALUE_W+1:0] divisor3
  );
    logic [VALUE_W+2:0] shifted;
    logic [VALUE_W+2:0] less1;
    logic [VALUE_W+2:0] less2;
    logic [VALUE_W+2:0] less3;
    shifted = {1'b0, remainder, 2'b00};
    less1 = shifted - {3'b000, divisor};
    less2 = shifted - {2'b00, divisor, 1'b0};
    less3 = shifted - {1'b0, divisor3};
    return {less3[VALUE_W+2], less2[VALUE_W+2], less1[VALUE_W+2]};
  endfunction

  // quotient digit: how many of den, 2 den and 3 den fit into 4 times the remainder
  function automatic logic [1:0] step_digit(input logic [2:0] signs);
    if (!signs[2]) begin
      return 2'd3;
    end else if (!signs[1]) begin
      return 2'd2;
    end else if (!signs[0]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // remainder after the digit
  function automatic logic [VALUE_W-1:0] step_remainder(
    input logic [VALUE_W-1:0] remainder,
    input logic [VALUE_W-1:0] divisor,
    input logic [VALUE_W+1:0] divisor3,
    input logic [1:0]         digit
  );
    logic [VALUE_W+1:0] shifted;
    shifted = {remainder, 2'b00};
    case (digit)
      2'd3: return VALUE_W'(shifted - divisor3);
      2'd2: return VALUE_W'(shifted - {1'b0, divisor, 1'b0});
      2'd1: return VALUE_W'(shifted - {2'b00, divisor});
      default: return VALUE_W'(shifted);
    endcase
  endfunction

  logic                 first_clk;
  logic                 second_clk;
  logic                 third_clk;
  logic                 result_clk;
  logic [VALUE_W-1:0]   earlier;
  logic [VALUE_W:0]     numerator;
  logic [VALUE_W-1:0]   denominator;
  logic [VALUE_W+1:0]   denominator3;
  logic                 reaches;
  logic [VALUE_W-1:0]   first_remainder;
  logic [VALUE_W-1:0]   first_divisor;
  logic [VALUE_W+1:0]   first_divisor3;
  logic                 first_zero;
  logic                 first_full;
  logic [1:0]           first_digit;
  logic [VALUE_W-1:0]   second_remainder;
  logic [VALUE_W-1:0]   second_divisor;
  logic [VALUE_W+1:0]   second_divisor3;
  logic                 second_zero;
  logic                 second_full;
  logic [1:0]           second_digits;
  logic [1:0]           second_digit;
  logic [VALUE_W-1:0]   third_remainder;
  logic [VALUE_W-1:0]   third_divisor;
  logic [VALUE_W+1:0]   third_divisor3;
  logic                 third_zero;
  logic                 third_full;
  logic [3:0]           third_digits;
  logic [1:0]           third_digit;

  // Gate source B by its valid bits. Lane 0 takes f[n-1] from the previous cycle, which
  // reads as zero when that sample is not valid.
  if (GATED) begin : gen_gated
    logic stage_clk;

    lamego_clock_gate stage_gate (
      .clk         (clk),
      .enable      ((|valid) | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    lamego_clock_gate first_gate (
      .clk         (stage_clk),
      .enable      (valid[0] | rst),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    lamego_clock_gate second_gate (
      .clk         (stage_clk),
      .enable      (valid[1] | rst),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    lamego_clock_gate third_gate (
      .clk         (stage_clk),
      .enable      (valid[2] | rst),
      .test_enable (scan_en),
      .gated_clk   (third_clk)
    );

    lamego_clock_gate result_gate (
      .clk         (stage_clk),
      .enable      (valid[3] | rst),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    assign earlier = (lane_id == 4'd0 && !valid[1]) ? '0 : previous;
  end else begin : gen_free
    assign first_clk = clk;
    assign second_clk = clk;
    assign third_clk = clk;
    assign result_clk = clk;
    assign earlier = previous;
  end

  // form num, den and 3 den, and decide q = 0 (num <= 0) and q = 64 (num >= den) at once
  always_comb begin
    if (falling) begin
      numerator = {earlier[VALUE_W-1], earlier} - {low[VALUE_W-1], low};
      denominator = earlier - current;
      denominator3 = {{2{earlier[VALUE_W-1]}}, earlier} + {earlier[VALUE_W-1], earlier, 1'b0}
                   - {{2{current[VALUE_W-1]}}, current} - {current[VALUE_W-1], current, 1'b0};
      reaches = $signed(current) >= $signed(low);
    end else begin
      numerator = {high[VALUE_W-1], high} - {earlier[VALUE_W-1], earlier};
      denominator = current - earlier;
      denominator3 = {{2{current[VALUE_W-1]}}, current} + {current[VALUE_W-1], current, 1'b0}
                   - {{2{earlier[VALUE_W-1]}}, earlier} - {earlier[VALUE_W-1], earlier, 1'b0};
      reaches = $signed(current) <= $signed(high);
    end
  end

  always_ff @(posedge first_clk) begin
    first_remainder <= numerator[VALUE_W-1:0];
    first_divisor <= denominator;
    first_divisor3 <= denominator3;
    first_zero <= numerator[VALUE_W] | (numerator == '0);
    first_full <= reaches;
  end

  // take bits 5 and 4 of the quotient
  assign first_digit = step_digit(step_signs(first_remainder, first_divisor, first_divisor3));

  always_ff @(posedge second_clk) begin
    second_remainder <= step_remainder(first_remainder, first_divisor, first_divisor3, first_digit);
    second_divisor <= first_divisor;
    second_divisor3 <= first_divisor3;
    second_zero <= first_zero;
    second_full <= first_full;
    second_digits <= first_digit;
  end

  // take bits 3 and 2
  assign second_digit = step_digit(step_signs(second_remainder, second_divisor, second_divisor3));

  always_ff @(posedge third_clk) begin
    third_remainder <= step_remainder(second_remainder, second_divisor, second_divisor3, second_digit);
    third_divisor <= second_divisor;
    third_divisor3 <= second_divisor3;
    third_zero <= second_zero;
    third_full <= second_full;
    third_digits <= {second_digits, second_digit};
  end

  // take bits 1 and 0, and give q = 0 earlier q = 64
  assign third_digit = step_digit(step_signs(third_remainder, third_divisor, third_divisor3));

  always_ff @(posedge result_clk) begin
    if (third_zero) begin
      fraction <= '0;
    end else if (third_full) begin
      fraction <= Q_W'(64);
    end else begin
      fraction <= {1'b0, third_digits, third_digit};
    end
  end

endmodule
