// Event FIFO and drop counter

module trig_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // events from the select pipeline
  input  logic        push,
  input  logic [63:0] push_word,

  // event port
  output logic        event_valid,
  output logic [63:0] event_data,
  output logic        event_trigger,
  input  logic        event_ready,

  // status
  input  logic        drop_clear,
  output logic [4:0]  level,
  output logic [31:0] drop_count
);

  localparam int DEPTH = 16;

  logic [63:0] entry [DEPTH];
  logic        full;
  logic        store;
  logic        drop;
  logic        to_ring;
  logic [3:0]  write_slot;
  logic [4:0]  read_offset;
  logic [3:0]  read_slot;
  logic [4:0]  level_on_wait;
  logic [4:0]  level_on_ready;
  logic        valid_on_wait;
  logic        valid_on_ready;
  logic [4:0]  level_next;
  logic        valid_next;

  assign full = level[4];
  assign store = push & ~full;
  assign drop = push & full;

  // Entry 0 is the event output register (the head), and entries 1 to 15
  // form a ring behind it. A new event goes to the head when the FIFO is
  // empty and to the ring's write slot otherwise, and a read moves the
  // oldest ring entry to the head. With one event stored, a new event is
  // written to the ring even when a read at the same edge takes it straight
  // to the head, and the read slot, which follows from the level, then
  // passes over it. The ring's enables and write slot thus never depend on
  // event_ready, which arrives late in the cycle.
  assign to_ring = store & (level != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 4'd1;
    end else if (to_ring) begin
      write_slot <= (write_slot == 4'(DEPTH - 1)) ? 4'd1 : write_slot + 1'b1;
    end
  end

  // find the oldest ring entry, level - 1 slots behind the write slot
  assign read_offset = 5'(write_slot) - level + 5'd1;
  assign read_slot = (read_offset[4] | (read_offset == 5'd0)) ? 4'(read_offset + 5'(DEPTH - 1)) : read_offset[3:0];

  // Each register and gate that event_ready reaches has both next values
  // made from registers, and event_ready picks one in a last 2:1 select,
  // built from cells so that synthesis cannot move event_ready further in.
  // Reset is folded into both values to keep it off that select.
  assign level_on_wait = reset ? 5'd0 : level + 5'(store);
  assign level_on_ready = reset ? 5'd0 : level + 5'(store) - 5'(event_valid);
  assign valid_on_wait = ~reset & (push | (level != 5'd0));
  assign valid_on_ready = ~reset & (push | (level > 5'd1));

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic        entry_clk;
    logic [63:0] entry_next;
    logic [63:0] stored;

    if (i == 0) begin : head
      logic take_new;
      logic enable_on_wait;
      logic enable_on_ready;
      logic enable;

      assign take_new = (level == 5'd0) | (level == 5'd1);
      assign entry_next = take_new ? push_word : entry[read_slot];

      // Load on a push into an empty FIFO, and on a read that leaves an
      // event. A read needs event_valid, which is high whenever the level is.
      assign enable_on_wait = reset | (store & (level == 5'd0));
      assign enable_on_ready = enable_on_wait | store | (level > 5'd1);

      trig_late_select u_enable_select (
        .select    (event_ready),
        .when_high (enable_on_ready),
        .when_low  (enable_on_wait),
        .out       (enable)
      );

      lamego_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // clear the output register so that the port is never unknown
      always_ff @(posedge entry_clk) begin
        if (reset) begin
          stored <= '0;
        end else begin
          stored <= entry_next;
        end
      end
    end else begin : body
      logic enable;

      assign entry_next = push_word;
      assign enable = to_ring & (write_slot == 4'(i));

      lamego_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= entry_next;
      end
    end

    assign entry[i] = stored;
  end

  assign event_data = entry[0];

  // pick the next level and valid on event_ready
  for (genvar b = 0; b < 5; b++) begin : level_bit
    trig_late_select u_select (
      .select    (event_ready),
      .when_high (level_on_ready[b]),
      .when_low  (level_on_wait[b]),
      .out       (level_next[b])
    );
  end

  trig_late_select u_valid_select (
    .select    (event_ready),
    .when_high (valid_on_ready),
    .when_low  (valid_on_wait),
    .out       (valid_next)
  );

  always_ff @(posedge clk) begin
    level <= level_next;
    event_valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_trigger <= 1'b0;
    end else begin
      event_trigger <= push;
    end
  end

  // count dropped events, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {31'd0, drop};
    end else if (drop && drop_count != 32'hFFFF_FFFF) begin
      drop_count <= drop_count + 1'b1;
    end
  end

endmodule
