// Lamego-TRIG top-level testbench

`timescale 1ns/1ps

module lamego_tb;
  import lamego_pkg::*;

  localparam int RECORDS = 16384;
  localparam int REG_PERIOD = 7;
  localparam int REG_PHASE = 3;
  localparam int RESET_EDGES = 36;
  localparam int FIFO_DEPTH = 16;
  localparam int MAIN_RESET_WINDOW = 3;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int PROGRESS_EVERY = 1000;
  localparam longint TIME_MASK = (longint'(1) << 48) - 1;

  // registers checked on the port alone
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_FIFO_LEVEL = 16'h0009;
  localparam logic [31:0] ID_VALUE = 32'h4C54_0002;

  // record kinds
  localparam logic [7:0] KIND_HEAD = 8'h01;
  localparam logic [7:0] KIND_CYCLE = 8'h02;
  localparam logic [7:0] KIND_EVENT = 8'h03;
  localparam logic [7:0] KIND_ACCESS = 8'h04;
  localparam logic [7:0] KIND_RESET = 8'h05;
  localparam logic [7:0] KIND_END = 8'hFF;

  // access flags
  localparam int F_WRITE = 0;
  localparam int F_LINGER = 1;
  localparam int F_CHECK = 2;
  localparam int F_RANGE = 3;
  localparam int F_ALT = 4;
  localparam int F_USE_LAST = 5;
  localparam int F_HELD = 6;
  localparam int F_STEP16 = 7;

  // ports
  logic clk;
  logic rst_n;
  logic [LANES*SAMPLE_W-1:0] sample_data;
  logic event_valid;
  logic [63:0] event_data;
  logic event_trigger;
  logic event_ready;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [CHAINS:0] scan_in;
  logic [CHAINS:0] scan_out;

  lamego_gating gating (
    .clk(clk)
  );

  lamego_trig dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_data(sample_data),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_trigger(event_trigger),
    .event_ready(event_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection and vectors
  string test_name;
  string case_dir;
  string case_path;
  real period_ns;
  int period_ps;
  logic [255:0] vectors [RECORDS];
  int cycles;
  int event_count;
  int access_count;
  int reset_count;
  int final_drops;
  longint time_base;
  int event_base;
  int access_base;
  int reset_base;

  // shared state
  bit trace_port = 0;
  int cycle = -1;
  bit loaded = 0;
  bit finished = 0;
  int epoch_start = RECORDS * 4;
  int main_resets = 0;
  int main_fall_cycle = -1;
  bit main_asserted = 1;
  int main_fall_edges = 0;
  int reg_fall_edges = 0;
  bit counters_preset = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, run %s)", message, cycle, test_name);
    $fatal(1, "BENCH FAIL");
  endtask

  // load the run
  initial begin : load
    logic [255:0] head;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sample_data = '0;
    event_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    trace_port = $test$plusargs("trace_port");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.711;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    case_path = {case_dir, "/", test_name, ".hex"};
    $readmemh(case_path, vectors);
    head = vectors[0];
    if ($isunknown(head) || head[7:0] != KIND_HEAD)
      fail($sformatf("no vectors in %s", case_path));
    cycles = int'(head[39:8]);
    event_count = int'(head[71:40]);
    access_count = int'(head[103:72]);
    reset_count = int'(head[135:104]);
    final_drops = int'(head[167:136]);
    time_base = longint'(head[243:200]);
    event_base = 1 + cycles;
    access_base = event_base + event_count;
    reset_base = access_base + access_count;
    if (reset_base + reset_count >= RECORDS || vectors[reset_base + reset_count][7:0] != KIND_END)
      fail($sformatf("vector file %s is cut short", case_path));
    $display("run %s: %0d cycles, %0d events, %0d register accesses, %0d reset edges, clk %0d ps",
             test_name, cycles, event_count, access_count, reset_count, period_ps);
    if (time_base != 0)
      $display("run %s: cycle counters at %0h in cycle 0", test_name, time_base);
    loaded = 1;
  end

  // clocks: reg_clk is 7 clk periods, with both edges half a clk period from the clk rising edges
  initial begin : clocks
    int phase;
    int high_ps;
    clk = 1'b0;
    reg_clk = 1'b0;
    wait (loaded);
    high_ps = period_ps / 2;
    phase = 0;
    #(period_ps / 1000.0);
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      if (phase == 0)
        reg_clk = 1'b1;
      else if (phase == REG_PHASE)
        reg_clk = 1'b0;
      phase = (phase + 1) % REG_PERIOD;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // watchdog
  initial begin : watchdog
    wait (loaded);
    #((cycles + 2000) * (period_ps / 1000.0));
    fail("watchdog: the run did not finish");
  end

  // count register clock edges since each reset fell
  always @(posedge reg_clk) begin
    main_fall_edges = main_fall_edges + 1;
    reg_fall_edges = reg_fall_edges + 1;
  end

  // main reset, a quarter period after the rising edge of its cycle
  initial begin : main_reset
    int index;
    logic [255:0] entry;
    wait (loaded);
    index = 0;
    forever begin
      @(posedge clk);
      #(period_ps / 4000.0);
      while (index < reset_count) begin
        entry = vectors[reset_base + index];
        if (int'(entry[39:8]) > cycle)
          break;
        if (entry[44] == 1'b0) begin
          if (int'(entry[39:8]) != cycle)
            fail("main reset record out of order");
          rst_n = entry[40];
          if (entry[40]) begin
            main_asserted = 0;
            epoch_start = cycle + RESET_EDGES;
            $display("cycle %0d: rst_n released, cycle 0 starts at %0d", cycle, epoch_start);
          end else begin
            main_asserted = 1;
            main_resets = main_resets + 1;
            time_base = 0;
            main_fall_cycle = cycle;
            main_fall_edges = 0;
            epoch_start = RECORDS * 4;
            $display("cycle %0d: rst_n asserted", cycle);
          end
        end
        index = index + 1;
      end
    end
  end

  function automatic bit main_in_reset();
    return main_asserted || cycle < epoch_start;
  endfunction

  // event checks and sample drive, at the falling edge of clk
  logic [63:0] queue [$];
  int queue_cycle [$];
  int next_event = 0;
  int count_before = 0;
  bit pop_pending = 0;
  bit last_valid = 0;
  bit last_ready = 0;
  logic [63:0] last_data;
  int drops = 0;
  int events_seen = 0;
  int events_checked = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  longint first_firing = -1;
  longint last_firing = -1;
  int first_trigger = -1;
  int last_trigger = -1;
  int host_index = 0;
  int host_state = 0;
  bit dropped_since_level = 0;
  int level_reads [FIFO_DEPTH + 1];
  int full_reads_after_drop = 0;

  // firing sample of an event, counted from cycle 0 of its epoch
  function automatic longint firing_sample(input logic [63:0] word);
    return (longint'(word[47:0]) + longint'(word[55]) - 16 * time_base) & TIME_MASK;
  endfunction

  function automatic string describe(input logic [255:0] entry);
    logic [63:0] word;
    string fields;
    string view;
    word = entry[103:40];
    fields = $sformatf("timestamp %0d fraction %0d source %0d before %0d number %0d", word[47:0],
                       word[53:48], word[54], word[55], word[63:56]);
    view = $sformatf("f[n-1] %0d, f[n] %0d, high %0d, low %0d, q %0d, mode %0d",
                     $signed(entry[127:112]), $signed(entry[143:128]), $signed(entry[159:144]),
                     $signed(entry[175:160]), entry[183:176], entry[185:184]);
    return {fields, " (model: ", view, ")"};
  endfunction

  task automatic check_events();
    logic [255:0] entry;
    bit expected;
    bit full;
    logic [63:0] word;
    longint firing;
    int latency;

    // hold off checks while the main reset takes hold
    if (cycle < 2 || cycle == main_fall_cycle)
      return;
    if (cycle == main_fall_cycle + 1) begin
      queue.delete();
      queue_cycle.delete();
      count_before = 0;
      pop_pending = 0;
      last_valid = 0;
      drops = 0;
      dropped_since_level = 0;
    end
    if ($isunknown(event_valid) || $isunknown(event_trigger))
      fail($sformatf("event_valid %b or event_trigger %b unknown", event_valid, event_trigger));

    // event_trigger exactly in the cycles the model gives
    expected = 0;
    if (next_event < event_count) begin
      entry = vectors[event_base + next_event];
      expected = int'(entry[39:8]) == cycle;
      if (int'(entry[39:8]) < cycle)
        fail($sformatf("event %0d of the model was due at cycle %0d", next_event, entry[39:8]));
    end
    if (event_trigger !== expected) begin
      if (expected)
        fail($sformatf("event_trigger low, model event %s", describe(entry)));
      fail("event_trigger high with no event in the model");
    end

    // queue model: full is judged on the entries held before this edge
    full = count_before == FIFO_DEPTH;
    if (pop_pending) begin
      void'(queue.pop_front());
      void'(queue_cycle.pop_front());
    end
    if (expected) begin
      word = entry[103:40];
      firing = firing_sample(word);
      latency = cycle - epoch_start - int'(firing / 16);
      if (latency != LATENCY)
        fail($sformatf("event_trigger %0d cycles after the firing sample, %s", latency,
                       describe(entry)));
      if (full != entry[104])
        fail($sformatf("model %s the event but the queue holds %0d entries",
                       entry[104] ? "drops" : "keeps", count_before));
      if (full) begin
        drops = drops + 1;
        dropped_since_level = 1;
      end else begin
        queue.push_back(word);
        queue_cycle.push_back(cycle);
      end
      events_seen = events_seen + 1;
      next_event = next_event + 1;
    end

    // valid, data and the hold rule
    if (event_valid !== (queue.size() > 0))
      fail($sformatf("event_valid %b with %0d events queued", event_valid, queue.size()));
    if (last_valid && !last_ready && !event_valid)
      fail("event_valid fell while event_ready was low");
    if (event_valid) begin
      if ($isunknown(event_data))
        fail($sformatf("event_data unknown (%h)", event_data));
      if (last_valid && !last_ready && event_data !== last_data)
        fail($sformatf("event_data changed from %h to %h while event_ready was low", last_data,
                       event_data));
      if (event_data !== queue[0]) begin
        for (int k = 0; k < event_count; k++)
          if (vectors[event_base + k][103:40] == queue[0])
            entry = vectors[event_base + k];
        fail($sformatf("event_data %h (timestamp %0d fraction %0d source %0d before %0d number %0d), model %h: %s",
                       event_data, event_data[47:0], event_data[53:48], event_data[54],
                       event_data[55], event_data[63:56], queue[0], describe(entry)));
      end
    end

    // sample drive for this cycle
    entry = vectors[1 + cycle];
    sample_data = entry[135:8];
    event_ready = entry[136];

    if (event_valid && event_ready) begin
      firing = firing_sample(event_data);
      latency = queue_cycle[0] - epoch_start - int'(firing / 16);
      latency_min = latency < latency_min ? latency : latency_min;
      latency_max = latency > latency_max ? latency : latency_max;
      if (first_firing < 0) begin
        first_firing = firing;
        first_trigger = queue_cycle[0];
      end
      if (queue_cycle[0] >= first_trigger) begin
        last_firing = firing;
        last_trigger = queue_cycle[0];
      end
      events_checked = events_checked + 1;
    end
    pop_pending = event_valid && event_ready;
    count_before = queue.size();
    last_valid = event_valid;
    last_ready = event_ready;
    last_data = event_data;
  endtask

  initial begin : main_domain
    logic [255:0] entry;
    wait (loaded);
    forever begin
      @(negedge clk);
      if (cycle >= cycles) begin
        finish_run();
        break;
      end
      // A run whose counters start elsewhere than 0 needs them loaded, which this bench cannot do.
      if (cycle == epoch_start + 1 && main_resets == 0 && time_base != 0 && !counters_preset)
        fail("the cycle counters were not loaded in cycle 0; run this case in the timestamp bench");
      if (cycle < 2) begin
        entry = vectors[1 + cycle];
        sample_data = entry[135:8];
        event_ready = entry[136];
      end else
        check_events();
      if (cycle > 0 && cycle % PROGRESS_EVERY == 0)
        $display("cycle %0d: %0d events made, %0d delivered, %0d register accesses done", cycle,
                 events_seen, events_checked, host_index);
    end
  end

  // register port host, at the falling edge of reg_clk
  bit ack_seen = 0;
  bit last_ack = 0;
  bit alt_last = 0;
  int raise_resets = 0;
  bit raised_in_reset = 0;
  int reg_resets_at_raise = 0;
  int reg_resets = 0;
  int reset_index = 0;
  logic [255:0] access;
  logic [31:0] read_data;

  task automatic apply_reg_resets();
    logic [255:0] entry;
    while (reset_index < reset_count) begin
      entry = vectors[reset_base + reset_index];
      if (int'(entry[39:8]) > cycle)
        break;
      if (entry[44] == 1'b1) begin
        if (int'(entry[39:8]) != cycle)
          fail("register port reset record out of order or off the drive phase");
        reg_rst_n = entry[40];
        if (!entry[40]) begin
          reg_fall_edges = 0;
          reg_resets = reg_resets + 1;
          $display("cycle %0d: reg_rst_n asserted", cycle);
        end else
          $display("cycle %0d: reg_rst_n released", cycle);
      end
      reset_index = reset_index + 1;
    end
  endtask

  // FIFO_LEVEL: empty in bit 8 and full in bit 9 must agree with the level in bits 4:0
  task automatic check_level(input logic [31:0] value);
    int level;
    level = int'(value[4:0]);
    if (level > FIFO_DEPTH)
      fail($sformatf("FIFO_LEVEL reads %h, a level over %0d", value, FIFO_DEPTH));
    if (value[8] != (level == 0))
      fail($sformatf("FIFO_LEVEL reads %h, empty %b at level %0d", value, value[8], level));
    if (value[9] != (level == FIFO_DEPTH))
      fail($sformatf("FIFO_LEVEL reads %h, full %b at level %0d", value, value[9], level));
    if (value[31:10] != '0 || value[7:5] != '0)
      fail($sformatf("FIFO_LEVEL reads %h, with bits set outside the level and flags", value));
    level_reads[level] = level_reads[level] + 1;
    if (level == FIFO_DEPTH && dropped_since_level)
      full_reads_after_drop = full_reads_after_drop + 1;
    dropped_since_level = 0;
  endtask

  task automatic check_read(input bit after_reset);
    logic [31:0] expect_value;
    logic [31:0] mask;
    if (access[72 + F_WRITE]) begin
      if (access[72 + F_ALT])
        alt_last = !after_reset;
      return;
    end
    if ($isunknown(reg_rdata))
      fail($sformatf("reg_rdata unknown (%h) for a read of %h", reg_rdata, access[95:80]));
    if (access[95:80] == REG_ID && reg_rdata !== ID_VALUE)
      fail($sformatf("ID reads %h, not %h", reg_rdata, ID_VALUE));
    if (access[95:80] == REG_FIFO_LEVEL)
      check_level(reg_rdata);
    expect_value = access[159:128];
    mask = access[191:160];
    if ((access[72 + F_ALT] && !after_reset) || (access[72 + F_USE_LAST] && alt_last))
      expect_value = access[223:192];
    if (access[72 + F_CHECK] && (reg_rdata & mask) !== (expect_value & mask))
      fail($sformatf("read of %h gave %h, model %h", access[95:80], reg_rdata, expect_value));
    if (access[72 + F_RANGE] && (reg_rdata < access[159:128] || reg_rdata > access[191:160]))
      fail($sformatf("read of %h gave %0d, model %0d to %0d", access[95:80], reg_rdata,
                     access[159:128], access[191:160]));
    if (access[72 + F_STEP16] && reg_rdata[3:0] != 4'd0)
      fail($sformatf("read of %h gave %0d, not a multiple of 16", access[95:80], reg_rdata));
  endtask

  task automatic host_step();
    bit ack;
    bit rise;
    bit fall;
    bit after_reset;
    apply_reg_resets();
    if (cycle < 3 * REG_PERIOD)
      return;
    if ($isunknown(reg_ack))
      fail("reg_ack unknown");
    ack = reg_ack;
    rise = ack && !last_ack;
    fall = !ack && last_ack;
    last_ack = ack;

    // no acknowledgement while either domain is in reset
    if (ack && !reg_rst_n && reg_fall_edges >= 1)
      fail("reg_ack high while reg_rst_n is asserted");
    if (ack && main_in_reset() && main_resets > 0 && main_fall_edges >= MAIN_RESET_WINDOW)
      fail("reg_ack high while the main domain is in reset");
    if (ack && main_in_reset() && main_resets == 0)
      fail("reg_ack high before the first main reset ended");

    // handshake order
    if (rise && !reg_req)
      fail("reg_ack rose with no request");
    if (rise && ack_seen)
      fail($sformatf("second acknowledgement for the access to %h", reg_addr));
    if (fall && reg_req && main_resets == raise_resets && reg_resets == reg_resets_at_raise)
      fail("reg_ack fell before reg_req");

    // waiting for the acknowledgement
    if (host_state == 1) begin
      if (rise) begin
        ack_seen = 1;
        if (access[72 + F_HELD] && cycle < int'(access[71:40]))
          fail($sformatf("held write to %h acknowledged at cycle %0d, before busy could clear",
                         access[95:80], cycle));
        after_reset = (main_resets > raise_resets || raised_in_reset) && !main_in_reset();
        if (trace_port)
          $display("cycle %0d: access %0d %s %h acknowledged, raised at %0d, data %h", cycle,
                   host_index, access[72 + F_WRITE] ? "write" : "read", access[95:80],
                   access[39:8], reg_rdata);
        check_read(after_reset);
        read_data = reg_rdata;
        if (access[72 + F_LINGER])
          host_state = 3;
        else begin
          reg_req = 1'b0;
          host_state = 2;
        end
      end else if (cycle > int'(access[39:8]) + ACCESS_TIMEOUT && !main_in_reset() && reg_rst_n
                   && main_resets == raise_resets && reg_resets == reg_resets_at_raise)
        fail($sformatf("no acknowledgement for the access to %h raised at cycle %0d",
                       access[95:80], access[39:8]));
    end

    // waiting for the acknowledgement to fall, read data held
    if (host_state >= 2 && ack && !access[72 + F_WRITE] && reg_rdata !== read_data)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", read_data,
                     reg_rdata));
    if (host_state == 2 && !ack) begin
      if (trace_port)
        $display("cycle %0d: access %0d done", cycle, host_index);
      host_index = host_index + 1;
      host_state = 0;
    end

    // A slow host keeps the request up after its acknowledgement until the cycle in bits
    // 255:224. A second acknowledgement in that time fails above.
    if (host_state == 3 && cycle >= int'(access[255:224])) begin
      reg_req = 1'b0;
      host_state = 2;
    end

    // raise the next access at exactly its scheduled cycle
    if (host_state == 0 && host_index < access_count) begin
      access = vectors[access_base + host_index];
      if (int'(access[39:8]) < cycle)
        fail($sformatf("access %0d to %h was due at cycle %0d, the port was still busy",
                       host_index, access[95:80], access[39:8]));
      if (int'(access[39:8]) == cycle) begin
        reg_write = access[72 + F_WRITE];
        reg_addr = access[95:80];
        reg_wdata = access[72 + F_WRITE] ? access[127:96] : 32'h0;
        reg_req = 1'b1;
        ack_seen = 0;
        raise_resets = main_resets;
        raised_in_reset = main_in_reset();
        reg_resets_at_raise = reg_resets;
        host_state = 1;
      end
    end
    if (host_state == 2 && ack && cycle > int'(access[39:8]) + 2 * ACCESS_TIMEOUT)
      fail($sformatf("reg_ack stayed high after the access to %h", access[95:80]));
  endtask

  initial begin : register_port
    wait (loaded);
    forever begin
      @(negedge reg_clk);
      if (finished)
        break;
      host_step();
    end
  end

  // end of the run
  task automatic finish_run();
    finished = 1;
    if (next_event != event_count)
      fail($sformatf("%0d of %0d model events were not seen", event_count - next_event,
                     event_count));
    if (host_index != access_count || host_state != 0)
      fail($sformatf("%0d of %0d register accesses done", host_index, access_count));
    if (drops != final_drops)
      fail($sformatf("%0d events dropped, model %0d", drops, final_drops));
    if (events_checked > 0 && (latency_min != LATENCY || latency_max != LATENCY))
      fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));

    // The backpressure run must read the flags at both ends of the FIFO and at a drop.
    if (test_name == "backpressure") begin
      foreach (level_reads[level])
        if ((level <= 1 || level >= FIFO_DEPTH - 1) && level_reads[level] == 0)
          fail($sformatf("no FIFO_LEVEL read with %0d events stored", level));
      if (full_reads_after_drop == 0)
        fail("no FIFO_LEVEL read with 16 events stored after a drop");
      $display("run %s: FIFO_LEVEL read %0d, %0d, %0d and %0d times with 0, 1, 15 and 16 events, %0d after a drop",
               test_name, level_reads[0], level_reads[1], level_reads[FIFO_DEPTH - 1],
               level_reads[FIFO_DEPTH], full_reads_after_drop);
    end
    $display("run %s: %0d events made, %0d delivered and compared, %0d dropped, %0d register accesses",
             test_name, events_seen, events_checked, drops, host_index);
    $display("FIGURE cycles %0d", cycles);
    if (test_name == "workload") begin
      if (last_trigger <= first_trigger)
        fail("too few events to measure throughput");
      $display("FIGURE samples_per_cycle %0d",
               int'(((last_firing / 16) - (first_firing / 16)) * 16 / (last_trigger - first_trigger)));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    gating.finish(test_name);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
