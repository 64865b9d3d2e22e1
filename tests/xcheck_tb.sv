// Four-state reset check bench

`timescale 1ns/1ps

module xcheck_tb;
  import lamego_pkg::*;

  localparam real CLK_PERIOD = 0.711;
  localparam real REG_PERIOD = 5.0;
  localparam int RELEASE_EDGES = 36;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int TAIL_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  // ID, CONTROL, HOLDOFF, stamps, time, drops, level and A_HIGH
  localparam logic [15:0] READ_ADDRESSES [10] = '{16'h0000, 16'h0001, 16'h0002, 16'h0004, 16'h0005,
                                                  16'h0006, 16'h0007, 16'h0008, 16'h0009, 16'h0017};

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [LANES*SAMPLE_W-1:0] sample_data = '0;
  logic                      event_valid;
  logic [63:0]               event_data;
  logic                      event_trigger;
  logic                      event_ready = 1'b1;
  logic                      reg_clk = 1'b0;
  logic                      reg_rst_n = 1'b0;
  logic                      reg_req = 1'b0;
  logic                      reg_write = 1'b0;
  logic [15:0]               reg_addr = '0;
  logic [31:0]               reg_wdata = '0;
  logic                      reg_ack;
  logic [31:0]               reg_rdata;
  logic [CHAINS:0]           scan_out;

  int edges_after_release = -1;
  int cycle = -RELEASE_EDGES;
  int checked_cycles = 0;
  int unknown_count = 0;
  int events = 0;
  int triggers = 0;
  int reads = 0;
  logic [31:0] read_value;

  lamego_trig dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_data   (sample_data),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_trigger (event_trigger),
    .event_ready   (event_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Run both clocks, the register clock unrelated to the main clock as in
  // the chip
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PERIOD * 0.3);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  task automatic report_unknown(input string what);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT)
      $display("xcheck: cycle %0d: %s", cycle, what);
  endtask

  // Count edges from the release of rst_n, which makes cycle 0 the 36th
  always @(posedge clk) begin
    if (edges_after_release >= 0) begin
      edges_after_release++;
      cycle = edges_after_release - RELEASE_EDGES;
    end
  end

  // Check the main clock outputs in the middle of every cycle from cycle 0
  always @(negedge clk) begin
    if (edges_after_release >= RELEASE_EDGES) begin
      checked_cycles++;
      if ($isunknown(event_valid))
        report_unknown("event_valid is unknown");
      if ($isunknown(event_trigger))
        report_unknown("event_trigger is unknown");
      if (event_valid === 1'b1 && $isunknown(event_data))
        report_unknown($sformatf("event_data is unknown while event_valid is high (%h)", event_data));
      if (event_valid === 1'b1 && event_ready)
        events++;
      if (event_trigger === 1'b1)
        triggers++;
    end
  end

  // Check the register port outputs in the middle of every register clock cycle
  always @(negedge reg_clk) begin
    if (edges_after_release >= RELEASE_EDGES) begin
      if ($isunknown(reg_ack))
        report_unknown("reg_ack is unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report_unknown($sformatf("reg_rdata is unknown while reg_ack is high (%h)", reg_rdata));
    end
  end

  // Drive a square wave of 128 samples with a little noise, so that source A
  // crosses both thresholds every eight cycles
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      int sample;
      int level;
      sample = (cycle + RELEASE_EDGES) * LANES + lane;
      level = ((sample / 64) % 2) ? 60 : -60;
      sample_data[lane*SAMPLE_W +: SAMPLE_W] <= SAMPLE_W'(level + int'($urandom_range(6)) - 3);
    end
    event_ready <= ($urandom_range(3) != 0);
  end

  // Make one register access as the host, at the falling edge of reg_clk
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT)
        $fatal(1, "xcheck: no acknowledgement of address %h", address);
    end while (reg_ack !== 1'b1);
    read_value = reg_rdata;
    if (!write)
      reads++;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // Write one source's filter: pole 0.98, gain 1 - p and coefficients p^k
  task automatic write_source(input logic [15:0] base);
    logic [11:0] coefficients [7] = '{12'd82, 12'd4014, 12'd3934, 12'd3778, 12'd3485, 12'd2965, 12'd2146};
    for (int index = 0; index < 7; index++)
      access(1'b1, base + 16'(index), {20'b0, coefficients[index]});
    access(1'b1, base + 16'h7, 32'h0000_0F00);
    access(1'b1, base + 16'h8, 32'h0000_F100);
    access(1'b1, base + 16'h9, 32'h0);
  endtask

  // Wait for an apply to finish, reading its busy bit
  task automatic wait_apply();
    do access(1'b0, 16'h0003, 32'h0); while (read_value[0] !== 1'b0);
  endtask

  task automatic read_registers();
    foreach (READ_ADDRESSES[index])
      access(1'b0, READ_ADDRESSES[index], 32'h0);
  endtask

  initial begin
    // Hold both resets, then release reg_rst_n and, a quarter period after
    // a rising edge, rst_n
    $display("xcheck: resets asserted");
    repeat (4) @(posedge reg_clk);
    #(REG_PERIOD * 0.25) reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.25) rst_n = 1'b1;
    edges_after_release = 0;
    $display("xcheck: rst_n released, cycle 0 starts at the %0dth edge", RELEASE_EDGES);
    wait (edges_after_release >= RELEASE_EDGES);

    // Read the register map in the first cycles after the flush
    read_registers();

    // Trigger on source A alone
    $display("xcheck: cycle %0d: configuring source A", cycle);
    write_source(16'h0010);
    access(1'b1, 16'h0002, 32'd16);
    access(1'b1, 16'h0001, 32'h1);
    access(1'b1, 16'h0003, 32'h1);
    wait_apply();
    $display("xcheck: cycle %0d: source A applied", cycle);
    repeat (TAIL_CYCLES) @(posedge clk);

    // Turn on sequencing, which enables source B
    $display("xcheck: cycle %0d: configuring source B and sequencing", cycle);
    write_source(16'h0020);
    access(1'b1, 16'h0001, 32'h3);
    access(1'b1, 16'h0003, 32'h1);
    wait_apply();
    $display("xcheck: cycle %0d: sequencing applied", cycle);
    repeat (TAIL_CYCLES) @(posedge clk);
    read_registers();

    $display("xcheck: %0d cycles checked, %0d events taken, %0d triggers, %0d reads, %0d unknown outputs",
             checked_cycles, events, triggers, reads, unknown_count);
    if (unknown_count > 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs after the flush", unknown_count);
      $error("unknown control outputs");
    end else if (events == 0 || triggers == 0 || reads == 0) begin
      $display("XCHECK FAIL: the run made no event or read, so the outputs were not exercised");
      $error("no traffic");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CLK_PERIOD * 20000);
    $fatal(1, "xcheck: watchdog, the run did not finish");
  end

endmodule
