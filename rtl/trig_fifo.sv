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
  logic        pop;
  logic        full;
  logic        store;
  logic        drop;
  logic [4:0]  level_next;

  assign pop = event_valid & event_ready;
  assign full = level[4];
  assign store = push & ~full;
  assign drop = push & full;
  assign level_next = level + 5'(store) - 5'(pop);

  // Entry 0 is the event output register. Entries move one place towards
  // it on each read, and a new event goes to the first free place after
  // that move. Each entry has its own clock gate. The data select depends
  // on the level alone and event_ready reaches only the gate enables,
  // because the port leaves little of the cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic        entry_clk;
    logic        load_on_read;
    logic        load_on_hold;
    logic        load;
    logic [63:0] entry_next;
    logic [63:0] stored;

    assign load_on_hold = store & (level == 5'(i));

    if (i < DEPTH - 1) begin : inner
      logic take_new;

      assign take_new = (level == 5'(i)) | (level == 5'(i + 1));
      assign load_on_read = (level > 5'(i + 1)) | (store & (level == 5'(i + 1)));
      assign entry_next = take_new ? push_word : entry[i+1];
    end else begin : last
      assign load_on_read = store & (level == 5'(i + 1));
      assign entry_next = push_word;
    end

    assign load = pop ? load_on_read : load_on_hold;

    if (i == 0) begin : head
      lamego_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load | reset),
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
      lamego_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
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

  // track the fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
      event_valid <= 1'b0;
      event_trigger <= 1'b0;
    end else begin
      level <= level_next;
      event_valid <= (level_next != 5'd0);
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
