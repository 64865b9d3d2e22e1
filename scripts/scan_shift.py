#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import fnmatch
import os
import re
import shlex
import signal
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
EXTRA_BITS = 256


def say(text):
    print(f"scan: {text}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ValueError(f"unknown constant {token}")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"expected {expected} at token {self.position}, found {token}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        return int(self.take())

    def bit_range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # Return the bits of an expression, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]


def parse_netlist(path):
    with open(path) as handle:
        parser = Parser(tokens_of(handle.read()))
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        parser.skip_to(";")
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in ("input", "output", "inout", "wire"):
                width = parser.bit_range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    if width:
                        module.ranges[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                if len(left) != len(right):
                    raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            else:
                cell = word
                if parser.peek() == "#":
                    raise ValueError(f"{module.name}: parameters on {cell} are not read")
                name = parser.take()
                pins = {}
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.expression(module) if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, pins))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


# Read pin directions of the cells from their simulation models
def cell_directions(model_files):
    directions = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\b([^;]*);", match.group(2)):
                for name in re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b", " ", names).replace(",", " ").split():
                    pins[name] = kind
            directions[match.group(1)] = pins
    return directions


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    msb, lsb = module.ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

        # Index loads, drivers, cell outputs and block pins by net
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        self.inputs = {}
        self.block_pins = {}
        for cell, name, pins in module.instances:
            kinds = blocks[cell].ports if cell in blocks else directions.get(cell)
            if kinds is None:
                raise ValueError(f"no model of cell {cell}")
            for pin, bits in pins.items():
                if pin not in kinds:
                    raise ValueError(f"{name}: {cell} has no pin {pin}")
                names = port_bits(blocks[cell], pin) if cell in blocks else [pin]
                if len(names) != len(bits) and bits:
                    raise ValueError(f"{name}: {len(bits)} nets on the {len(names)} bits of {pin}")
                for bit, net in zip(names, bits):
                    net = self.root(net)
                    table = self.drivers if kinds[pin] == "output" else self.loads
                    table.setdefault(net, []).append((cell, name, bit))
                    if cell in blocks:
                        self.block_pins[(name, bit)] = net
                    elif kinds[pin] == "output":
                        self.outputs[name] = (net, pin)
                    elif pin == "A":
                        self.inputs[name] = net

        # Index the ports by net
        self.port_of_net = {}
        for name, kind in module.ports.items():
            for bit in port_bits(module, name):
                self.port_of_net.setdefault(self.root(bit), []).append((kind, name, bit))

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.parent[left] = right

    # Return the nets of a bus port, bit 0 first
    def port_nets(self, name):
        return [self.root(bit) for bit in reversed(port_bits(self.module, name))]

    # Follow buffers and inverters from a net to the chain elements it reaches
    def next_elements(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name, bit in self.port_of_net.get(current, []):
                if kind == "output" and name == "scan_out":
                    found.append(("port", bit, None, parity))
            for cell, name, pin in self.loads.get(current, []):
                if cell in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", name, pin, parity))
                elif pin == "SI" and SEQUENTIAL.match(cell):
                    found.append(("flop", name, cell, parity))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    stack.append((self.outputs[name][0], parity ^ bool(INVERTER.match(cell))))
        return found

    # Follow a net back through buffers and inverters to an input port
    def source_port(self, net):
        parity = 0
        for _ in range(100):
            for kind, name, bit in self.port_of_net.get(net, []):
                if kind == "input":
                    return name, parity
            driver = self.drivers.get(net, [])
            if len(driver) != 1 or not (BUFFER.match(driver[0][0]) or INVERTER.match(driver[0][0])):
                break
            parity ^= bool(INVERTER.match(driver[0][0]))
            net = self.inputs[driver[0][1]]
        return None, parity


def trace_module(netlist, sub_chains, enable_port, unscanned):
    module = netlist.module
    failures = []
    for net, drivers in netlist.drivers.items():
        if len(drivers) > 1 or (drivers and any(kind == "input" for kind, name, bit in netlist.port_of_net.get(net, []))):
            failures.append(f"net {net} has more than one driver")
    flops = {name: cell for cell, name, pins in module.instances if SEQUENTIAL.match(cell)}
    blocks = {name: cell for cell, name, pins in module.instances if cell in netlist.blocks}

    # Walk each chain from its scan input
    chains = []
    on_chain = set()
    passed = set()
    for index, net in enumerate(netlist.port_nets("scan_in")):
        length = 0
        parity = 0
        end = None
        while True:
            found = netlist.next_elements(net)
            if len(found) != 1:
                if not found:
                    failures.append(f"chain {index} stops after {length} flops: net {net} reaches no scan input or output")
                else:
                    names = ", ".join(item[1] for item in found[:4])
                    failures.append(f"chain {index} forks after {length} flops into {len(found)} branches ({names})")
                break
            kind, name, detail, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                end = name
                break
            if kind == "flop":
                if name in on_chain:
                    failures.append(f"chain {index} meets flop {name} a second time")
                    break
                on_chain.add(name)
                length += 1
                net, pin = netlist.outputs[name]
                parity ^= pin == "QN"
                continue
            entry = sub_chains[blocks[name]].get(detail)
            if entry is None:
                failures.append(f"chain {index} enters {name} at {detail}, where no chain starts")
                break
            exit_pin, sub_length, sub_parity = entry
            passed.add((name, detail))
            length += sub_length
            parity ^= sub_parity
            net = netlist.block_pins[(name, exit_pin)]
        chains.append((f"scan_in[{index}]", end, length if end else -1, int(parity)))
        say(f"{module.name} chain {index}: to {end or 'nowhere'}, {length} flops{', inverting' if parity else ''}")

    # Every flop but the allowed ones must sit on a chain
    for name, cell in sorted(flops.items()):
        if name in on_chain:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned):
            say(f"{module.name}: {name} ({cell}) stays off the chains, as allowed")
            continue
        failures.append(f"flop {name} ({cell}) is on no chain")

    # Every chain of every block instance must be passed
    for name, block in sorted(blocks.items()):
        for entry in sub_chains[block]:
            if (name, entry) not in passed:
                failures.append(f"{name}: its chain from {entry} is on no chain of {module.name}")

    # Take the enable of every scan flop, clock gate and block from the
    # enable port without inversion, and count the clock gates
    gates = 0
    gates_off = 0
    for cell, name, pins in module.instances:
        gate = cell.startswith("ICG")
        if name not in on_chain and cell not in netlist.blocks and not gate:
            continue
        pin = enable_port if cell in netlist.blocks else "SE"
        bits = pins.get(pin, [])
        port, parity = netlist.source_port(netlist.root(bits[0])) if len(bits) == 1 else (None, 0)
        gates += gate
        if port != enable_port or parity:
            failures.append(f"{name}: {pin} does not follow {enable_port}")
            gates_off += gate

    inside = sum(sum(entry[1] for entry in sub_chains[block].values()) for block in blocks.values())
    say(f"{module.name}: {len(flops)} flops of its own, {len(on_chain)} of them on chains, "
        f"{len(blocks)} block instances, {len(on_chain) + inside} flops on chains in all")
    say(f"{module.name}: {gates} clock gates, {gates - gates_off} of them with SE on {enable_port}")
    return chains, failures, gates


# Write the bench that shifts a random pattern through every chain
def write_bench(path, module, chains, clocks, high, enable_port, test_port):
    width = len(chains)
    lengths = [chain[2] for chain in chains]
    ends = [int(re.search(r"\[(\d+)\]", chain[1]).group(1)) if chain[1] else index
            for index, chain in enumerate(chains)]
    cycles = max(lengths + [0]) + EXTRA_BITS
    connections = []
    for name, kind in module.ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif kind == "output":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in (enable_port, test_port) or name in high:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    out_width = module.ranges.get("scan_out", (0, 0))[0] + 1
    items = ",\n    ".join(connections)
    text = f"""// Scan shift bench, written by scripts/scan_shift.py

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int EXTRA = {EXTRA_BITS};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit INVERT [CHAINS] = '{{{", ".join(str(chain[3]) for chain in chains)}}};
  localparam int OUTPUT [CHAINS] = '{{{", ".join(str(end) for end in ends)}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [{out_width - 1}:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int failures = 0;

  {module.name} dut (
    {items}
  );

  always #5 clock = ~clock;

  initial begin
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = 1'($urandom);

    // Shift one bit a cycle and record each scan output after every edge
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[OUTPUT[chain]];
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clock);
    end

    // Find the delay at which each output repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shift;
      bit invert;
      string found;
      string expected;
      shift = -1;
      for (int delay = 0; delay + EXTRA <= CYCLES && shift < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && shift < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle < CYCLES && match; cycle++)
            match = observed[chain][cycle] === (pattern[chain][cycle - delay] ^ 1'(polarity));
          if (match) begin
            shift = delay;
            invert = 1'(polarity);
          end
        end
      end
      if (shift < 0) begin
        $display("scan: FAIL chain %0d: the pattern never reaches scan_out[%0d]", chain, OUTPUT[chain]);
        failures++;
      end else begin
        found = invert ? "inverted" : "as sent";
        expected = INVERT[chain] ? "inverted" : "as sent";
        if (shift != LENGTH[chain] || invert != INVERT[chain]) begin
          $display("scan: FAIL chain %0d: shifted by %0d, %s, where the trace gives %0d, %s", chain, shift,
                   found, LENGTH[chain], expected);
          failures++;
        end else begin
          $display("scan: chain %0d: shifted by exactly %0d, %s", chain, shift, found);
        end
      end
    end
    if (failures)
      $error("SCAN FAIL: %0d chains", failures);
    else
      $display("SCAN PASS");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# Tie the scan input of the middle flop of one chain low, for the bad input.
# The chain must start on flops of the top module itself.
def break_chain(netlist_paths, out_path, top, chain, directions):
    modules = {}
    for path in netlist_paths:
        modules.update(parse_netlist(path))
    blocks = {name: module for name, module in modules.items() if name != top}
    netlist = Netlist(modules[top], directions, blocks)
    flops = []
    net = netlist.port_nets("scan_in")[chain]
    while True:
        found = netlist.next_elements(net)
        if len(found) != 1 or found[0][0] != "flop":
            break
        flops.append(found[0][1])
        net = netlist.outputs[found[0][1]][0]
    if len(flops) < 3:
        raise ValueError(f"chain {chain} starts with {len(flops)} flops of {top}, too few to cut")
    victim = flops[len(flops) // 2]
    with open(netlist_paths[0]) as handle:
        text = handle.read()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim):
        pattern = r"\s" + re.escape(victim) + r"\s*\("
    else:
        pattern = re.escape("\\" + victim) + r"\s+\("
    match = re.search(pattern + r"([^;]*?)\);", text)
    if not match or ".SI(" not in match.group(1):
        raise ValueError(f"cannot find the scan input of {victim}")
    body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1))
    with open(out_path, "w") as handle:
        handle.write(text[:match.start(1)] + body + text[match.end(1):])
    say(f"chain {chain} cut at flop {len(flops) // 2} of {len(flops)}: {victim} shifts in a constant")


# Leave one clock gate out of a copy of the first netlist, for the bad input
def remove_gate(netlist_paths, out_path, gate):
    with open(netlist_paths[0]) as handle:
        text = handle.read()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", gate):
        name = re.escape(gate) + r"\s*\("
    else:
        name = re.escape("\\" + gate) + r"\s+\("
    matches = list(re.finditer(r"\n\s*ICG\w*\s+" + name + r"[^;]*\);", text))
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} clock gates named {gate} in {netlist_paths[0]}")
    with open(out_path, "w") as handle:
        handle.write(text[:matches[0].start()] + text[matches[0].end():])
    say(f"clock gate {gate} left out of {out_path}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top's first")
    parser.add_argument("--models", required=True, help="file that lists the cell models, one a line")
    parser.add_argument("--build", required=True, help="folder for the bench and logs")
    parser.add_argument("--clocks", default="clk reg_clk", help="ports that take the shift clock")
    parser.add_argument("--high", default="rst_n reg_rst_n", help="inputs held high")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--test", default="test_mode")
    parser.add_argument("--unscanned", default="", help="glob patterns of flops allowed off the chains")
    parser.add_argument("--gates", action="append", default=[], metavar="MODULE=COUNT",
                        help="number of clock gates that a module must have")
    parser.add_argument("--break-chain", type=int, help="write a copy of the netlist with this chain cut, and stop")
    parser.add_argument("--remove-gate", help="write a copy of the netlist without this clock gate, and stop")
    parser.add_argument("--out", help="netlist to write with --break-chain or --remove-gate")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for the simulation")
    options = parser.parse_args()

    with open(options.models) as handle:
        model_files = [line.strip() for line in handle if line.strip()]
    missing = [path for path in options.netlist + model_files if not os.path.isfile(path)]
    if missing:
        say(f"FAIL missing input {missing[0]}")
        return 1

    if options.break_chain is not None or options.remove_gate:
        if not options.out:
            say("FAIL --break-chain and --remove-gate need --out")
            return 1
        if options.remove_gate:
            remove_gate(options.netlist, options.out, options.remove_gate)
        else:
            break_chain(options.netlist, options.out, options.top, options.break_chain, cell_directions(model_files))
        return 0

    expected_gates = {}
    for entry in options.gates:
        module, _, count = entry.partition("=")
        if not count.isdigit():
            say(f"FAIL --gates {entry} is not MODULE=COUNT")
            return 1
        expected_gates[module] = int(count)

    # Trace the blocks first, then the top
    start = time.time()
    directions = cell_directions(model_files)
    modules = {}
    for path in options.netlist:
        say(f"reading {path}")
        modules.update(parse_netlist(path))
    if options.top not in modules:
        say(f"FAIL no module {options.top}")
        return 1
    failures = []
    sub_chains = {}
    gates = {}
    blocks = {name: module for name, module in modules.items() if name != options.top}
    unscanned = options.unscanned.split()
    for name, module in blocks.items():
        chains, block_failures, gates[name] = trace_module(Netlist(module, directions, {}), {}, options.enable,
                                                           unscanned)
        failures += [f"{name}: {text}" for text in block_failures]
        sub_chains[name] = {start: (end, length, parity) for start, end, length, parity in chains if end}
    top = modules[options.top]
    chains, top_failures, gates[options.top] = trace_module(Netlist(top, directions, blocks), sub_chains,
                                                            options.enable, unscanned)
    failures += top_failures

    # Every clock gate of the design must be among those checked
    for module, count in expected_gates.items():
        if module not in gates:
            failures.append(f"no module {module} to count clock gates in")
        elif gates[module] != count:
            failures.append(f"{module} has {gates[module]} clock gates, where {count} are expected")
    say(f"traced in {time.time() - start:.0f} s")
    for text in failures[:20]:
        say(f"FAIL {text}")
    if len(failures) > 20:
        say(f"FAIL and {len(failures) - 20} more")

    # Shift a pattern through every chain in the simulator
    os.makedirs(options.build, exist_ok=True)
    bench = os.path.join(options.build, "scan_shift_tb.sv")
    write_bench(bench, top, chains, options.clocks.split(), options.high.split(), options.enable, options.test)
    files = os.path.join(options.build, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(options.netlist + model_files + [bench]) + "\n")
    template = os.environ.get("SIM_COMMAND")
    if not template:
        say("FAIL SIM_COMMAND is not set")
        return 1
    command = (template.replace("{files}", shlex.quote(files)).replace("{top}", "scan_shift_tb")
               .replace("{build}", shlex.quote(options.build)))
    log = os.path.join(options.build, "simulation.log")
    say(f"simulating, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(["bash", "-c", command], stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("scan:"):
            print(line, flush=True)
    say(f"simulated in {time.time() - start:.0f} s")
    if code is None:
        failures.append(f"the simulation did not end within {options.timeout} s")
    elif code != 0 or "SCAN PASS" not in lines:
        failures.append(f"the simulation failed (exit {code}), see {log}")

    if failures:
        say(f"FAIL {len(failures)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
