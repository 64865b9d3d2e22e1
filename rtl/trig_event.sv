// Fraction select, timestamp and event word

module trig_event
  import lamego_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         select_valid,
  input  logic                         select_source,
  input  logic [LANES-1:0]             select_lane,
  input  logic [SOURCES*LANES*Q_W-1:0] q,
  output logic                         event_push,
  output logic [63:0]                  event_word
);

  // stage whose cycle count is the data cycle of its event
  localparam int WORD_STAGE = 27;
  localparam int CYCLE_W = TIME_W - 4;

  logic [CYCLE_W-1:0] data_cycle;
  logic [7:0]         event_number;

  logic [1:0]         wait_valid;
  logic [1:0]         wait_source;
  logic [LANES-1:0]   wait_lane [2];

  logic [Q_W-1:0]     q_choice;
  logic [3:0]         lane_number;

  logic               pick_valid;
  logic               pick_source;
  logic [3:0]         pick_lane;
  logic [Q_W-1:0]     pick_q;

  logic               sample_before;
  logic               word_clk;
  logic [TIME_W-1:0]  timestamp;

  // wait two cycles for the fractions
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= {wait_valid[0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    wait_source <= {wait_source[0], select_source};
    wait_lane[0] <= select_lane;
    wait_lane[1] <= wait_lane[0];
  end

  // pick the fraction of the event lane
  always_comb begin
    q_choice = '0;
    lane_number = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (wait_source[1] == s[0]) begin
          q_choice = q_choice | ({Q_W{wait_lane[1][lane]}} & q[(s*LANES + lane)*Q_W +: Q_W]);
        end
      end
      lane_number = lane_number | ({4{wait_lane[1][lane]}} & 4'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= wait_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pick_source <= wait_source[1];
    pick_lane <= lane_number;
    pick_q <= q_choice;
  end

  // count data cycles and events
  always_ff @(posedge clk) begin
    if (reset) begin
      data_cycle <= CYCLE_W'(-WORD_STAGE);
      event_number <= '0;
    end else begin
      data_cycle <= data_cycle + 1'b1;
      if (pick_valid) begin
        event_number <= event_number + 1'b1;
      end
    end
  end

  // A fraction of 64 reports the firing sample itself, any smaller one the
  // sample before it.
  assign sample_before = ~pick_q[Q_W-1];
  assign timestamp = {data_cycle, pick_lane} - TIME_W'(sample_before);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_push <= 1'b0;
    end else begin
      event_push <= pick_valid;
    end
  end

  // clock the event word only with an event
  lamego_clock_gate word_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (pick_valid) begin
      event_word <= {event_number, sample_before, pick_source, pick_q[5:0], timestamp};
    end
  end

endmodule
