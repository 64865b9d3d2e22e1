#!/usr/bin/env python3
# Power by unit

import argparse
import collections
import gzip
import json
import os
import re
import sys


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_PINS = {"SI", "SE"}
TILE_ROW = re.compile(r"^tile\[(\d+)\]\.u_tile/(.*)$")
LANES = 16
VALUE_W = 16
RESULT_W = 18

# Units of the tile and the top, in the order of the tables. Registers and
# named cells take their unit from their name, the first pattern that matches.
TILE_UNITS = [
    ("sample capture", r"captured\["),
    ("gain stage", r"gen_source\[\d\]\.gain_stage\."),
    ("stage1", r"gen_source\[\d\]\.stage1\.(?!wrap\.)"),
    ("stage2", r"gen_source\[\d\]\.stage2\.(?!wrap\.)"),
    ("stage4", r"gen_source\[\d\]\.stage4\.(?!wrap\.)"),
    ("stage8", r"gen_source\[\d\]\.stage8\.(?!wrap\.)"),
    ("stage16 lookback", r"gen_source\[\d\]\.stage16\."),
    ("recursion", r"gen_source\[\d\]\.recursion\."),
    ("output select", r"gen_source\[\d\]\.output_select\."),
    ("interpolator", r"gen_source\[\d\]\.interpolator\."),
    ("sample delay line", r"sample_delay\["),
    ("configuration copy", r"config_copy\."),
    ("valid bits", r"valid\["),
    ("result bus", r"results\."),
    ("wrap and hold", r"gen_source\[\d\]\.stage\d+\.wrap\."),
    ("input buffers", r"input\d+$"),
    ("output buffers", r"output\d+$"),
    ("clock gates", None),
    ("clock tree", r"clkbuf_"),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|remap|load_slew)\d+$"),
    ("spare cells", r"(spare_|idle_clock)"),
    ("tie cells", None),
    ("scan chains", None),
    ("physical cells", None),
]
TOP_UNITS = [
    ("register file", r"u_control\.u_registers\.(?!(now|time_high|stamp_block|sequence_stage)\[)"),
    ("scan and select", r"u_control\.(source\[\d\]\.u_scan|u_select)\.(?!sequencer\.)"),
    ("sequencing", r"u_control\.(u_select\.sequencer\.|u_registers\.sequence_stage\[)"),
    ("timestamp", r"u_control\.(u_registers\.(now|time_high|stamp_block)|u_event\.data_cycle)\["),
    ("event FIFO", r"u_control\.u_fifo\."),
    ("results pipeline", r"u_control\.u_results\."),
    ("event registers", r"u_control\.u_event\."),
    ("register port", r"u_control\.u_port\."),
    ("reset strip", r"u_control\.u_reset\."),
    ("input buffers", r"(input\d+|port_delay_)"),
    ("output buffers", r"output\d+$"),
    ("own clock tree", r"(clkbuf_|clock_)"),
    ("tile clock tree", None),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(rebuffer|remap|load_slew)\d+$"),
    ("spare cells", r"spare_"),
    ("tie cells", None),
    ("row joints", None),
    ("scan chains", None),
    ("physical cells", None),
    ("tiles", None),
]

CLOCK_TREES = ("clock tree", "own clock tree", "tile clock tree")

# Sums kept for each unit
COLUMNS = ["instances", "registers", "clock_mw", "sequential_mw", "combinational_mw", "leakage_mw",
           "internal_mw", "switching_mw", "total_mw", "slvt_cells", "slvt_mw", "slvt_to_lvt_saves_mw",
           "slvt_in_slack_saves_mw", "clock_share_mw"]
SLACK_CLASSES = [0.0, 16.0, 21.0, 40.0]
ACTIVITY = ["timed_registers", "q_changes", "clock_edges"]


def say(text):
    print(f"power-units: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def kind_of(master, macros):
    if master in macros:
        return "macro"
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "physical"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master):
        return "register"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


class Netlist:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.module = None
        self.ports = {}
        self.cells = {}
        self.assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                self.module = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
            elif word in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((net_name(left), net_name(right)))
            elif word in ("wire", "reg", "endmodule"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    fail(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
                master, name, body = match.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                    expression = expression.strip()
                    if expression.startswith("{"):
                        nets = [net_name(item) for item in expression[1:-1].split(",")]
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                    elif expression:
                        pins[pin] = net_name(expression)
                self.cells[net_name(name)] = (master, pins)
        if self.module is None or not self.cells:
            fail(f"{path} holds no module with instances")


# One level's netlist with each instance's unit, kind and clock sinks
class Design:
    def __init__(self, netlist, level, macro_ports):
        self.netlist = netlist
        self.level = level
        self.macro_ports = macro_ports
        self.rules = [(unit, re.compile(pattern)) for unit, pattern in
                      (TILE_UNITS if level == "tile" else TOP_UNITS) if pattern]
        self.kinds = {name: kind_of(master, macro_ports) for name, (master, _) in netlist.cells.items()}

        # Connect drivers and loads
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for left, right in netlist.assigns:
            if netlist.ports.get(left) != "output":
                fail(f"{netlist.path}: assign to {left}, which is no output port")
            self.loads[right].append(("port", left))
        self.outputs = {}
        self.inputs = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if re.match(r"\d+'[bh]", net):
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                    self.outputs.setdefault(name, []).append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs.setdefault(name, []).append(net)
        self.reached = {}

    def is_output(self, master, pin):
        if master in self.macro_ports:
            return self.macro_ports[master].get(pin) == "output"
        return pin in OUTPUT_PINS

    # Unit of an instance by its name, as (unit, source)
    def named_unit(self, name):
        kind = self.kinds[name]
        if kind == "physical":
            return ("physical cells", "")
        if kind == "macro":
            return ("tiles", "")
        source = ""
        match = re.match(r"(?:u_control\.(?:u_results\.)?source|gen_source)\[(\d)\]\.", name)
        if match:
            source = "AB"[int(match.group(1))]
        elif re.match(r"(results\.gen_source_b\.|valid\[)", name):
            source = "B"
        elif name.startswith("results."):
            source = "A"
        if kind == "gate" and self.level == "tile" and not name.startswith("idle_clock"):
            return ("clock gates", source)
        for unit, pattern in self.rules:
            if pattern.match(name):
                return (unit, source)
        return None

    # Unit of a port of this level, as (unit, source)
    def port_unit(self, port):
        match = re.match(r"(\w+?)(?:\[(\d+)\])?$", port)
        base, bit = match.group(1), int(match.group(2) or 0)
        if self.level == "top":
            if base.startswith("event_"):
                return ("event FIFO", "")
            if base.startswith("reg_"):
                return ("register port", "")
            if base == "sample_data":
                return ("tiles", "")
            if base == "scan_out":
                return ("scan chains", "")
            return ("reset strip", "") if base == "rst_n" else ("input buffers", "")
        match = re.match(r"(chain|wrap|hold)(\d)_(in|out)$", base)
        if match:
            width = int(match.group(2)) * VALUE_W
            unit = f"stage{match.group(2)}" if match.group(1) == "chain" else "wrap and hold"
            return (unit, "AB"[bit // width])
        if base.startswith("pair"):
            return ("output select", "AB"[bit // VALUE_W])
        if base.startswith("result"):
            return ("result bus", "AB"[(bit % RESULT_W) // (RESULT_W // 2)])
        if base.startswith("cfg_") or base == "lane_id":
            return ("configuration copy", "")
        if base == "sample":
            return ("sample capture", "")
        if base.startswith("scan"):
            return ("scan chains", "")
        return ("input buffers", "")

    # Endpoint's unit: a register or clock gate by name, a port by its bits,
    # a tile's pin at the top as a joint of the row
    def endpoint_unit(self, endpoint):
        if endpoint[0] == "port":
            return self.port_unit(endpoint[1])
        if self.kinds[endpoint[0]] == "macro":
            return ("row joints", "")
        return self.named_unit(endpoint[0])

    # Return what a net reaches first through combinational cells: data
    # endpoints with their depth in cells, scan endpoints and clock sinks
    def reach(self, net):
        if net in self.reached:
            return self.reached[net]
        self.reached[net] = ({}, {}, set())
        data, scan, clock = {}, {}, set()
        for load, pin in self.loads.get(net, ()):
            if load == "port":
                data[("port", pin)] = 0
                continue
            kind = self.kinds[load]
            if kind == "physical":
                continue
            if kind in ("register", "gate", "macro"):
                if pin in ("CLK", "clk"):
                    if kind == "gate":
                        for output in self.outputs.get(load, ()):
                            clock |= self.reach(output)[2]
                    else:
                        clock.add((load, pin))
                elif pin in SCAN_PINS or pin.startswith("scan"):
                    scan[(load, pin)] = 0
                else:
                    data[(load, pin)] = 0
                continue
            for output in self.outputs.get(load, ()):
                below_data, below_scan, below_clock = self.reach(output)
                for target, depth in below_data.items():
                    if depth + 1 < data.get(target, 1 << 30):
                        data[target] = depth + 1
                for target, depth in below_scan.items():
                    if depth + 1 < scan.get(target, 1 << 30):
                        scan[target] = depth + 1
                clock |= below_clock
        self.reached[net] = (data, scan, clock)
        return self.reached[net]

    # Return the registers and input ports that a cell's inputs come from
    def fan_in(self, name, seen=None):
        seen = set() if seen is None else seen
        found = {}
        for net in self.inputs.get(name, ()):
            driver = self.driver.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            if driver[0] == "port":
                found[driver] = 0
            elif self.kinds[driver[0]] in ("logic", "tie"):
                for target, depth in self.fan_in(driver[0], seen).items():
                    found[target] = min(found.get(target, 1 << 30), depth + 1)
            else:
                found[driver] = 0
        return found

    # Pick the unit of most endpoints, then the nearest, then the first in order
    def majority(self, endpoints, order):
        count = collections.Counter()
        nearest = {}
        for endpoint, depth in endpoints.items():
            unit = self.endpoint_unit(endpoint)
            if unit is None:
                fail(f"{self.netlist.path}: endpoint {endpoint} has no unit")
            count[unit] += 1
            nearest[unit] = min(nearest.get(unit, 1 << 30), depth)
        best = max(count.values())
        tied = [unit for unit in count if count[unit] == best]
        tied.sort(key=lambda unit: (nearest[unit], order.get(unit[0], 99), unit[1]))
        how = "one unit" if len(count) == 1 else ("tie" if len(tied) > 1 else "majority")
        return tied[0], how

    # Assign every instance its unit and kind, and share out each clock
    # cell's power over the units of the registers below it
    def assign(self):
        order = {unit: index for index, (unit, _) in enumerate(TILE_UNITS if self.level == "tile" else TOP_UNITS)}
        self.unit = {}
        self.kind = {}
        self.how = {}
        self.several = set()
        unassigned = []
        for name in self.netlist.cells:
            kind = self.kinds[name]
            unit = self.named_unit(name)
            data, scan, clock = {}, {}, set()
            if kind in ("logic", "tie"):
                for net in self.outputs.get(name, ()):
                    below = self.reach(net)
                    data.update({key: min(depth, data.get(key, 1 << 30)) for key, depth in below[0].items()})
                    scan.update({key: min(depth, scan.get(key, 1 << 30)) for key, depth in below[1].items()})
                    clock |= below[2]
                if clock and not data and not scan:
                    kind = "clock"
            self.kind[name] = kind
            if unit is not None:
                self.unit[name] = unit
                self.how[name] = "name"
            elif kind == "clock":
                self.unit[name] = self.clock_unit(clock)
                self.how[name] = "clock"
            elif data or scan:
                self.unit[name], self.how[name] = self.majority(data or scan, order)
                if not data:
                    self.how[name] = "scan"
                if len({self.endpoint_unit(key) for key in (data or scan)}) > 1:
                    self.several.add(name)
            else:
                found = self.fan_in(name)
                if found:
                    self.unit[name], _ = self.majority(found, order)
                    self.how[name] = "fan-in"
                else:
                    unassigned.append(name)
            if kind == "tie" and self.how.get(name) != "name":
                self.unit[name] = ("tie cells", "")
        if unassigned:
            fail(f"{self.netlist.path}: {len(unassigned)} instances reach no register or port, such as {unassigned[0]}")

        # Name the clock tree buffers by the registers they reach
        for name, kind in self.kind.items():
            if kind == "logic" and self.unit[name][0] in CLOCK_TREES:
                kind = self.kind[name] = "clock"
            if kind == "clock" and self.unit[name][0] in CLOCK_TREES:
                clock = set()
                for net in self.outputs.get(name, ()):
                    clock |= self.reach(net)[2]
                self.unit[name] = self.clock_unit(clock)
        self.clock_share = {}
        for name, kind in self.kind.items():
            if kind not in ("clock", "gate"):
                continue
            sinks = set()
            for net in self.outputs.get(name, ()):
                sinks |= self.reach(net)[2]
            share = collections.Counter(("tiles", "") if self.kinds[sink[0]] == "macro" else self.named_unit(sink[0])
                                        for sink in sinks)
            total = sum(share.values())
            self.clock_share[name] = {unit: count / total for unit, count in share.items()} if total else {}

    def clock_unit(self, sinks):
        if self.level == "top":
            tiles = any(self.kinds[sink[0]] == "macro" for sink in sinks)
            return ("tile clock tree" if tiles else "own clock tree", "")
        sources = {self.named_unit(sink[0])[1] for sink in sinks}
        return ("clock tree", sources.pop() if len(sources) == 1 else "")

    # Clock port behind a register's clock pin, through buffers and gates
    def clock_root(self, name):
        net = self.netlist.cells[name][1].get("CLK")
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            pins = self.netlist.cells[driver[0]][1]
            net = pins.get("CLK") if self.kinds[driver[0]] == "gate" else pins.get("A")
        return None


# Return the mean internal power table value and mean leakage of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            internal = [float(value) for block in re.findall(r"(?:rise|fall)_power\s*\(\s*\w+\s*\)\s*\{.*?values\s*\((.*?)\)\s*;",
                                                            body, re.S)
                        for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", block)]
            leakage = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*\"?([-\d.eE+]+)", body)]
            cells[match.group(1)] = (sum(internal) / len(internal) if internal else 0.0,
                                     sum(leakage) / len(leakage) if leakage else 0.0)
    return cells


# Return the setup slack in ps of each SLVT cell of the tile
def read_slack(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "slack_ps"]:
        fail(f"{path} is no slack table")
    return {fields[0]: float(fields[2]) for fields in (line.split("\t") for line in lines[1:])}


# Return each pin's (INSTANCE/PIN) and port's density, and whether it was read
def read_activity(path):
    text = read_text(path)
    activity = {}
    if path.endswith(".tcl"):
        for name, density in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) \S+\}$', text, re.M):
            name = name.replace("\\", "")
            if "." in name:
                instance, _, pin = name.rpartition(".")
                name = f"{instance}/{pin}"
            activity[name] = (float(density), True)
    else:
        lines = text.splitlines()
        if not lines or lines[0].split("\t")[:2] != ["pin", "density"]:
            fail(f"{path} is no activity table")
        for line in lines[1:]:
            pin, density, _, origin = line.split("\t")
            if density:
                activity[pin] = (float(density), origin in ("saif", "user", "clock"))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_table(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} is no instance power table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} has {len(fields)} fields")
        rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
    return rows


# Return the run's total in mW, the tiles' share where they are macros, and
# the rounding of the total
def read_reference(path):
    text = read_text(path)
    if path.endswith(".json"):
        figures = json.loads(text).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{path} has no power figure")
        return figures["power_mw"], figures.get("macro_power_mw", 0.0), 1e-6 * figures["power_mw"]
    match = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\d\.(\d+)e([-+]\d+))", text, re.M)
    if not match:
        fail(f"{path} has no Total row")
    return 1e3 * float(match.group(1)), 0.0, 0.5e3 * 10 ** (int(match.group(3)) - len(match.group(2)))


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Power of a level or of the routed row by unit")
    parser.add_argument("--name", required=True, help="name of the run")
    parser.add_argument("--table", required=True, help="instance power table")
    parser.add_argument("--activity", required=True, help="pin activity table or sign-off activity script")
    parser.add_argument("--reference", required=True, help="power report or sign-off report with the run's total")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--tile-netlist", help="tile netlist, where the table holds the tiles' cells")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the corner")
    parser.add_argument("--min-activity", type=float, default=95.0, help="least share of pins with activity, in percent")
    parser.add_argument("--slack", help="setup slack of the tile's SLVT cells, from scripts/slvt_slack.tcl")
    parser.add_argument("--slack-floor", type=float, default=16.0, help="least slack of an SLVT cell to swap, in ps")
    parser.add_argument("--output", required=True, help="folder for the unit tables")
    options = parser.parse_args()

    # Read the inputs
    for path in [options.table, options.activity, options.reference, options.netlist] + \
            ([options.tile_netlist] if options.tile_netlist else []) + ([options.slack] if options.slack else []) + \
            options.liberty:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    say(f"{options.name}: reading {options.netlist}" + (f" and {options.tile_netlist}" if options.tile_netlist else ""))
    netlist = Netlist(options.netlist)
    tile = Netlist(options.tile_netlist) if options.tile_netlist else None
    if netlist.module != "lane_tile" and not tile:
        fail(f"{options.name}: the top needs the tile netlist for its tiles' pins")
    rows = read_table(options.table)
    row = tile is not None and any(TILE_ROW.match(name) for name, *_ in rows)
    designs = {"": Design(netlist, "tile" if netlist.module == "lane_tile" else "top",
                          {tile.module: tile.ports} if tile else {})}
    if row:
        designs["tile"] = Design(tile, "tile", {})
    for design in designs.values():
        design.assign()
        hows = collections.Counter(design.how.values())
        say(f"{options.name}: {design.netlist.module}, {len(design.unit)} instances assigned, "
            + ", ".join(f"{count} by {how}" for how, count in sorted(hows.items()))
            + f", {len(design.several)} of them reach several units")

    liberty = read_liberty(options.liberty)
    slvt_ratio = {}
    for name, (internal, leakage) in liberty.items():
        twin = name[:-2] + "L"
        if name.endswith("_ASAP7_75t_SL") and twin in liberty:
            lvt_internal, lvt_leakage = liberty[twin]
            slvt_ratio[name] = (lvt_internal / internal if internal else 1.0, lvt_leakage / leakage if leakage else 1.0)
    say(f"{options.name}: {len(liberty)} cells in the Liberty files, {len(slvt_ratio)} SLVT cells with an LVT twin")

    activity = read_activity(options.activity)
    reference, macro_mw, tolerance = read_reference(options.reference)
    slack = read_slack(options.slack) if options.slack else None
    say(f"{options.name}: {len(rows)} instances in {options.table}, {len(activity)} pins with activity")

    # Check the activity's cover of the netlists' pins and ports
    copies = [("", designs[""])] + ([(f"tile[{lane}].u_tile/", designs["tile"]) for lane in range(LANES)] if row else [])
    pins = covered = 0
    for prefix, design in copies:
        for name, (master, connections) in design.netlist.cells.items():
            if design.kinds[name] in ("physical", "macro"):
                continue
            for pin in connections:
                pins += 1
                covered += activity.get(f"{prefix}{name}/{pin}", (0, False))[1]
    for port in netlist.ports:
        pins += 1
        covered += activity.get(port, (0, False))[1]
    share = 100.0 * covered / max(1, pins)
    say(f"{options.name}: activity read for {covered} of {pins} pins and ports ({share:.1f}%)")
    if share < options.min_activity:
        fail(f"{options.name}: only {share:.1f}% of the pins have activity in {options.activity}, "
             f"at least {options.min_activity:g}% needed")

    # Clock of each port that drives a clock
    clocks = {}
    for port in netlist.ports:
        if port in ("clk", "reg_clk") and port in activity:
            clocks[port] = activity[port][0] / 2.0
    if "clk" not in clocks:
        fail(f"{options.name}: no activity of the clock port clk")

    # Sum each instance into its scope and unit
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    masters = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unknown = []
    several = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    slack_classes = collections.Counter()
    no_slack = []
    table_mw = 0.0
    for name, master, internal, switching, leakage, total in rows:
        table_mw += 1e3 * total
        match = TILE_ROW.match(name) if row else None
        if match:
            scope, design, cell = f"lane{int(match.group(1))}", designs["tile"], match.group(2)
            prefix = f"tile[{match.group(1)}].u_tile/"
        else:
            scope, design, cell, prefix = designs[""].level, designs[""], name, ""
        if cell not in design.unit:
            if kind_of(master, {}) == "physical":
                unit, kind = ("physical cells", ""), "physical"
            else:
                unknown.append(name)
                continue
        else:
            unit, kind = design.unit[cell], design.kind[cell]
        if cell in design.several:
            several[design.level][0] += 1
            several[design.level][1] += 1e3 * total
            if design.how[cell] == "tie":
                several[design.level][2] += 1
                several[design.level][3] += 1e3 * total
        figures = sums[(scope, unit)]
        figures["instances"] += 1
        group = {"clock": "clock_mw", "gate": "clock_mw", "register": "sequential_mw"}.get(kind, "combinational_mw")
        figures[group] += 1e3 * (internal + switching)
        figures["leakage_mw"] += 1e3 * leakage
        figures["internal_mw"] += 1e3 * internal
        figures["switching_mw"] += 1e3 * switching
        figures["total_mw"] += 1e3 * total
        if master in slvt_ratio:
            internal_ratio, leakage_ratio = slvt_ratio[master]
            figures["slvt_cells"] += 1
            figures["slvt_mw"] += 1e3 * total
            saves = 1e3 * (internal * (1 - internal_ratio) + leakage * (1 - leakage_ratio))
            figures["slvt_to_lvt_saves_mw"] += saves
            if slack is not None and design.level == "tile":
                if cell not in slack:
                    no_slack.append(name)
                else:
                    slack_classes[sum(slack[cell] >= edge for edge in SLACK_CLASSES)] += saves
                    if slack[cell] >= options.slack_floor:
                        figures["slvt_in_slack_saves_mw"] += saves
        for share_unit, fraction in design.clock_share.get(cell, {}).items():
            sums[(scope, share_unit)]["clock_share_mw"] += 1e3 * total * fraction
        if kind == "register":
            figures["registers"] += 1
            root = design.clock_root(cell)
            frequency = clocks.get("clk" if root is None or (prefix and root == "clk") else root)
            output = "QN" if "QN" in design.netlist.cells[cell][1] else "Q"
            clock_pin = activity.get(f"{prefix}{cell}/CLK")
            data_pin = activity.get(f"{prefix}{cell}/{output}")
            if frequency and clock_pin and data_pin:
                figures["timed_registers"] += 1
                figures["q_changes"] += data_pin[0] / frequency
                figures["clock_edges"] += clock_pin[0] / (2 * frequency)
        masters[(scope, unit, master)][0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            masters[(scope, unit, master)][index] += 1e3 * value
    if unknown:
        fail(f"{options.name}: {len(unknown)} instances of the table are not in the netlists, such as {unknown[0]}")
    if no_slack:
        fail(f"{options.name}: {len(no_slack)} SLVT cells of the tile have no slack in {options.slack}, such as {no_slack[0]}")
    if slack is not None and (row or designs[""].level == "tile"):
        edges = ["below 0 ps"] + [f"{low:g} to {high:g} ps" for low, high in zip(SLACK_CLASSES, SLACK_CLASSES[1:])] + \
            [f"{SLACK_CLASSES[-1]:g} ps or more"]
        say(f"{options.name}: LVT would save in the tile's SLVT cells of setup slack "
            + ", ".join(f"{edge} {slack_classes[index]:.3f} mW" for index, edge in enumerate(edges)))

    # Add the scopes of the row: all lanes, lane 8 and the fifteen others
    if row:
        for (scope, unit), figures in list(sums.items()):
            if scope.startswith("lane"):
                for target in ["lanes"] + (["others"] if scope != "lane8" else []):
                    for key, value in figures.items():
                        sums[(target, unit)][key] += value
        for (scope, unit, master), values in list(masters.items()):
            if scope.startswith("lane"):
                for target in ["lanes"] + (["others"] if scope != "lane8" else []):
                    for index, value in enumerate(values):
                        masters[(target, unit, master)][index] += value
    for level, (count, power, ties, tie_power) in sorted(several.items()):
        level = "sixteen tiles" if row and level == "tile" else level
        say(f"{options.name}: {count} cells of the {level} reach several units ({power:.3f} mW), "
            f"{ties} of them tied between units ({tie_power:.3f} mW)")

    # Check the sum against the run's own total
    own = reference - macro_mw
    unit_mw = sum(figures["total_mw"] for (scope, _), figures in sums.items()
                  if scope in ("top", "tile") or re.match(r"lane\d+$", scope))
    say(f"{options.name}: units {unit_mw:.4f} mW, table {table_mw:.4f} mW, run total {own:.4f} mW"
        + (f" (of {reference:.4f} mW, {macro_mw:.4f} mW in the tiles)" if macro_mw else ""))
    if abs(unit_mw - table_mw) > 1e-6 * max(1.0, table_mw) or abs(table_mw - own) > tolerance + 1e-9 * own:
        fail(f"{options.name}: the units sum to {unit_mw:.4f} mW and the table to {table_mw:.4f} mW, "
             f"the run's total is {own:.4f} mW")

    # Write the tables
    os.makedirs(options.output, exist_ok=True)
    order = {unit: index for index, (unit, _) in enumerate(TOP_UNITS + TILE_UNITS)}
    scope_order = {"top": 0, "tile": 1, "lanes": 2, "lane8": 3, "others": 4}
    keys = sorted(sums, key=lambda key: (scope_order.get(key[0], 5 + int(re.sub(r"\D", "", key[0]) or 0)),
                                         order.get(key[1][0], 99), key[1][1]))
    with open(os.path.join(options.output, "units.tsv"), "w") as handle:
        handle.write(f"# Written by scripts/power_units.py from {options.table}\n")
        handle.write("\t".join(["scope", "unit", "source"] + COLUMNS + ["q_changes_pct", "clock_edges_pct"]) + "\n")
        for key in keys:
            figures = sums[key]
            timed = figures["timed_registers"]
            rates = [f"{100 * figures['q_changes'] / timed:.3f}" if timed else "",
                     f"{100 * figures['clock_edges'] / timed:.3f}" if timed else ""]
            handle.write("\t".join([key[0], key[1][0], key[1][1] or "-"]
                                   + [f"{figures[column]:.6f}" if column.endswith("mw") else f"{int(figures[column])}"
                                      for column in COLUMNS] + rates) + "\n")
    with open(os.path.join(options.output, "masters.tsv"), "w") as handle:
        handle.write(f"# Written by scripts/power_units.py from {options.table}\n")
        handle.write("scope\tunit\tsource\tcell\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (scope, unit, master), values in sorted(masters.items()):
            if scope in scope_order:
                handle.write("\t".join([scope, unit[0], unit[1] or "-", master, str(values[0])]
                                       + [f"{value:.6f}" for value in values[1:]]) + "\n")
    with open(os.path.join(options.output, "assignment.tsv"), "w") as handle:
        handle.write(f"# Written by scripts/power_units.py from {options.netlist}\n")
        handle.write("level\tinstance\tunit\tsource\tkind\thow\tseveral\n")
        for design in designs.values():
            for name in sorted(design.unit):
                handle.write("\t".join([design.netlist.module, name, design.unit[name][0], design.unit[name][1] or "-",
                                        design.kind[name], design.how[name], "yes" if name in design.several else "no"])
                             + "\n")

    # Print the main scopes and each lane's total
    titles = {"top": "the top's own cells", "tile": "the tile", "lanes": "all sixteen lanes", "lane8": "lane 8",
              "others": "the fifteen other lanes"}
    for scope, title in titles.items():
        rows = [key for key in keys if key[0] == scope]
        if not rows:
            continue
        total = sum(sums[key]["total_mw"] for key in rows)
        say(f"{options.name}: {title}, {total:.3f} mW")
        print(f"  {'unit':22} {'src':3} {'cells':>6} {'regs':>5} {'clock':>8} {'seq':>8} {'comb':>8} {'leak':>7} "
              f"{'total':>8} {'SLVT':>7} {'saves':>6} {'changes':>7} {'clocked':>7}")
        for key in rows:
            figures = sums[key]
            timed = figures["timed_registers"]
            print(f"  {key[1][0]:22} {key[1][1] or '-':3} {int(figures['instances']):6d} {int(figures['registers']):5d} "
                  f"{figures['clock_mw']:8.3f} {figures['sequential_mw']:8.3f} {figures['combinational_mw']:8.3f} "
                  f"{figures['leakage_mw']:7.3f} {figures['total_mw']:8.3f} {figures['slvt_mw']:7.3f} "
                  f"{figures['slvt_to_lvt_saves_mw']:6.3f} "
                  + (f"{100 * figures['q_changes'] / timed:6.2f}% {100 * figures['clock_edges'] / timed:6.1f}%"
                     if timed else ""))
    if row:
        for lane in range(LANES):
            figures = {column: sum(sums[key][column] for key in keys if key[0] == f"lane{lane}")
                       for column in ("clock_mw", "sequential_mw", "combinational_mw", "leakage_mw", "total_mw")}
            say(f"{options.name}: lane {lane}, {figures['total_mw']:.3f} mW, clock {figures['clock_mw']:.3f}, "
                f"sequential {figures['sequential_mw']:.3f}, combinational {figures['combinational_mw']:.3f}, "
                f"leakage {figures['leakage_mw']:.3f}")
    say(f"{options.name}: passed, tables in {options.output}")


if __name__ == "__main__":
    main()
