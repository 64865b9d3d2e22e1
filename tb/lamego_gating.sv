// Clock gating checks

`timescale 1ns/1ps

module lamego_gating (
  input logic clk
);
  import lamego_pkg::*;

  localparam int MAX_GATES = 4096;
  localparam int MAX_ROLES = 64;
  localparam int MAX_TAPS = 64;
  localparam int RING = 64;
  localparam int RESET_EDGES = 36;
  localparam int APPLY_PERIOD = 256;
  localparam int APPLY_LEAD = 40;
  localparam int PIPELINE = 26;
  localparam int NEVER = 1 << 30;
  localparam int CONTROL_REGION = LANES;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_APPLY = 16'h0003;
  localparam logic [3:0] FIELD_MODE = 4'd9;

  // The tile reset is high in at least the FLUSH_CYCLES cycles before cycle 0, and every gate
  // of a tile is enabled by it, so the edges that start cycles -31 to 0 must all reach the
  // gated registers.
  localparam int FIRST_EDGE = 1 - FLUSH_CYCLES;

  // The comparator registers hold the sample of cycle c in cycle c+20. The output select reads
  // the gain-free input beside y in cycle c+18, and the delay line takes it from the capture
  // register at the edge that starts c+2, so it must shift at every edge from c+2 to c+18.
  localparam int COMPARE_STAGE = 20;
  localparam int DELAY_FIRST = 2;
  localparam int DELAY_LAST = 18;

  // A write is in the pending copy of every tile 18 cycles after it executes, after a stream
  // register in the control region and one in each tile, so no later than 18 cycles after its
  // acknowledgement.
  localparam int STREAM_CYCLES = LANES + 2;

  // how each kind of gate is judged
  localparam int RULE_VALID = 0;
  localparam int RULE_CROSSING = 1;
  localparam int RULE_FIRE = 2;
  localparam int RULE_DELAY = 3;
  localparam int RULE_COMMAND = 4;
  localparam int RULE_WRITE = 5;
  localparam int RULE_READ = 6;
  localparam int RULE_STAGED = 7;
  localparam int RULE_WORD = 8;

  // gate groups of the figures
  localparam int GROUPS = 6;
  localparam int GROUP_SOURCE_B = 0;
  localparam int GROUP_INTERPOLATOR_A = 1;
  localparam int GROUP_INTERPOLATOR_B = 2;
  localparam int GROUP_DELAY = 3;
  localparam int GROUP_REGISTERS = 4;
  localparam int GROUP_WORD = 5;

  typedef struct packed {
    logic [SOURCES-1:0] highpass;
    logic               sequencing;
  } setting_t;

  string run_name;
  int    cycle = -1;
  bit    ready = 0;
  bit    active = 0;

  // clock gates, enrolled by their probes at time 0
  string gate_path [MAX_GATES];
  bit    seen [MAX_GATES];
  bit    seen_before [MAX_GATES];
  int    gate_role [MAX_GATES];
  int    gate_tile [MAX_GATES];
  int    gate_tap [MAX_GATES];
  int    gate_count = 0;
  int    tile_gates [$];
  int    top_gates [$];

  // comparator register taps, enrolled by their probes at time 0
  string tap_path [MAX_TAPS];
  bit    tap_fire [MAX_TAPS][RING];
  bit    tap_below [MAX_TAPS][RING];
  int    tap_count = 0;

  // what each kind of gate serves
  int          role_index [string];
  string       role_key [$];
  bit          role_source_b [$];
  bit          role_lane8 [$];
  bit          role_reset [$];
  logic [31:0] role_cycles [$];
  int          role_rule [$];
  int          role_source [$];
  int          role_groups [$];
  int          tile_roles = 0;

  // setting of the samples on sample_data, by cycle
  setting_t port_setting [RING];
  int       epoch_start = NEVER;
  setting_t in_force = '0;
  setting_t staged = '0;
  int       last_boundary = -1;
  int       apply_boundary [$];
  setting_t apply_value [$];
  bit       edge_live = 0;
  int       edge_epoch = NEVER;

  // Highpass may stand in a tile's pending copy from the raise of a write that sets it until
  // the stream has carried a later write that clears it.
  int highpass_until [SOURCES];
  bit highpass_pending [SOURCES][RING];

  // open register access
  int          raise_cycle = 0;
  bit          open_write = 0;
  bit          open_acknowledged = 0;
  logic [15:0] open_address = '0;
  logic [31:0] open_data = '0;

  // each access from its raise to the next raise, and the cycles in which a reset asserted
  int          access_raise [$];
  bit          access_write [$];
  logic [15:0] access_address [$];
  int          reset_cycles [$];
  bit          period_access = 0;
  int          period_raise = 0;
  bit          period_write = 0;
  logic [15:0] period_address = '0;
  int          period_pulses [MAX_GATES];

  // main reset as the control region sees it, by the edge that starts each cycle
  int fall_cycle = -1;
  bit top_reset [RING];
  bit trigger [RING];

  // run totals
  int     judged_cycles = 0;
  int     idle_cycles = 0;
  int     accesses_checked = 0;
  int     events_checked = 0;
  int     reset_edges = 0;
  longint group_possible [GROUPS];
  longint group_seen [GROUPS];

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, run %s)", message, cycle, run_name);
    $fatal(1, "BENCH FAIL");
  endtask

  // name the figure of a group
  function automatic string group_name(input int group);
    case (group)
      GROUP_SOURCE_B: return "source_b";
      GROUP_INTERPOLATOR_A: return "interpolator_a";
      GROUP_INTERPOLATOR_B: return "interpolator_b";
      GROUP_DELAY: return "delay_line";
      GROUP_REGISTERS: return "register_file";
      default: return "event_word";
    endcase
  endfunction

  // take a probe's instance path and give it its number
  function automatic int enroll(input string path);
    if (gate_count < MAX_GATES) begin
      gate_path[gate_count] = path;
    end
    gate_count = gate_count + 1;
    return gate_count < MAX_GATES ? gate_count - 1 : MAX_GATES - 1;
  endfunction

  // take a comparator tap's instance path and give it its number
  function automatic int enroll_tap(input string path);
    if (tap_count < MAX_TAPS) begin
      tap_path[tap_count] = path;
    end
    tap_count = tap_count + 1;
    return tap_count < MAX_TAPS ? tap_count - 1 : MAX_TAPS - 1;
  endfunction

  // Keep whether the sample in the comparator registers fires, and whether the value before it
  // lies below the threshold on the slope's side, which is num > 0.
  function automatic void take_tap(input int id, input bit fire, input bit falling,
                                   input logic [VALUE_W-1:0] threshold,
                                   input logic [VALUE_W-1:0] previous);
    int numerator;
    numerator = falling ? int'($signed(previous)) - int'($signed(threshold))
                        : int'($signed(threshold)) - int'($signed(previous));
    if (cycle >= 0) begin
      tap_fire[id][cycle % RING] = fire;
      tap_below[id][cycle % RING] = numerator > 0;
    end
  endfunction

  // first cycle of a mask
  function automatic int first_of(input logic [31:0] mask);
    for (int i = 0; i < 32; i++) begin
      if (mask[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // mark the cycles first to last
  function automatic logic [31:0] span(input int first, input int last);
    logic [31:0] mask = '0;
    for (int i = first; i <= last; i++) begin
      mask[i] = 1'b1;
    end
    return mask;
  endfunction

  // record one kind of gate
  task automatic add_role(input string key, input bit source_b, input bit lane8, input bit reset,
                          input logic [31:0] cycles, input int rule, input int groups,
                          input int source = 1);
    role_index[key] = role_key.size();
    role_key.push_back(key);
    role_source_b.push_back(source_b);
    role_lane8.push_back(lane8);
    role_reset.push_back(reset);
    role_cycles.push_back(cycles);
    role_rule.push_back(rule);
    role_source.push_back(source);
    role_groups.push_back(groups);
  endtask

  // List every gate of a tile with the cycles, counted from the sample's cycle on the port,
  // in which the registers behind it take the output of their edge. A stage gate serves all of
  // its registers and counts in no figure.
  task automatic add_roles();
    string lateral [4] = '{"stage1", "stage2", "stage4", "stage8"};
    string step [3] = '{"first", "second", "third"};
    int b = 1 << GROUP_SOURCE_B;
    int base;

    add_role("B gain_stage stage_gate", 1, 0, 1, span(2, 3), RULE_VALID, 0);
    add_role("B gain_stage compress_gate", 1, 0, 1, span(2, 2), RULE_VALID, b);
    add_role("B gain_stage result_gate", 1, 0, 1, span(3, 3), RULE_VALID, b);

    foreach (lateral[i]) begin
      base = 4 + 3 * i;
      add_role({"B ", lateral[i], " stage_gate"}, 1, 0, 1, span(base, base + 2), RULE_VALID, 0);
      add_role({"B ", lateral[i], " transport_gate"}, 1, 0, 1, span(base, base), RULE_VALID, b);
      add_role({"B ", lateral[i], " compress_gate"}, 1, 0, 1, span(base + 1, base + 1), RULE_VALID, b);
      add_role({"B ", lateral[i], " result_gate"}, 1, 0, 1, span(base + 2, base + 2), RULE_VALID, b);
      add_role({"B ", lateral[i], " hold_gate"}, 1, 1, 1, span(base, base), RULE_VALID, b);
      add_role({"A ", lateral[i], " hold_gate"}, 0, 1, 1, '0, RULE_VALID, 0);
    end

    add_role("B stage16 stage_gate", 1, 0, 1, span(16, 17), RULE_VALID, 0);
    add_role("B stage16 compress_gate", 1, 0, 1, span(16, 16), RULE_VALID, b);
    add_role("B stage16 result_gate", 1, 0, 1, span(17, 17), RULE_VALID, b);

    add_role("B recursion stage_gate", 1, 0, 1, span(17, 18), RULE_VALID, 0);
    add_role("B recursion compress_gate", 1, 0, 1, span(17, 17), RULE_VALID, b);
    add_role("B recursion result_gate", 1, 0, 1, span(18, 18), RULE_VALID, b);

    add_role("B output_select stage_gate", 1, 0, 1, span(19, 20), RULE_VALID, 0);
    add_role("B output_select select_gate", 1, 0, 1, span(19, 19), RULE_VALID, b);
    add_role("B output_select compare_gate", 1, 0, 1, span(20, 20), RULE_VALID, b);
    add_role("B output_select hold_gate", 1, 1, 1, span(20, 20), RULE_VALID, b);
    add_role("A output_select hold_gate", 0, 1, 1, '0, RULE_VALID, 0);

    // The step gates of source B clock only the zero and fire flags. In both sources the
    // division steps load only for a valid sample that fires from below its threshold, and the
    // result only for a valid sample that fires.
    add_role("B interpolator stage_gate", 1, 0, 1, span(21, 24), RULE_VALID, 0);
    foreach (step[i]) begin
      add_role({"B interpolator ", step[i], "_gate"}, 1, 0, 1, span(21 + i, 21 + i), RULE_VALID, b);
      add_role({"A interpolator ", step[i], "_load_gate"}, 0, 0, 1, span(21 + i, 21 + i), RULE_CROSSING,
               1 << GROUP_INTERPOLATOR_A, 0);
      add_role({"B interpolator ", step[i], "_load_gate"}, 1, 0, 1, span(21 + i, 21 + i), RULE_CROSSING,
               1 << GROUP_INTERPOLATOR_B, 1);
    end
    add_role("A interpolator result_gate", 0, 0, 1, span(24, 24), RULE_FIRE, 1 << GROUP_INTERPOLATOR_A, 0);
    add_role("B interpolator result_gate", 1, 0, 1, span(24, 24), RULE_FIRE, b | (1 << GROUP_INTERPOLATOR_B), 1);

    add_role("delay_gate", 0, 0, 1, span(DELAY_FIRST, DELAY_LAST), RULE_DELAY, 1 << GROUP_DELAY);

    // lane 8 registers lanes 0 to 7 of the results bus one cycle after the flags and q
    add_role("results hold_gate", 0, 1, 1, '0, RULE_VALID, 0);
    add_role("results flags_gate", 1, 1, 1, span(21, 21), RULE_VALID, b);
    add_role("results fraction_gate", 1, 1, 1, span(25, 25), RULE_VALID, b);
    tile_roles = role_key.size();

    // Source B's result registers in the control region are one stage from the first flags at
    // the right edge of tile 15 to the last q of lanes 0 to 7. It has no reset term.
    add_role("control", 1, 0, 0, span(21, PIPELINE), RULE_VALID, b);

    // register file and event word, judged against the accesses and events
    add_role("registers command_gate", 0, 0, 0, '0, RULE_COMMAND, 1 << GROUP_REGISTERS);
    add_role("registers write_gate", 0, 0, 1, '0, RULE_WRITE, 1 << GROUP_REGISTERS);
    add_role("registers read_gate", 0, 0, 1, '0, RULE_READ, 1 << GROUP_REGISTERS);
    for (int s = 0; s < SOURCES; s++) begin
      add_role({"registers ", s == 0 ? "A" : "B", " staged_gate"}, 0, 0, 1, '0, RULE_STAGED,
               1 << GROUP_REGISTERS, s);
    end
    add_role("event word_gate", 0, 0, 0, '0, RULE_WORD, 1 << GROUP_WORD);
  endtask

  // Find the tile, source, stage and gate of a probe's instance path, which reads the same in
  // the RTL and in a flattened netlist with escaped names.
  function automatic void place_of(input string path, output int tile, output string source,
                                   output string stage, output string gate);
    string parts [$];
    string part;
    bit control = 0;
    int start = 0;
    int open;

    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        parts.push_back(path.substr(start, i - 1));
        start = i + 1;
      end
    end

    tile = -1;
    source = "";
    stage = "";
    gate = "";
    foreach (parts[i]) begin
      part = parts[i];
      open = -1;
      for (int j = 0; j < part.len(); j++) begin
        if (part[j] == "[") begin
          open = j;
        end
      end
      if (part == "u_control") begin
        control = 1;
        tile = CONTROL_REGION;
      end else if (part == "gen_source[0]" || (control && part == "source[0]")) begin
        source = "A";
      end else if (part == "gen_source[1]" || (control && part == "source[1]")) begin
        source = "B";
      end else if (!control && open >= 4 && part[part.len() - 1] == "]"
                   && part.substr(open - 4, open - 1) == "tile") begin
        tile = part.substr(open + 1, part.len() - 2).atoi();
      end else if (part inside {"gain_stage", "stage1", "stage2", "stage4", "stage8", "stage16",
                                "recursion", "output_select", "interpolator", "results",
                                "u_results", "u_registers", "u_event"}) begin
        stage = part;
      end else if (part.len() > 5 && part.substr(part.len() - 5, part.len() - 1) == "_gate") begin
        gate = part;
      end
    end
  endfunction

  // name the kind of gate, or give "" for one the checks do not know
  function automatic string key_of(input string path, output int tile);
    string source;
    string stage;
    string gate;

    place_of(path, tile, source, stage, gate);
    if (tile == CONTROL_REGION) begin
      if (stage == "u_results" && source == "B" && gate == "u_clock_gate") begin
        return "control";
      end else if (stage == "u_registers" && gate == "staged_gate" && source != "") begin
        return {"registers ", source, " staged_gate"};
      end else if (stage == "u_registers" && gate inside {"command_gate", "write_gate", "read_gate"}) begin
        return {"registers ", gate};
      end else if (stage == "u_event" && gate == "word_gate") begin
        return "event word_gate";
      end
      return "";
    end else if (stage == "results") begin
      return {"results ", gate};
    end else if (stage == "" && source == "" && gate == "delay_gate") begin
      return gate;
    end else if (stage == "" || source == "") begin
      return "";
    end
    return {source, " ", stage, " ", gate};
  endfunction

  // name a gate the checks do not know once for all its copies
  function automatic string generic_path(input string path);
    string name = "";
    bit index = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        name = {name, "[*]"};
        index = 1;
      end else if (path[i] == "]") begin
        index = 0;
      end else if (!index) begin
        name = {name, path.substr(i, i)};
      end
    end
    return name;
  endfunction

  // Resolve the probes, and insist on every gate in a region whose gates are visible. A tile
  // or control region that runs as a netlist shows none and is left out.
  task automatic setup();
    string key;
    string source;
    string stage;
    string gate;
    int tile;
    int tap_of [LANES][SOURCES];
    bit visible [LANES + 1];
    bit present [LANES + 1][MAX_ROLES];
    int unknown [string];
    int tiles = 0;
    int checked = 0;

    ready = 1;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end

    // the sign-off testbench binds no probes, since it may not reach inside the design
    if (gate_count == 0) begin
      if ($test$plusargs("gating")) begin
        fail("+gating asks for the clock gating checks, but no probe is bound to a clock gate");
      end
      $display("gating: no clock gate probes in this testbench, clock gating not checked");
      return;
    end

    add_roles();
    if (gate_count > MAX_GATES) begin
      fail($sformatf("%0d clock gates, more than the %0d the checks hold", gate_count, MAX_GATES));
    end
    if (tap_count > MAX_TAPS) begin
      fail($sformatf("%0d comparator taps, more than the %0d the checks hold", tap_count, MAX_TAPS));
    end

    // match each tile's comparator registers to its source
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        tap_of[k][s] = -1;
      end
    end
    for (int id = 0; id < tap_count; id++) begin
      place_of(tap_path[id], tile, source, stage, gate);
      if (tile < 0 || tile >= LANES || stage != "output_select" || source == "") begin
        fail($sformatf("comparator tap %s is not in an output select of a tile", tap_path[id]));
      end
      tap_of[tile][source == "A" ? 0 : 1] = id;
    end

    for (int k = 0; k <= LANES; k++) begin
      visible[k] = 0;
      for (int r = 0; r < MAX_ROLES; r++) begin
        present[k][r] = 0;
      end
    end

    for (int id = 0; id < gate_count; id++) begin
      key = key_of(gate_path[id], tile);
      gate_tile[id] = tile;
      gate_role[id] = -1;
      gate_tap[id] = -1;
      seen_before[id] = 0;
      period_pulses[id] = 0;
      if (tile < 0 || tile > LANES) begin
        continue;
      end
      visible[tile] = 1;
      if (!role_index.exists(key) || (tile == CONTROL_REGION) != (role_index[key] >= tile_roles)) begin
        key = generic_path(gate_path[id]);
        unknown[key] = unknown.exists(key) ? unknown[key] + 1 : 1;
        continue;
      end
      gate_role[id] = role_index[key];
      present[tile][role_index[key]] = 1;
      if (role_rule[gate_role[id]] >= RULE_COMMAND) begin
        top_gates.push_back(id);
      end else begin
        tile_gates.push_back(id);
      end
      if (role_rule[gate_role[id]] inside {RULE_CROSSING, RULE_FIRE}) begin
        gate_tap[id] = tap_of[tile][role_source[gate_role[id]]];
        if (gate_tap[id] < 0) begin
          fail($sformatf("%s needs the comparator registers of source %s in tile %0d, and no tap is bound to them",
                         gate_path[id], role_source[gate_role[id]] == 0 ? "A" : "B", tile));
        end
      end
      checked = checked + 1;
    end

    foreach (unknown[path]) begin
      $display("gating: %s, %0d %s not known to the checks, left unchecked", path, unknown[path],
               unknown[path] == 1 ? "clock gate" : "clock gates");
    end

    for (int k = 0; k <= LANES; k++) begin
      if (!visible[k]) begin
        $display("gating: %s shows no clock gate and is left unchecked",
                 k == CONTROL_REGION ? "the control region" : $sformatf("tile %0d", k));
        continue;
      end
      tiles = tiles + (k < LANES);
      for (int r = 0; r < role_key.size(); r++) begin
        if ((k == CONTROL_REGION) == (r >= tile_roles) && !present[k][r]) begin
          fail($sformatf("no clock gate for '%s' in %s", role_key[r],
                         k == CONTROL_REGION ? "the control region" : $sformatf("tile %0d", k)));
        end
      end
    end
    if (tiles == 0) begin
      fail("no clock gate of a tile is visible");
    end
    $display("gating: %0d clock gates under check in %0d tiles%s, of %0d clock gate cells", checked, tiles,
             visible[CONTROL_REGION] ? " and the control region" : "", gate_count);
    active = 1;
  endtask

  // forget the setting at a main reset
  always @(negedge lamego_tb.rst_n) begin
    epoch_start = NEVER;
    in_force = '0;
    staged = '0;
    last_boundary = -1;
    apply_boundary.delete();
    apply_value.delete();
    fall_cycle = cycle;
    reset_cycles.push_back(cycle);

    // a write of highpass that is still held can execute after the reset
    for (int s = 0; s < SOURCES; s++) begin
      if (open_acknowledged || !(open_write && open_address == mode_address(s) && open_data[0])) begin
        highpass_until[s] = highpass_until[s] < cycle ? highpass_until[s] : cycle;
      end
    end
  end

  always @(negedge lamego_tb.reg_rst_n) begin
    reset_cycles.push_back(cycle);
  end

  // count cycle 0 from the release
  always @(posedge lamego_tb.rst_n) begin
    epoch_start = cycle + RESET_EDGES;
  end

  // address of a source's MODE register
  function automatic logic [15:0] mode_address(input int source);
    return 16'(16 * (source + 1)) | 16'(FIELD_MODE);
  endfunction

  // whether an address is one of a source's staged registers, of which MODE is the last
  function automatic bit source_register(input logic [15:0] address, input int source);
    return address[15:4] == 12'(source + 1) && address[3:0] <= FIELD_MODE;
  endfunction

  // note each access as it is raised
  always @(posedge lamego_tb.reg_req) begin
    raise_cycle = cycle;
    open_write = lamego_tb.reg_write;
    open_address = lamego_tb.reg_addr;
    open_data = lamego_tb.reg_wdata;
    open_acknowledged = 0;
    access_raise.push_back(raise_cycle);
    access_write.push_back(open_write);
    access_address.push_back(open_address);
    for (int s = 0; s < SOURCES; s++) begin
      if (open_write && open_address == mode_address(s) && open_data[0]) begin
        highpass_until[s] = NEVER;
      end
    end
  end

  // find the apply boundary of an APPLY executed in a cycle
  function automatic int boundary_after(input int executed);
    int from_start = executed - epoch_start + APPLY_LEAD;
    return epoch_start + (from_start + APPLY_PERIOD - 1) / APPLY_PERIOD * APPLY_PERIOD;
  endfunction

  // Take each write when it is acknowledged. An acknowledgement inside a main reset belongs to
  // an access executed before it, which the reset cleared.
  always @(posedge lamego_tb.reg_ack) begin
    int earliest;
    int first;
    int last;
    open_acknowledged = 1;
    if (lamego_tb.rst_n && epoch_start != NEVER && cycle >= epoch_start && open_write) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (open_address == mode_address(s)) begin
          staged.highpass[s] = open_data[0];
          if (!open_data[0] && highpass_until[s] == NEVER) begin
            highpass_until[s] = cycle + STREAM_CYCLES;
          end
        end
      end
      if (open_address == REG_CONTROL) begin
        staged.sequencing = open_data[1];
      end else if (open_address == REG_APPLY) begin
        // An APPLY executes after its request rises, and after the boundary of an earlier apply
        // because the port holds writes while that one is busy.
        earliest = raise_cycle + 1;
        earliest = earliest < epoch_start ? epoch_start : earliest;
        earliest = earliest <= last_boundary ? last_boundary + 1 : earliest;
        first = boundary_after(earliest);
        last = boundary_after(cycle);
        if (first != last) begin
          fail($sformatf("APPLY raised at cycle %0d and acknowledged now can take the boundary at cycle %0d or %0d",
                         raise_cycle, first, last));
        end
        if (first <= cycle) begin
          fail($sformatf("APPLY acknowledged after its boundary at cycle %0d", first));
        end
        apply_boundary.push_back(first);
        apply_value.push_back(staged);
        last_boundary = first;
      end
    end
  end

  // keep event_trigger for the event word
  always @(negedge clk) begin
    if (cycle >= 0) begin
      trigger[cycle % RING] = lamego_tb.event_trigger;
    end
  end

  // setting of the samples of one cycle, all off before the first
  function automatic setting_t setting_at(input int port_cycle);
    return port_cycle >= 0 ? port_setting[port_cycle % RING] : '0;
  endfunction

  // source B enable of the samples of one cycle
  function automatic bit enabled_at(input int port_cycle);
    return setting_at(port_cycle).sequencing;
  endfunction

  // whether a source reads a sample of one cycle: source A always, source B when enabled
  function automatic bit valid_at(input int source, input int port_cycle);
    return source == 0 || enabled_at(port_cycle);
  endfunction

  // Decide whether the delay line must shift at an edge, because a highpass output select will
  // read a sample that it moves, and whether it may, because a source has highpass written or
  // in force and, for source B, a valid sample is in the line.
  function automatic void delay_bounds(input int edge_cycle, output bit need, output bit allow);
    bit selected;
    bit in_line;
    need = 0;
    allow = 0;
    for (int s = 0; s < SOURCES; s++) begin
      selected = highpass_pending[s][(edge_cycle - 1) % RING];
      in_line = s == 0;
      for (int back = DELAY_FIRST; back <= DELAY_LAST; back++) begin
        need = need | (setting_at(edge_cycle - back).highpass[s] & valid_at(s, edge_cycle - back));
        in_line = in_line | enabled_at(edge_cycle - back);
      end
      for (int back = 1; back <= DELAY_LAST + 1; back++) begin
        selected = selected | setting_at(edge_cycle - back).highpass[s];
      end
      allow = allow | (selected & in_line);
    end
  endfunction

  // Judge the gated clock edges of the tiles that started one cycle, against the setting of
  // every sample that the registers behind each gate take at that edge.
  task automatic judge(input int edge_cycle);
    int     design_cycle = edge_cycle - edge_epoch;
    bit     flush = design_cycle <= 0;
    bit     idle = 1;
    bit     expect_role [$];
    bit     expected;
    bit     any;
    bit     delay_need;
    bit     delay_allow;
    int     r;
    int     k;
    int     port_cycle;
    int     slot;
    string  check;
    string  fault;
    string  crossing;

    // find whether source B is drained after the flush
    for (int back = 1; back <= PIPELINE; back++) begin
      idle = idle & !enabled_at(edge_cycle - back);
    end
    idle = idle && !flush;
    delay_bounds(edge_cycle, delay_need, delay_allow);

    // expect each kind of gate of the valid bits to pulse for any valid sample it serves, and in
    // the flush
    for (r = 0; r < role_key.size(); r++) begin
      any = 0;
      for (int back = 0; back < 32; back++) begin
        if (role_cycles[r][back]) begin
          any = any | enabled_at(edge_cycle - back);
        end
      end
      expect_role.push_back(!role_source_b[r] || (role_reset[r] && flush) || any);
    end

    // compare every gate, and count the edges of each group
    foreach (tile_gates[i]) begin
      int id = tile_gates[i];
      r = gate_role[id];
      k = gate_tile[id];
      check = "";
      fault = "";

      if (role_rule[r] inside {RULE_CROSSING, RULE_FIRE}) begin
        // The registers take the sample whose comparator registers stood one cycle before each
        // step's edge.
        port_cycle = edge_cycle - first_of(role_cycles[r]);
        slot = (port_cycle + COMPARE_STAGE) % RING;
        expected = flush || (valid_at(role_source[r], port_cycle) && tap_fire[gate_tap[id]][slot]
                             && (role_rule[r] == RULE_FIRE || tap_below[gate_tap[id]][slot]));
        crossing = role_rule[r] == RULE_FIRE ? "fires" : "fires from below its threshold";
        if (seen[id] != expected) begin
          check = "crossing gating";
          if (idle && seen[id] && role_source_b[r]) begin
            check = "source B off";
            fault = "pulses with sequencing off and source B drained";
          end else if (flush) begin
            fault = "stays off in the tile reset";
          end else if (seen[id]) begin
            fault = {"pulses with no valid sample in its registers that ", crossing};
          end else begin
            fault = {"stays off while its registers take a valid sample that ", crossing};
          end
        end
      end else if (role_rule[r] == RULE_DELAY) begin
        check = "delay line";
        if (flush && !seen[id]) begin
          fault = "stays off in the tile reset";
        end else if (!flush && delay_need && !seen[id]) begin
          fault = "stays off while a highpass output select will read a sample that it moves";
        end else if (!flush && !delay_allow && seen[id]) begin
          fault = "pulses with no source on highpass, written or in force, that has a valid sample in the line";
        end
      end else begin
        expected = expect_role[r] && !(role_lane8[r] && k != 8);
        if (seen[id] != expected) begin
          check = "valid gating";
          if (role_lane8[r] && k != 8) begin
            check = "lane 8 hold";
            fault = "pulses outside lane 8";
          end else if (role_lane8[r] && !role_source_b[r]) begin
            check = "lane 8 hold";
            fault = "stays off in lane 8";
          end else if (idle) begin
            check = "source B off";
            fault = "pulses with sequencing off and source B drained";
          end else if (seen[id]) begin
            fault = "pulses with no valid sample in its registers";
          end else if (flush) begin
            fault = "stays off in the tile reset";
          end else begin
            fault = "stays off while its registers take a valid sample";
          end
        end
      end
      if (fault != "") begin
        fail($sformatf("%s: %s at the edge that starts cycle %0d of the design %s", check, gate_path[id],
                       design_cycle, fault));
      end

      if (!flush && !(role_lane8[r] && k != 8)) begin
        count_edge(r, seen[id]);
      end
    end

    judged_cycles = judged_cycles + 1;
    idle_cycles = idle_cycles + idle;
  endtask

  // add one possible clock edge of a gate to each of its groups
  function automatic void count_edge(input int role, input bit pulsed);
    for (int g = 0; g < GROUPS; g++) begin
      if (role_groups[role][g]) begin
        group_possible[g] = group_possible[g] + 1;
        group_seen[g] = group_seen[g] + pulsed;
      end
    end
  endfunction

  // Check the pulses of the register file's gates in the access that ends here. Each access
  // is taken and executed once, or once more for every reset that met it, since a request
  // still held after a reset is executed again. Before the first access no gate may pulse.
  task automatic close_period(input int end_cycle);
    int r;
    int wanted;
    int resets = 0;
    string what;
    foreach (reset_cycles[i]) begin
      resets = resets + (reset_cycles[i] >= period_raise && reset_cycles[i] <= end_cycle);
    end
    foreach (top_gates[i]) begin
      int id = top_gates[i];
      r = gate_role[id];
      if (role_rule[r] == RULE_WORD) begin
        continue;
      end
      case (role_rule[r])
        RULE_COMMAND: wanted = period_access;
        RULE_WRITE: wanted = period_access && period_write;
        RULE_READ: wanted = period_access && !period_write;
        default: wanted = period_access && period_write && source_register(period_address, role_source[r]);
      endcase
      if (period_pulses[id] < wanted || period_pulses[id] > wanted * (1 + resets)) begin
        what = period_access ? $sformatf("the %s of %h raised at cycle %0d", period_write ? "write" : "read",
                                         period_address, period_raise)
                             : "the cycles before the first access";
        fail($sformatf("register file: %s pulses %0d times in %s, which needs %0d%s", gate_path[id],
                       period_pulses[id], what, wanted,
                       resets > 0 && wanted > 0 ? $sformatf(" to %0d after %0d resets", wanted * (1 + resets), resets) : ""));
      end
      period_pulses[id] = 0;
    end
    accesses_checked = accesses_checked + period_access;
  endtask

  // Judge the register file's and the event word's gates at the edge that started one cycle.
  // In the main reset the register file's gates with a reset term must pulse at every edge,
  // and the others may pulse only at the first, which still acts on the state before it.
  task automatic judge_top(input int edge_cycle);
    bit    in_reset = top_reset[edge_cycle % RING];
    bit    counted = !in_reset && edge_epoch != NEVER && edge_cycle > edge_epoch;
    int    r;

    // start each access after the edge of the cycle in which it was raised
    while (access_raise.size() > 0 && access_raise[0] < edge_cycle) begin
      close_period(access_raise[0]);
      period_access = 1;
      period_raise = access_raise.pop_front();
      period_write = access_write.pop_front();
      period_address = access_address.pop_front();
      while (reset_cycles.size() > 0 && reset_cycles[0] < period_raise) begin
        void'(reset_cycles.pop_front());
      end
    end

    foreach (top_gates[i]) begin
      int id = top_gates[i];
      r = gate_role[id];

      if (role_rule[r] == RULE_WORD) begin
        // The event word takes the event at the edge before the cycle of its event_trigger. At
        // a main reset the word can load an event that the reset then cuts.
        if (edge_cycle > 0 && seen_before[id] != trigger[edge_cycle % RING]
            && edge_cycle - 1 != fall_cycle && edge_cycle - 1 != fall_cycle + 1) begin
          fail($sformatf("event word: %s at the edge that starts cycle %0d %s", gate_path[id], edge_cycle - 1,
                         seen_before[id] ? "pulses with no event_trigger in the cycle after it"
                                         : "stays off before a cycle with event_trigger high"));
        end
        if (counted) begin
          count_edge(r, seen[id]);
          events_checked = events_checked + seen[id];
        end
        seen_before[id] = seen[id];
        continue;
      end

      if (in_reset && role_reset[r] && !seen[id]) begin
        fail($sformatf("register file: %s at the edge that starts cycle %0d stays off in the main reset",
                       gate_path[id], edge_cycle));
      end
      if (in_reset && !role_reset[r] && seen[id] && edge_cycle != fall_cycle + 1) begin
        fail($sformatf("register file: %s at the edge that starts cycle %0d pulses in the main reset",
                       gate_path[id], edge_cycle));
      end
      if (!in_reset || !role_reset[r]) begin
        period_pulses[id] = period_pulses[id] + seen[id];
      end
      if (counted) begin
        count_edge(r, seen[id]);
      end
    end
    reset_edges = reset_edges + in_reset;
  endtask

  always @(posedge clk) begin
    if (!ready) begin
      setup();
    end
    if (active && edge_live) begin
      judge(cycle);
    end
    if (active && cycle >= 0) begin
      judge_top(cycle);
    end

    // note what a tile's pending copy may hold at the end of this cycle
    if (cycle >= 0) begin
      for (int s = 0; s < SOURCES; s++) begin
        highpass_pending[s][cycle % RING] = cycle <= highpass_until[s];
      end
    end
    cycle = cycle + 1;

    // put each apply in force at its boundary
    if (lamego_tb.rst_n && epoch_start != NEVER && cycle >= epoch_start) begin
      while (apply_boundary.size() > 0 && apply_boundary[0] <= cycle) begin
        in_force = apply_value.pop_front();
        void'(apply_boundary.pop_front());
      end
      port_setting[cycle % RING] = in_force;
    end else begin
      port_setting[cycle % RING] = '0;
    end
    edge_live = lamego_tb.rst_n && epoch_start != NEVER && cycle - epoch_start >= FIRST_EDGE;
    edge_epoch = epoch_start;
    top_reset[cycle % RING] = !lamego_tb.rst_n || (epoch_start != NEVER && cycle <= epoch_start);
  end

  initial begin
    for (int s = 0; s < SOURCES; s++) begin
      highpass_until[s] = -1;
    end
  end

  // called by the testbench at the end of every run, before its verdict
  task automatic finish(input string test_name);
    longint removed;
    if (!active) begin
      return;
    end
    if (judged_cycles == 0) begin
      fail("no clock edge was checked");
    end
    close_period(cycle);
    $display("gating: %0d cycles checked, %0d of them with source B off, %0d of %0d clock edges of source B registers gated off",
             judged_cycles, idle_cycles, group_possible[GROUP_SOURCE_B] - group_seen[GROUP_SOURCE_B],
             group_possible[GROUP_SOURCE_B]);
    $display("gating: %0d register accesses, %0d events and %0d edges of the main reset checked at the register file and event word",
             accesses_checked, events_checked, reset_edges);
    for (int g = 1; g < GROUPS; g++) begin
      $display("gating: %s, %0d of %0d clock edges gated off", group_name(g), group_possible[g] - group_seen[g],
               group_possible[g]);
    end
    if (test_name == "workload") begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group_possible[g] == 0) begin
          fail($sformatf("no clock edge of the %s gates to measure", group_name(g)));
        end
        removed = group_possible[g] - group_seen[g];
        $display("FIGURE %s_edges_gated_pct %0.1f", group_name(g), 100.0 * real'(removed) / real'(group_possible[g]));
      end
    end
  endtask

endmodule
