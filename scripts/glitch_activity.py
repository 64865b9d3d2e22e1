#!/usr/bin/env python3
# Pin activity of a replay

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

TIMES = re.compile(r"\((T0|T1|TX|TZ|TC|IG) (\d+)\)")
WINDOW = re.compile(r"^activity: (from|to) cycle (\d+) at (\d+) ps$")


def say(text):
    print(f"activity: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# Return the window of a run log as (first cycle, start ps, last cycle, end ps)
def window_of(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = WINDOW.match(line.strip())
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if set(found) != {"from", "to"}:
        fail(f"{path} does not give the start and end of the activity window")
    return found["from"] + found["to"]


# Return the duration and each net's times and toggles from the scope's
# NET section of a SAIF file
def read_nets(path, scope):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    duration = None
    nets = {}
    path_names = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.strip("()").split()[1])
            elif text.startswith("(TIMESCALE") and text.replace(" ", "") != "(TIMESCALE1ps)":
                fail(f"{path}: timescale {text} is not 1 ps")
            elif text.startswith("(INSTANCE"):
                path_names.append(text.split()[1])
            elif text.startswith("(NET") or text.startswith("(PORT"):
                path_names.append(None)
            elif text == ")" and path_names:
                path_names.pop()
            elif "(TC " in text:
                if "/".join(name for name in path_names if name) != scope:
                    continue
                name = text.split()[0][1:].replace("\\", "")
                nets[name] = {key: int(value) for key, value in TIMES.findall(text)}
    if duration is None or not nets:
        fail(f"{path} holds no activity under {scope}")
    return duration, nets


def main():
    parser = argparse.ArgumentParser(description="Give the replay's net activity to every pin of the tile")
    parser.add_argument("--saif", required=True, help="the simulator's activity of the tile's nets")
    parser.add_argument("--log", required=True, help="replay log with the window lines")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="glitch_tb/dut")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Check the window and the clock against the run log
    first_cycle, start, last_cycle, end = window_of(options.log)
    duration, nets = read_nets(options.saif, options.scope)
    if duration != end - start:
        fail(f"{options.saif} lasts {duration} ps, the window from cycle {first_cycle} to {last_cycle} "
             f"{end - start} ps")
    cycles = last_cycle - first_cycle
    clock = nets.get("clk", {}).get("TC")
    if clock is None or abs(clock - 2 * cycles) > 2:
        fail(f"clk toggles {clock} times in the {cycles} cycles of {options.saif}")
    say(f"{len(nets)} nets over cycles {first_cycle} to {last_cycle} ({duration} ps), clk toggles {clock} times")

    # Give each cell pin the activity of its net
    netlist = power_units.Netlist(options.netlist)
    missing = set()
    pins = 0
    with open(options.output, "w") as target:
        target.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        scope = options.scope.split("/")
        for name in scope:
            target.write(f"(INSTANCE {name}\n")

        def counts(net):
            times = nets[net]
            return " ".join(f"({key} {times.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))

        target.write("(NET\n")
        for port in netlist.ports:
            if port in nets:
                target.write(f"({escape(port)} {counts(port)})\n")
            else:
                missing.add(port)
        target.write(")\n")
        for instance, (master, connections) in netlist.cells.items():
            rows = []
            for pin, net in connections.items():
                if re.match(r"\d+'[bh]", net):
                    continue
                if net not in nets:
                    missing.add(net)
                    continue
                rows.append(f"({escape(pin)} {counts(net)})")
            if rows:
                target.write(f"(INSTANCE {escape(instance)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
                pins += len(rows)
        target.write(")\n" * (len(scope) + 1))
    if missing:
        fail(f"{len(missing)} nets of {options.netlist} have no activity in {options.saif}, "
             f"such as {sorted(missing)[0]}")
    say(f"{pins} cell pins and {len(netlist.ports)} ports written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
