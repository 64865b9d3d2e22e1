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
  // verilator lint_on UNUSEDSIGNAL
  input  logic [VALUE_W-1:0]    threshold,
  input  logic                  falling,
  input  logic                  reaches,
  input  logic                  fire,
  input  logic [VALUE_W-1:0]    current,
  input  logic [VALUE_W-1:0]    previous,
  output logic [Q_W-1:0]        fraction
);

  // Compare 4 r with den, 2 den and 3 den, for a remainder below the divisor. The third
  // difference subtracts den and 2 den in one carry-save sum, so 3 den is never formed.
  function automatic logic [2:0] step_signs(
    input logic [VALUE_W-1:0] remainder,
    input logic [VALUE_W-1:0] divisor
  );
    logic [VALUE_W+2:0] shifted;
    logic [VALUE_W+2:0] less1;
    logic [VALUE_W+2:0] less2;
    logic [VALUE_W+2:0] less3;
    shifted = {1'b0, remainder, 2'b00};
    less1 = shifted - {3'b000, divisor};
    less2 = shifted - {2'b00, divisor, 1'b0};
    less3 = shifted - {3'b000, divisor} - {2'b00, divisor, 1'b0};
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
    input logic [1:0]         digit
  );
    logic [VALUE_W+1:0] shifted;
    shifted = {remainder, 2'b00};
    case (digit)
      2'd3: return VALUE_W'(shifted - {2'b00, divisor} - {1'b0, divisor, 1'b0});
      2'd2: return VALUE_W'(shifted - {1'b0, divisor, 1'b0});
      2'd1: return VALUE_W'(shifted - {2'b00, divisor});
      default: return VALUE_W'(shifted);
    endcase
  endfunction

  logic                 first_clk;
  logic                 second_clk;
  logic                 third_clk;
  logic                 stage_clk;
  logic [3:0]           live;
  logic                 first_load_clk;
  logic                 second_load_clk;
  logic                 third_load_clk;
  logic                 result_clk;
  logic [VALUE_W-1:0]   numerator;
  logic [VALUE_W-1:0]   denominator;
  logic                 empty;
  logic                 reaches_from_below;
  logic [VALUE_W-1:0]   first_remainder;
  logic [VALUE_W-1:0]   first_divisor;
  logic                 first_zero;
  logic                 first_fire;
  logic                 first_full;
  logic [1:0]           first_digit;
  logic [VALUE_W-1:0]   second_remainder;
  logic [VALUE_W-1:0]   second_divisor;
  logic                 second_zero;
  logic                 second_fire;
  logic                 second_full;
  logic [1:0]           second_digits;
  logic [1:0]           second_digit;
  logic [VALUE_W-1:0]   third_remainder;
  logic [VALUE_W-1:0]   third_divisor;
  logic                 third_zero;
  logic                 third_fire;
  logic                 third_full;
  logic [3:0]           third_digits;
  logic [1:0]           third_digit;

  // gate source B by its valid bits
  if (GATED) begin : gen_gated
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

    assign live = valid;
  end else begin : gen_free
    assign stage_clk = clk;
    assign first_clk = clk;
    assign second_clk = clk;
    assign third_clk = clk;
    assign live = '1;
  end

  // Form num and den, and decide q = 0 (num <= 0) by a comparison. Between q = 0 and
  // q = 64, 0 < num < den <= 65535, so 16 bits hold both.
  always_comb begin
    if (falling) begin
      numerator = previous - threshold;
      denominator = previous - current;
      empty = $signed(previous) <= $signed(threshold);
    end else begin
      numerator = threshold - previous;
      denominator = current - previous;
      empty = $signed(threshold) <= $signed(previous);
    end
  end

  assign reaches_from_below = fire & ~empty;

  // The division steps clock only for a sample that fires from below its threshold, and the
  // result only for a sample that fires. The fraction of a sample that does not fire is never
  // read, so it keeps the last one.
  lamego_clock_gate first_load_gate (
    .clk         (stage_clk),
    .enable      ((live[0] & reaches_from_below) | rst),
    .test_enable (scan_en),
    .gated_clk   (first_load_clk)
  );

  lamego_clock_gate second_load_gate (
    .clk         (stage_clk),
    .enable      ((live[1] & first_fire & ~first_zero) | rst),
    .test_enable (scan_en),
    .gated_clk   (second_load_clk)
  );

  lamego_clock_gate third_load_gate (
    .clk         (stage_clk),
    .enable      ((live[2] & second_fire & ~second_zero) | rst),
    .test_enable (scan_en),
    .gated_clk   (third_load_clk)
  );

  lamego_clock_gate result_gate (
    .clk         (stage_clk),
    .enable      ((live[3] & third_fire) | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge first_clk) begin
    first_zero <= empty;
    first_fire <= fire;
  end

  always_ff @(posedge first_load_clk) begin
    first_remainder <= numerator;
    first_divisor <= denominator;
    first_full <= reaches;
  end

  // take bits 5 and 4 of the quotient
  assign first_digit = step_digit(step_signs(first_remainder, first_divisor));

  always_ff @(posedge second_clk) begin
    second_zero <= first_zero;
    second_fire <= first_fire;
  end

  always_ff @(posedge second_load_clk) begin
    second_remainder <= step_remainder(first_remainder, first_divisor, first_digit);
    second_divisor <= first_divisor;
    second_full <= first_full;
    second_digits <= first_digit;
  end

  // take bits 3 and 2
  assign second_digit = step_digit(step_signs(second_remainder, second_divisor));

  always_ff @(posedge third_clk) begin
    third_zero <= second_zero;
    third_fire <= second_fire;
  end

  always_ff @(posedge third_load_clk) begin
    third_remainder <= step_remainder(second_remainder, second_divisor, second_digit);
    third_divisor <= second_divisor;
    third_full <= second_full;
    third_digits <= {second_digits, second_digit};
  end

  // take bits 1 and 0, and give q = 0 before q = 64
  assign third_digit = step_digit(step_signs(third_remainder, third_divisor));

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
