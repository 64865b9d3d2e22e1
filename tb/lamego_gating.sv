// Clock gating checks

`timescale 1ns/1ps

module lamego_gating (
  input logic clk
);
  import lamego_pkg::*;

  localparam int MAX_GATES = 4096;
  localparam int MAX_ROLES = 64;
  localparam int RING = 64;
  localparam int RESET_EDGES = 36;
  localparam int APPLY_PERIOD = 256;
  localparam int APPLY_LEAD = 40;
  localparam int PIPELINE = 26;
  localparam int NEVER = 1 << 30;
  localparam int CONTROL_REGION = LANES;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_APPLY = 16'h0003;

  // The tile reset is high in at least the FLUSH_CYCLES cycles before cycle 0, and every gate
  // of a tile is enabled by it, so the edges that start cycles -31 to 0 must all reach the
  // gated registers.
  localparam int FIRST_EDGE = 1 - FLUSH_CYCLES;

  string run_name;
  int    cycle = -1;
  bit    ready = 0;
  bit    active = 0;

  // clock gates, enrolled by their probes at time 0
  string gate_path [MAX_GATES];
  bit    seen [MAX_GATES];
  int    gate_role [MAX_GATES];
  int    gate_tile [MAX_GATES];
  int    gate_count = 0;

  // what each kind of gate serves
  int          role_index [string];
  string       role_key [$];
  bit          role_source_b [$];
  bit          role_lane8 [$];
  bit          role_leaf [$];
  bit          role_reset [$];
  logic [31:0] role_cycles [$];
  int          tile_roles = 0;

  // source B enable of the samples on sample_data, by cycle
  bit  port_enable [RING];
  int  epoch_start = NEVER;
  bit  in_force = 0;
  bit  staged = 0;
  int  last_boundary = -1;
  int  apply_boundary [$];
  bit  apply_value [$];
  bit  edge_live = 0;
  int  edge_epoch = NEVER;

  // open register access
  int          raise_cycle = 0;
  bit          open_write = 0;
  logic [15:0] open_address = '0;
  logic [31:0] open_data = '0;

  // run totals
  int     judged_cycles = 0;
  int     idle_cycles = 0;
  longint b_edges_possible = 0;
  longint b_edges_seen = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, run %s)", message, cycle, run_name);
    $fatal(1, "BENCH FAIL");
  endtask

  // take a probe's instance path and give it its number
  function automatic int enroll(input string path);
    if (gate_count < MAX_GATES) begin
      gate_path[gate_count] = path;
    end
    gate_count = gate_count + 1;
    return gate_count < MAX_GATES ? gate_count - 1 : MAX_GATES - 1;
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
  task automatic add_role(input string key, input bit source_b, input bit lane8, input bit leaf,
                          input bit reset, input logic [31:0] cycles);
    role_index[key] = role_key.size();
    role_key.push_back(key);
    role_source_b.push_back(source_b);
    role_lane8.push_back(lane8);
    role_leaf.push_back(leaf);
    role_reset.push_back(reset);
    role_cycles.push_back(cycles);
  endtask

  // List every gate of a tile with the cycles, counted from the sample's cycle on the port,
  // in which the registers behind it take the output of their edge. A stage gate serves all of
  // its registers.
  task automatic add_roles();
    string lateral [4] = '{"stage1", "stage2", "stage4", "stage8"};
    int base;

    add_role("B gain_stage stage_gate", 1, 0, 0, 1, span(2, 3));
    add_role("B gain_stage compress_gate", 1, 0, 1, 1, span(2, 2));
    add_role("B gain_stage result_gate", 1, 0, 1, 1, span(3, 3));

    foreach (lateral[i]) begin
      base = 4 + 3 * i;
      add_role({"B ", lateral[i], " stage_gate"}, 1, 0, 0, 1, span(base, base + 2));
      add_role({"B ", lateral[i], " transport_gate"}, 1, 0, 1, 1, span(base, base));
      add_role({"B ", lateral[i], " compress_gate"}, 1, 0, 1, 1, span(base + 1, base + 1));
      add_role({"B ", lateral[i], " result_gate"}, 1, 0, 1, 1, span(base + 2, base + 2));
      add_role({"B ", lateral[i], " hold_gate"}, 1, 1, 1, 1, span(base, base));
      add_role({"A ", lateral[i], " hold_gate"}, 0, 1, 1, 1, '0);
    end

    add_role("B stage16 stage_gate", 1, 0, 0, 1, span(16, 17));
    add_role("B stage16 compress_gate", 1, 0, 1, 1, span(16, 16));
    add_role("B stage16 result_gate", 1, 0, 1, 1, span(17, 17));

    add_role("B recursion stage_gate", 1, 0, 0, 1, span(17, 18));
    add_role("B recursion compress_gate", 1, 0, 1, 1, span(17, 17));
    add_role("B recursion result_gate", 1, 0, 1, 1, span(18, 18));

    add_role("B output_select stage_gate", 1, 0, 0, 1, span(19, 20));
    add_role("B output_select select_gate", 1, 0, 1, 1, span(19, 19));
    add_role("B output_select compare_gate", 1, 0, 1, 1, span(20, 20));
    add_role("B output_select hold_gate", 1, 1, 1, 1, span(20, 20));
    add_role("A output_select hold_gate", 0, 1, 1, 1, '0);

    add_role("B interpolator stage_gate", 1, 0, 0, 1, span(21, 24));
    add_role("B interpolator first_gate", 1, 0, 1, 1, span(21, 21));
    add_role("B interpolator second_gate", 1, 0, 1, 1, span(22, 22));
    add_role("B interpolator third_gate", 1, 0, 1, 1, span(23, 23));
    add_role("B interpolator result_gate", 1, 0, 1, 1, span(24, 24));

    // lane 8 registers lanes 0 to 7 of the results bus one cycle after the flags and q
    add_role("results hold_gate", 0, 1, 1, 1, '0);
    add_role("results flags_gate", 1, 1, 1, 1, span(21, 21));
    add_role("results fraction_gate", 1, 1, 1, 1, span(25, 25));
    tile_roles = role_key.size();

    // Source B's result registers in the control region are one stage from the first flags at
    // the right edge of tile 15 to the last q of lanes 0 to 7. It has no reset term.
    add_role("control", 1, 0, 1, 0, span(21, PIPELINE));
  endtask

  // Name the gate from the instance path that its probe gives, which reads the same in the RTL
  // and in a flattened netlist with escaped names.
  function automatic string key_of(input string path, output int tile);
    string parts [$];
    string part;
    string source = "";
    string stage = "";
    string gate = "";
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
      end else if (part == "gen_source[0]") begin
        source = "A";
      end else if (part == "gen_source[1]" || (control && part == "source[1]")) begin
        source = "B";
      end else if (!control && open >= 4 && part[part.len() - 1] == "]"
                   && part.substr(open - 4, open - 1) == "tile") begin
        tile = part.substr(open + 1, part.len() - 2).atoi();
      end else if (part inside {"gain_stage", "stage1", "stage2", "stage4", "stage8", "stage16",
                                "recursion", "output_select", "interpolator", "results",
                                "u_results"}) begin
        stage = part;
      end else if (part.len() > 5 && part.substr(part.len() - 5, part.len() - 1) == "_gate") begin
        gate = part;
      end
    end

    if (control) begin
      return (stage == "u_results" && source == "B" && gate == "u_clock_gate") ? "control" : "";
    end else if (stage == "results") begin
      return {"results ", gate};
    end else if (stage == "" || source == "") begin
      return "";
    end
    return {source, " ", stage, " ", gate};
  endfunction

  // Resolve the probes, and insist on every gate in a region whose gates are visible. A tile
  // or control region that runs as a netlist shows none and is left out.
  task automatic setup();
    string key;
    int tile;
    bit visible [LANES + 1];
    bit present [LANES + 1][MAX_ROLES];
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
      if (tile < 0 || tile > LANES) begin
        continue;
      end
      visible[tile] = 1;
      if (key == "") begin
        continue;
      end
      if (!role_index.exists(key) || (tile == CONTROL_REGION) != (key == "control")) begin
        $display("gating: %s is not a gate the checks know, left unchecked", gate_path[id]);
        continue;
      end
      gate_role[id] = role_index[key];
      present[tile][role_index[key]] = 1;
      checked = checked + 1;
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
    $display("gating: %0d clock gates under check in %0d tiles%s", checked, tiles,
             visible[CONTROL_REGION] ? " and the control region" : "");
    active = 1;
  endtask

  // forget the setting at a main reset
  always @(negedge lamego_tb.rst_n) begin
    epoch_start = NEVER;
    in_force = 0;
    staged = 0;
    last_boundary = -1;
    apply_boundary.delete();
    apply_value.delete();
  end

  // count cycle 0 from the release
  always @(posedge lamego_tb.rst_n) begin
    epoch_start = cycle + RESET_EDGES;
  end

  // note each access as it is raised
  always @(posedge lamego_tb.reg_req) begin
    raise_cycle = cycle;
    open_write = lamego_tb.reg_write;
    open_address = lamego_tb.reg_addr;
    open_data = lamego_tb.reg_wdata;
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
    if (lamego_tb.rst_n && epoch_start != NEVER && cycle >= epoch_start && open_write) begin
      if (open_address == REG_CONTROL) begin
        staged = open_data[1];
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

  // source B enable of the samples of one cycle, off before the first
  function automatic bit enabled_at(input int port_cycle);
    return port_cycle >= 0 && port_enable[port_cycle % RING];
  endfunction

  // Judge the gated clock edges that started one cycle, against the setting of every sample
  // that the registers behind each gate take at that edge.
  task automatic judge(input int edge_cycle);
    int     design_cycle = edge_cycle - edge_epoch;
    bit     idle = 1;
    bit     expect_role [$];
    bit     expected;
    bit     any;
    int     r;
    int     k;
    string  place;

    // find whether source B is drained after the flush
    for (int back = 1; back <= PIPELINE; back++) begin
      idle = idle & !enabled_at(edge_cycle - back);
    end
    idle = idle && design_cycle >= 1;

    // expect each kind of gate to pulse for any valid sample it serves, and in the flush
    for (r = 0; r < role_key.size(); r++) begin
      any = 0;
      for (int back = 0; back < 32; back++) begin
        if (role_cycles[r][back]) begin
          any = any | enabled_at(edge_cycle - back);
        end
      end
      expect_role.push_back(!role_source_b[r] || (role_reset[r] && design_cycle <= 0) || any);
    end

    // compare every gate, and count the edges of source B's registers
    for (int id = 0; id < gate_count; id++) begin
      r = gate_role[id];
      if (r < 0) begin
        continue;
      end
      k = gate_tile[id];
      expected = expect_role[r] && !(role_lane8[r] && k != 8);
      if (seen[id] != expected) begin
        place = $sformatf("%s at the edge that starts cycle %0d of the design", gate_path[id],
                          design_cycle);
        if (role_lane8[r] && k != 8) begin
          fail({"lane 8 hold: ", place, " pulses outside lane 8"});
        end else if (role_lane8[r] && !role_source_b[r]) begin
          fail({"lane 8 hold: ", place, " stays off in lane 8"});
        end else if (idle) begin
          fail({"source B off: ", place, " pulses with sequencing off and source B drained"});
        end else if (seen[id]) begin
          fail({"valid gating: ", place, " pulses with no valid sample in its registers"});
        end else if (design_cycle <= 0) begin
          fail({"valid gating: ", place, " stays off in the tile reset"});
        end
        fail({"valid gating: ", place, " stays off while its registers take a valid sample"});
      end
      if (role_source_b[r] && role_leaf[r] && !(role_lane8[r] && k != 8) && design_cycle >= 1) begin
        b_edges_possible = b_edges_possible + 1;
        b_edges_seen = b_edges_seen + seen[id];
      end
    end

    judged_cycles = judged_cycles + 1;
    idle_cycles = idle_cycles + idle;
  endtask

  always @(posedge clk) begin
    bit enable;
    if (!ready) begin
      setup();
    end
    if (active && edge_live) begin
      judge(cycle);
    end
    cycle = cycle + 1;

    // put each apply in force at its boundary
    enable = 0;
    if (lamego_tb.rst_n && epoch_start != NEVER && cycle >= epoch_start) begin
      while (apply_boundary.size() > 0 && apply_boundary[0] <= cycle) begin
        in_force = apply_value.pop_front();
        void'(apply_boundary.pop_front());
      end
      enable = in_force;
    end
    port_enable[cycle % RING] = enable;
    edge_live = lamego_tb.rst_n && epoch_start != NEVER && cycle - epoch_start >= FIRST_EDGE;
    edge_epoch = epoch_start;
  end

  // called by the testbench at the end of every run, before its verdict
  task automatic finish(input string test_name);
    if (!active) begin
      return;
    end
    if (judged_cycles == 0) begin
      fail("no clock edge was checked");
    end
    $display("gating: %0d cycles checked, %0d of them with source B off, %0d of %0d clock edges of source B registers gated off",
             judged_cycles, idle_cycles, b_edges_possible - b_edges_seen, b_edges_possible);
    if (test_name == "workload") begin
      if (b_edges_possible == 0) begin
        fail("no clock edge of source B registers to measure");
      end
      $display("FIGURE source_b_edges_gated_pct %0.1f",
               100.0 * real'(b_edges_possible - b_edges_seen) / real'(b_edges_possible));
    end
  endtask

endmodule
