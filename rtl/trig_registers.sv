// Register file and apply control

module trig_registers
  import lamego_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // command from the register clock side
  input  logic                  port_in_reset,
  input  logic                  request,
  input  logic                  command_write,
  input  logic [15:0]           command_address,
  input  logic [15:0]           command_data,
  output logic                  ack,
  output logic [31:0]           read_data,

  // status
  input  logic [31:0]           drop_count,
  input  logic [4:0]            fifo_level,
  output logic                  drop_clear,

  // configuration stream to tile 15
  output logic                  cfg_valid,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data,
  output logic                  cfg_apply,

  // settings in force, by pipeline stage
  output logic [5:0]            sequence_stage,
  output logic                  trigger_enable,
  output logic [11:0]           holdoff_cycles,
  output logic [11:0]           holdoff_wrap_cycles,
  output logic [LANES-1:0]      holdoff_lanes
);

  localparam logic [31:0] ID_VALUE = 32'h4C54_0002;
  localparam logic [15:0] HOLDOFF_MIN = 16'd16;

  // The token leads the apply boundary by one cycle a tile. Its register is
  // set in the first cycle of TOKEN_PHASE that lies WAIT_CYCLES + 1 or more
  // cycles after the write, so that the boundary is APPLY_MARGIN or more
  // cycles after it.
  localparam int TOKEN_LEAD = LANES;
  localparam int APPLY_MARGIN = 40;
  localparam logic [4:0] WAIT_CYCLES = 5'(APPLY_MARGIN - TOKEN_LEAD - 2);
  localparam logic [7:0] TOKEN_PHASE = 8'(256 - TOKEN_LEAD - 1);

  // stages of the control region that take the new setting
  localparam int GATE_STAGE = 20;
  localparam int SCAN_STAGE = 22;
  localparam int SELECT_STAGE = 23;
  localparam logic [7:0] GATE_PHASE = 8'(GATE_STAGE - 1);
  localparam logic [7:0] SCAN_PHASE = 8'(SCAN_STAGE - 1);
  localparam logic [7:0] SELECT_PHASE = 8'(SELECT_STAGE - 1);
  localparam logic [7:0] DONE_PHASE = 8'(SELECT_STAGE);

  localparam logic [1:0] CONTROL_MASK = (SOURCES == 2) ? 2'b11 : 2'b01;

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_WAIT,
    APPLY_SENT
  } apply_state_t;

  logic               request_seen;
  logic               port_reset_seen;
  logic               ready;
  logic               loaded;
  logic               take;
  logic               exec;
  logic               write_exec;
  logic               read_exec;
  logic               busy;

  logic               command_clk;
  logic               write_clk;
  logic               read_clk;

  logic               write;
  logic [15:0]        address;
  logic [15:0]        data;

  logic [43:0]        now;
  logic [1:0]         control_staged;
  logic [15:0]        holdoff_staged;

  apply_state_t       apply_state;
  logic [4:0]         apply_wait;
  logic [35:0]        stamp_block;
  logic [15:0]        time_high;

  logic [3:0]         field;
  logic [SOURCES-1:0] source_hit;
  logic [31:0]        source_value [SOURCES];
  logic [31:0]        read_value;
  logic [15:0]        tile_value;
  logic               control_hit;
  logic               holdoff_hit;
  logic               apply_hit;

  // synchronize the request and the register clock's reset state
  lamego_sync #(.WIDTH(2)) u_port_sync (
    .clk (clk),
    .d   ({request, port_in_reset}),
    .q   ({request_seen, port_reset_seen})
  );

  // Accept a request only after it has been seen low once since reset, so
  // that a request from before the reset is taken again only when the
  // register clock side raises it anew.
  assign take = ready & ~loaded & ~ack & request_seen & ~port_reset_seen;
  assign exec = loaded & request_seen & ~port_reset_seen & ~(write & busy);
  assign write_exec = exec & write;
  assign read_exec = exec & ~write;

  // follow the four-phase handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      loaded <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request_seen) begin
        ready <= 1'b1;
      end

      if (take) begin
        loaded <= 1'b1;
      end else if (exec || !request_seen) begin
        loaded <= 1'b0;
      end

      if (exec) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Clock the registers that take a new value only at an access through gates of their own.
  // Each gate opens in the cycles in which its registers may load, and in reset.
  lamego_clock_gate command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  lamego_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_exec | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  lamego_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_exec | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // capture the held command
  always_ff @(posedge command_clk) begin
    if (take) begin
      write <= command_write;
      address <= command_address;
      data <= command_data;
    end
  end

  // decode the address
  assign field = address[3:0];
  assign control_hit = (address == 16'h0001);
  assign holdoff_hit = (address == 16'h0002);
  assign apply_hit = (address == 16'h0003);

  // Each source's staged settings are packed registers of their own, since
  // each source loads on its own gated clock: an unpacked array across the
  // sources would read as a memory with several write clocks.
  for (genvar s = 0; s < SOURCES; s++) begin : source
    logic             staged_clk;
    logic [6:0][11:0] coef_staged;
    logic [15:0]      high_staged;
    logic [15:0]      low_staged;
    logic [1:0]       mode_staged;

    assign source_hit[s] = (address[15:4] == 12'(s + 1)) && (field <= 4'd9);

    lamego_clock_gate staged_gate (
      .clk         (clk),
      .enable      ((write_exec & source_hit[s]) | reset),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    // write the staged filter settings
    always_ff @(posedge staged_clk) begin
      if (reset) begin
        for (int k = 0; k < 7; k++) begin
          coef_staged[k] <= '0;
        end
        high_staged <= '0;
        low_staged <= '0;
        mode_staged <= '0;
      end else if (write_exec && source_hit[s]) begin
        for (int k = 0; k < 7; k++) begin
          if (field == 4'(k)) begin
            coef_staged[k] <= data[11:0];
          end
        end
        if (field == 4'd7) begin
          high_staged <= data[15:0];
        end
        if (field == 4'd8) begin
          low_staged <= data[15:0];
        end
        if (field == 4'd9) begin
          mode_staged <= data[1:0];
        end
      end
    end

    // read them back
    always_comb begin
      source_value[s] = '0;
      for (int k = 0; k < 7; k++) begin
        if (field == 4'(k)) begin
          source_value[s] = {20'd0, coef_staged[k]};
        end
      end
      if (field == 4'd7) begin
        source_value[s] = {16'd0, high_staged};
      end
      if (field == 4'd8) begin
        source_value[s] = {16'd0, low_staged};
      end
      if (field == 4'd9) begin
        source_value[s] = {30'd0, mode_staged};
      end
    end
  end

  // write the staged control settings
  always_ff @(posedge write_clk) begin
    if (reset) begin
      control_staged <= '0;
      holdoff_staged <= HOLDOFF_MIN;
    end else if (write_exec) begin
      if (control_hit) begin
        control_staged <= data[1:0] & CONTROL_MASK;
      end
      if (holdoff_hit) begin
        holdoff_staged <= (data[15:0] < HOLDOFF_MIN) ? HOLDOFF_MIN : data[15:0];
      end
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    case (address)
      16'h0000: read_value = ID_VALUE;
      16'h0001: read_value = {30'd0, control_staged};
      16'h0002: read_value = {16'd0, holdoff_staged};
      16'h0003: read_value = {31'd0, busy};
      16'h0004: read_value = {stamp_block[19:0], 12'd0};
      16'h0005: read_value = {16'd0, stamp_block[35:20]};
      16'h0006: read_value = {now[27:0], 4'd0};
      16'h0007: read_value = {16'd0, time_high};
      16'h0008: read_value = drop_count;
      16'h0009: read_value = {22'd0, fifo_level[4], fifo_level == 5'd0, 3'd0, fifo_level};
      default: begin
        for (int s = 0; s < SOURCES; s++) begin
          if (source_hit[s]) begin
            read_value = source_value[s];
          end
        end
      end
    endcase
  end

  // hold the read data for the register clock side
  always_ff @(posedge read_clk) begin
    if (read_exec) begin
      read_data <= read_value;
    end
  end

  // latch the upper time with a read of the lower
  always_ff @(posedge read_clk) begin
    if (reset) begin
      time_high <= '0;
    end else if (read_exec && address == 16'h0006) begin
      time_high <= now[43:28];
    end
  end

  assign drop_clear = write_exec & (address == 16'h0008);

  // count cycles from cycle 0
  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // send each tile register write as a word
  always_comb begin
    case (field)
      4'd7: tile_value = data[15:0];
      4'd8: tile_value = data[15:0];
      4'd9: tile_value = {14'd0, data[1:0]};
      default: tile_value = {4'd0, data[11:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_exec && ((|source_hit) || (SOURCES == 2 && control_hit));
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_exec && control_hit) begin
      cfg_addr <= 5'd31;
      cfg_data <= {15'd0, data[1]};
    end else if (write_exec) begin
      cfg_addr <= {address[5], field};
      cfg_data <= tile_value;
    end
  end

  // step the apply from the write to the boundary
  assign busy = (apply_state != APPLY_IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_state <= APPLY_IDLE;
      apply_wait <= '0;
      cfg_apply <= 1'b0;
      stamp_block <= '0;
    end else begin
      cfg_apply <= 1'b0;
      if (apply_wait != 5'd0) begin
        apply_wait <= apply_wait - 1'b1;
      end

      case (apply_state)
        APPLY_IDLE: begin
          if (write_exec && apply_hit) begin
            apply_state <= APPLY_WAIT;
            apply_wait <= WAIT_CYCLES;
          end
        end
        APPLY_WAIT: begin
          if (apply_wait == 5'd0 && now[7:0] == TOKEN_PHASE) begin
            apply_state <= APPLY_SENT;
            cfg_apply <= 1'b1;
          end
        end
        default: begin
          if (now[7:0] == DONE_PHASE) begin
            apply_state <= APPLY_IDLE;
            stamp_block <= now[43:8];
          end
        end
      endcase
    end
  end

  // Switch the control settings when the data of the apply boundary reaches
  // the stage that uses them. The staged values cannot change meanwhile
  // because writes wait while the apply is busy. The holdoff goes out
  // split as H - 16 = 16 * cycles + lanes, with the lanes as a thermometer
  // and the cycles also plus one, to keep arithmetic out of the select loop.
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_stage <= '0;
      trigger_enable <= 1'b0;
      holdoff_cycles <= HOLDOFF_MIN[15:4] - 1'b1;
      holdoff_wrap_cycles <= HOLDOFF_MIN[15:4];
      holdoff_lanes <= ~({LANES{1'b1}} << HOLDOFF_MIN[3:0]);
    end else begin
      sequence_stage[5:1] <= sequence_stage[4:0];
      if (apply_state == APPLY_SENT && now[7:0] == GATE_PHASE) begin
        sequence_stage[0] <= control_staged[1];
      end
      if (apply_state == APPLY_SENT && now[7:0] == SCAN_PHASE) begin
        trigger_enable <= control_staged[0];
      end
      if (apply_state == APPLY_SENT && now[7:0] == SELECT_PHASE) begin
        holdoff_cycles <= holdoff_staged[15:4] - 1'b1;
        holdoff_wrap_cycles <= holdoff_staged[15:4];
        holdoff_lanes <= ~({LANES{1'b1}} << holdoff_staged[3:0]);
      end
    end
  end

endmodule
