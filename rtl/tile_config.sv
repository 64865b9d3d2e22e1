// Tile configuration copy and apply timing

module tile_config
  import lamego_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [3:0]                            lane_id,

  input  logic                                  cfg_valid_in,
  input  logic [CFG_ADDR_W-1:0]                 cfg_addr_in,
  input  logic [CFG_DATA_W-1:0]                 cfg_data_in,
  input  logic                                  cfg_apply_in,
  output logic                                  cfg_valid_out,
  output logic [CFG_ADDR_W-1:0]                 cfg_addr_out,
  output logic [CFG_DATA_W-1:0]                 cfg_data_out,
  output logic                                  cfg_apply_out,

  output logic [SOURCES-1:0][6:0][COEF_W-1:0]   coefficients,
  output logic [SOURCES-1:0]                    highpass,
  output logic [SOURCES-1:0]                    highpass_pending,
  output logic [SOURCES-1:0][VALUE_W-1:0]       compare_high,
  output logic [SOURCES-1:0][VALUE_W-1:0]       compare_low,
  output logic [SOURCES-1:0]                    compare_falling,
  output logic [SOURCES-1:0]                    enabled
);

  // Cycle, counted from the sample on the port, in which each stage reads its setting:
  // g, c1, c2, c4, c8, c16 and c32, then the output select and the comparators. The
  // interpolation takes the comparators' threshold along with the sample.
  localparam int COEFFICIENT_READ [7] = '{1, 4, 7, 10, 13, 15, 16};
  localparam int HIGHPASS_READ = 18;
  localparam int COMPARE_READ = 19;
  localparam int TOKENS = COMPARE_READ;

  localparam logic [CFG_ADDR_W-1:0] TILE_CONTROL = 5'd31;
  localparam int HIGH_INDEX = 7;
  localparam int LOW_INDEX = 8;
  localparam int MODE_INDEX = 9;

  logic                                 valid_q;
  logic [CFG_ADDR_W-1:0]                addr_q;
  logic [CFG_DATA_W-1:0]                data_q;
  logic                                 apply_q;
  logic [CFG_DATA_W-1:0]                write_data;
  logic [3:0]                           countdown;
  logic [TOKENS-1:0]                    token;
  logic [SOURCES-1:0][6:0][COEF_W-1:0]  pending_coefficients;
  logic [SOURCES-1:0][VALUE_W-1:0]      pending_high;
  logic [SOURCES-1:0][VALUE_W-1:0]      pending_low;
  logic [SOURCES-1:0][1:0]              pending_mode;
  logic                                 highpass_clk;
  logic                                 compare_clk;

  // register the stream and pass it one tile left
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      apply_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid_in;
      apply_q <= cfg_apply_in;
    end
    addr_q <= cfg_addr_in;
    data_q <= cfg_data_in;
  end

  assign cfg_valid_out = valid_q;
  assign cfg_addr_out = addr_q;
  assign cfg_data_out = data_q;
  assign cfg_apply_out = apply_q;

  // write the pending copy, one gated register per address
  assign write_data = rst ? '0 : data_q;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_pending
    for (genvar r = 0; r <= MODE_INDEX; r++) begin : gen_register
      logic write_clk;

      lamego_clock_gate write_gate (
        .clk         (clk),
        .enable      ((valid_q & (addr_q == CFG_ADDR_W'(16 * s + r))) | rst),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      if (r < HIGH_INDEX) begin : gen_coefficient
        logic [COEF_W-1:0] stored;
        always_ff @(posedge write_clk) begin
          stored <= write_data[COEF_W-1:0];
        end
        assign pending_coefficients[s][r] = stored;
      end else if (r == HIGH_INDEX) begin : gen_high
        logic [VALUE_W-1:0] stored;
        always_ff @(posedge write_clk) begin
          stored <= write_data;
        end
        assign pending_high[s] = stored;
      end else if (r == LOW_INDEX) begin : gen_low
        logic [VALUE_W-1:0] stored;
        always_ff @(posedge write_clk) begin
          stored <= write_data;
        end
        assign pending_low[s] = stored;
      end else begin : gen_mode
        logic [1:0] stored;
        always_ff @(posedge write_clk) begin
          stored <= write_data[1:0];
        end
        assign pending_mode[s] = stored;
      end
    end
  end

  // Delay the apply token by lane_id cycles. Tile k sees it 15 - k cycles after tile 15, so
  // every tile switches in the same cycle, the one whose samples on the port are the first new.
  always_ff @(posedge clk) begin
    if (rst) begin
      countdown <= '0;
    end else if (apply_q) begin
      countdown <= lane_id;
    end else if (countdown != '0) begin
      countdown <= countdown - 4'd1;
    end
  end

  assign token[0] = (apply_q & (lane_id == 4'd0)) | (countdown == 4'd1);

  // move the switch down the pipeline with the first new sample
  always_ff @(posedge clk) begin
    if (rst) begin
      token[TOKENS-1:1] <= '0;
    end else begin
      token[TOKENS-1:1] <= token[TOKENS-2:0];
    end
  end

  // load each coefficient in the cycle before its stage reads the first new sample
  for (genvar k = 0; k < 7; k++) begin : gen_coefficient
    logic                             load_clk;
    logic [SOURCES-1:0][COEF_W-1:0]   active;

    lamego_clock_gate load_gate (
      .clk         (clk),
      .enable      (token[COEFFICIENT_READ[k]-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      for (int s = 0; s < SOURCES; s++) begin
        active[s] <= rst ? '0 : pending_coefficients[s][k];
      end
    end

    for (genvar s = 0; s < SOURCES; s++) begin : gen_source
      assign coefficients[s][k] = active[s];
    end
  end

  // load the output select and comparator settings the same way
  lamego_clock_gate highpass_gate (
    .clk         (clk),
    .enable      (token[HIGHPASS_READ-1] | rst),
    .test_enable (scan_en),
    .gated_clk   (highpass_clk)
  );

  lamego_clock_gate compare_gate (
    .clk         (clk),
    .enable      (token[COMPARE_READ-1] | rst),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  for (genvar s = 0; s < SOURCES; s++) begin : gen_highpass
    assign highpass_pending[s] = pending_mode[s][0];
  end

  always_ff @(posedge highpass_clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      highpass[s] <= ~rst & pending_mode[s][0];
    end
  end

  always_ff @(posedge compare_clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      compare_high[s] <= rst ? '0 : pending_high[s];
      compare_low[s] <= rst ? '0 : pending_low[s];
      compare_falling[s] <= ~rst & pending_mode[s][1];
    end
  end

  // Source A always runs. Source B's enable is part of the setting and switches for the
  // samples on the port in the cycle of the first token.
  assign enabled[0] = 1'b1;

  if (SOURCES > 1) begin : gen_enable
    logic enable_clk;
    logic pending_enable;
    logic active_enable;

    lamego_clock_gate enable_write_gate (
      .clk         (clk),
      .enable      ((valid_q & (addr_q == TILE_CONTROL)) | rst),
      .test_enable (scan_en),
      .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      pending_enable <= write_data[0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        active_enable <= 1'b0;
      end else if (token[0]) begin
        active_enable <= pending_enable;
      end
    end

    for (genvar s = 1; s < SOURCES; s++) begin : gen_source
      assign enabled[s] = token[0] ? pending_enable : active_enable;
    end
  end

endmodule
