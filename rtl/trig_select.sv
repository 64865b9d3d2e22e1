// Holdoff, sequencing and first trigger select

module trig_select
  import lamego_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  // unused with one source
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     sequence_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]              holdoff_cycles,
  input  logic [11:0]              holdoff_wrap_cycles,
  input  logic [LANES-1:0]         holdoff_lanes,
  input  logic [SOURCES*LANES-1:0] trigger,
  output logic                     event_valid,
  output logic                     event_source,
  output logic [LANES-1:0]         event_lane
);

  // OR of all lower lanes, built as a log-depth prefix
  function automatic logic [LANES-1:0] earlier(input logic [LANES-1:0] x);
    logic [LANES-1:0] acc;
    acc = x;
    for (int distance = 1; distance < LANES; distance = distance * 2) begin
      acc = acc | (acc << distance);
    end
    return acc << 1;
  endfunction

  logic [11:0]      hold_cycles;
  logic             hold_busy;
  logic [LANES-1:0] hold_lanes;

  logic [LANES-1:0] mask;
  logic [LANES-1:0] a_ready;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] first;
  logic             found;
  logic             source;

  logic [LANES-1:0] lanes_after [LANES];
  logic [LANES-1:0] carry_after;
  logic [LANES-1:0] next_lanes;
  logic             next_carry;

  // The holdoff counts from the firing sample n of an event and releases
  // sample n + H. Its state is the number of whole cycles still masked and
  // the lanes masked in the cycle after them, and the mask of the current
  // cycle is kept ready in its own register. With H - 16 = 16 * C + R an
  // event in lane k masks C whole cycles, plus one more when k + R
  // overflows, and then the lanes below (k + R) mod 16. R comes as the
  // thermometer of its lanes, so each lane of the table is a single select.
  for (genvar k = 0; k < LANES; k++) begin : release_table
    if (k == 0) begin : no_wrap
      assign carry_after[k] = 1'b0;
      assign lanes_after[k] = holdoff_lanes;
    end else begin : wrap
      assign carry_after[k] = holdoff_lanes[LANES-1-k];
      assign lanes_after[k] = carry_after[k]
                            ? (holdoff_lanes >> (LANES - k))
                            : ((holdoff_lanes << k) | LANES'((1 << k) - 1));
    end
  end

  // mask held lanes
  assign a_ready = trigger[LANES-1:0] & ~mask;

  // An A trigger arms the sequence when it is waiting. B triggers count
  // only in lanes after the arming lane, or in every lane once armed.
  if (SOURCES == 2) begin : sequencer
    logic             armed;
    logic [LANES-1:0] b_ready;
    logic [LANES-1:0] b_window;

    assign b_ready = trigger[2*LANES-1:LANES] & ~mask;
    assign b_window = armed ? '1 : earlier(a_ready);
    assign candidates = sequence_enable ? (b_ready & b_window) : a_ready;
    assign source = sequence_enable;

    always_ff @(posedge clk) begin
      if (reset || !sequence_enable || found) begin
        armed <= 1'b0;
      end else if (|a_ready) begin
        armed <= 1'b1;
      end
    end
  end else begin : single
    assign candidates = a_ready;
    assign source = 1'b0;
  end

  // take the first remaining trigger
  assign first = candidates & ~earlier(candidates);
  assign found = |candidates;

  always_comb begin
    next_lanes = '0;
    next_carry = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      next_lanes = next_lanes | ({LANES{first[k]}} & lanes_after[k]);
      next_carry = next_carry | (first[k] & carry_after[k]);
    end
  end

  // restart or count down the holdoff
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_cycles <= '0;
      hold_busy <= 1'b0;
      hold_lanes <= '0;
      mask <= '0;
    end else if (found) begin
      hold_cycles <= next_carry ? holdoff_wrap_cycles : holdoff_cycles;
      hold_busy <= next_carry | (holdoff_cycles != 12'd0);
      hold_lanes <= next_lanes;
      mask <= next_lanes | {LANES{next_carry | (holdoff_cycles != 12'd0)}};
    end else if (hold_busy) begin
      hold_cycles <= hold_cycles - 1'b1;
      hold_busy <= (hold_cycles > 12'd1);
      mask <= hold_lanes | {LANES{hold_cycles > 12'd1}};
    end else begin
      hold_lanes <= '0;
      mask <= '0;
    end
  end

  // register the event
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_source <= 1'b0;
      event_lane <= '0;
    end else begin
      event_valid <= found;
      event_source <= source;
      event_lane <= first;
    end
  end

endmodule
