#!/usr/bin/env python3
# Hand-off constraints and view check

import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import OrderedDict, defaultdict


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input: {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Read the ports of the block's module, bit by bit, with their direction
def netlist_ports(path, block):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(block)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {block}")
    ports = OrderedDict()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    if not ports:
        fail(f"{path} declares no port of {block}")
    return ports


# Read the outline, the pins with their direction, use and shapes, and the blocked layers
def lef_macro(path, block):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(block)}\s*$(.*?)^END\s+{re.escape(block)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {block}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"{path} gives no SIZE for {block}")
    pins = OrderedDict()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    blocked = []
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        blocked = list(OrderedDict.fromkeys(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))))
    return float(size.group(1)), float(size.group(2)), pins, blocked


# Read the cell's pins with their direction, and the clock tree paths by slew
def liberty_pins(path, block):
    text = read_text(path)
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(block)}\"?\s*\)", text)
    if not match:
        fail(f"{path} has no cell {block}")
    templates = dict(re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"", text))
    pins = {}
    trees = defaultdict(dict)
    for found in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text[match.end():], re.M):
        start = match.end() + found.end()
        depth, index = 1, start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        pins[found.group(1)] = direction.group(1) if direction else ""
        for kind in ("min", "max"):
            tree = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]*)\"",
                             body)
            if tree:
                slews = [float(value) for value in templates.get(tree.group(1), "").split(",") if value]
                values = [float(value) for value in tree.group(2).split(",")]
                trees[found.group(1)][kind] = list(zip(slews, values))
    return pins, trees


def spef_ports(path):
    text = read_text(path)
    design = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)", text, re.M)
    section = re.search(r"^\*PORTS\s*$(.*?)^\*(?:D_NET|R_NET|END)", text, re.S | re.M)
    names = {}
    if section:
        for line in section.group(1).splitlines():
            words = line.split()
            if words:
                names[words[0]] = words[0]
    name_map = dict(re.findall(r"^(\*\d+)\s+(\S+)", text, re.M))
    return (design.group(1) if design else ""), {name_map.get(key, key).replace("\\", "") for key in names}


# Constraints for the level above

def logical_lines(text):
    command = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not command and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            command += stripped[:-1] + " "
            continue
        yield " ".join((command + stripped).split())
        command = ""
    if command:
        yield " ".join(command.split())


PORT_OBJECT = re.compile(r"\[get_ports \{([^}]*)\}\]")
PORT_LIST = re.compile(r"\[list ((?:\[get_ports \{[^}]*\}\]\s*)+)\]")
INTERNAL = re.compile(r"\[get_(pins|cells|nets)\b")
# Block-wide settings that are the block's own business
DROPPED = ("current_design", "set_timing_derate", "set_propagated_clock")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def wrapped(template, names):
    names = sorted(dict.fromkeys(names), key=natural)
    chunks = [" ".join(names[index:index + 6]) for index in range(0, len(names), 6)]
    joined = " \\\n    ".join(chunks)
    return template.replace("@PORTS@", "{" + joined + "}")


def write_constraints(arguments):
    ports = netlist_ports(arguments.netlist, arguments.block)
    text = read_text(arguments.raw)
    if "create_clock" not in text:
        fail(f"{arguments.raw} defines no clock")

    groups = OrderedDict()
    kept = dropped = 0
    clocks, delayed, cased, cut = [], set(), set(), set()
    for command in logical_lines(text):
        command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
        if command.split()[0] in DROPPED or INTERNAL.search(command):
            dropped += 1
            continue
        command = PORT_LIST.sub(lambda match: "[get_ports {" + " ".join(PORT_OBJECT.findall(match.group(1))) + "}]",
                                command)
        objects = PORT_OBJECT.findall(command)
        names = [name for group in objects for name in group.split()]
        unknown = [name for name in names if name not in ports]
        if unknown:
            fail(f"{arguments.raw} names {unknown[0]}, which is no port of the netlist")
        verb = command.split()[0]
        if verb == "create_clock":
            clocks.append(re.search(r"-name (\S+)", command).group(1))
        elif verb == "set_input_delay":
            delayed.update(names)
        elif verb == "set_case_analysis":
            cased.update(names)
        elif verb == "set_false_path" and "-from" in command and "-hold" not in command and "-setup" not in command:
            cut.update(names)
        if len(objects) == 1:
            template = PORT_OBJECT.sub("[get_ports @PORTS@]", command)
            groups.setdefault(template, []).extend(names)
        else:
            groups.setdefault(command, [])
        kept += 1

    sources = [name for template, members in groups.items() if template.startswith("create_clock") for name in members]
    loose = [name for name, direction in ports.items() if direction == "input"
             and name not in delayed | cased | cut and name not in sources]

    unconstrained = [name for name, direction in ports.items()
                     if direction == "output" and not any(name in members for template, members in groups.items()
                                                          if template.startswith("set_output_delay"))]
    if unconstrained:
        fail(f"{len(unconstrained)} outputs have no output delay, such as {unconstrained[0]}")

    lines = [f"# {arguments.block}, {arguments.mode} mode, at the block's ports", "# Times in ps, capacitance in fF."]
    if arguments.grade:
        lines.append(f"# Speed grade {arguments.grade}, main clock period {arguments.period:g} ps")
    lines.append("")
    for template, names in groups.items():
        lines.append(wrapped(template, names) if names else template)
    if loose:
        lines += ["", "# Inputs that the block synchronizes itself"]
        lines.append(wrapped("set_false_path -from [get_ports @PORTS@]", loose))
    if len(clocks) > 1:
        lines += ["", "# The block crosses between its clocks inside, through synchronizers"]
        lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {{{clock}}}" for clock in clocks))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    say(f"{arguments.block} {arguments.mode}: {len(clocks)} clocks, {kept} commands kept in {len(groups)} groups, "
        f"{dropped} on the block's inside left out, {len(loose)} asynchronous inputs, wrote {arguments.out}")


# View check

def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    sides = []
    if abs(x0) < 1e-6:
        sides.append("left")
    if abs(x1 - width) < 1e-6:
        sides.append("right")
    if abs(y0) < 1e-6:
        sides.append("bottom")
    if abs(y1 - height) < 1e-6:
        sides.append("top")
    return sides


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# Return the period of a clock as a constraint file or report gives it
def clock_period(path, pattern):
    found = re.search(pattern, read_text(path), re.M)
    return float(found.group(1)) if found else None


def check_views(arguments):
    block, folder = arguments.block, arguments.dir
    view = arguments.name or block
    ports = netlist_ports(os.path.join(folder, f"{view}.v"), block)
    say(f"{block}: {len(ports)} ports in the netlist")
    problems = []

    # Abstract
    width, height, pins, blocked = lef_macro(os.path.join(folder, f"{view}.lef"), block)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in ports:
        if name not in signals:
            problems.append(f"port {name} of the netlist has no pin in the abstract")
        elif signals[name]["direction"] != ports[name]:
            problems.append(f"pin {name} is {signals[name]['direction']} in the abstract and {ports[name]} in the netlist")
    problems += [f"pin {name} of the abstract is no port of the netlist" for name in signals if name not in ports]
    if not supplies:
        problems.append("the abstract has no supply pin")
    sides = {}
    for name, pin in signals.items():
        found = sorted({side for shape in pin["shapes"] for side in edge_of(shape, width, height)})
        if not found:
            problems.append(f"pin {name} does not reach the outline")
        sides[name] = (",".join(found), ",".join(sorted({shape[0] for shape in pin["shapes"]})))

    # Timing views
    libraries = sorted(name for name in os.listdir(folder) if name.startswith(f"{view}_") and name.endswith(".lib"))
    for mode in arguments.modes:
        for corner in arguments.corners:
            if f"{view}_{mode}_{corner}.lib" not in libraries:
                problems.append(f"no timing view {view}_{mode}_{corner}.lib")
    trees = {}
    for library in libraries:
        lib_pins, lib_trees = liberty_pins(os.path.join(folder, library), block)
        lib_signals = {name: direction for name, direction in lib_pins.items() if name not in supplies}
        missing = [name for name in ports if name not in lib_signals]
        extra = [name for name in lib_signals if name not in ports]
        if missing:
            problems.append(f"{library} lacks {len(missing)} ports of the netlist, such as {missing[0]}")
        if extra:
            problems.append(f"{library} has {len(extra)} pins that are no ports of the netlist, such as {extra[0]}")
        for name, direction in lib_signals.items():
            if name in ports and direction != ports[name]:
                problems.append(f"{library} gives {name} as {direction}, the netlist as {ports[name]}")
        trees[library] = lib_trees

    # Parasitics
    design, spef_names = spef_ports(os.path.join(folder, f"{view}.spef"))
    if design != block:
        problems.append(f"{view}.spef is for design {design or 'none'}")
    missing = [name for name in ports if name not in spef_names]
    if missing:
        problems.append(f"{view}.spef lacks {len(missing)} ports, such as {missing[0]}")

    # Constraints for the level above
    for mode in arguments.modes:
        path = os.path.join(folder, f"{view}_{mode}.sdc")
        text = read_text(path)
        named = {name for group in PORT_OBJECT.findall(text) for name in group.split() if name != "\\"}
        unknown = sorted(named - set(ports))
        if unknown:
            problems.append(f"{view}_{mode}.sdc names {unknown[0]}, which is no port")
        silent = [name for name in ports if name not in named]
        if silent:
            problems.append(f"{view}_{mode}.sdc leaves {len(silent)} ports out, such as {silent[0]}")

    # Main clock of the grade, in the functional constraints and the flat
    # timing report where the level has one
    if arguments.period:
        timed = [(f"{view}_func.sdc", r"^create_clock -name clk -period (\S+)")]
        if os.path.isfile(os.path.join(folder, f"{view}_flat_timing.rpt")):
            timed.append((f"{view}_flat_timing.rpt", r"^Clock clk period (\S+) ps"))
        for name, pattern in timed:
            period = clock_period(os.path.join(folder, name), pattern)
            if period is None:
                problems.append(f"{name} gives no period for clk")
            elif abs(period - arguments.period) > 0.05:
                problems.append(f"{name} times clk at {period:g} ps, not the {arguments.period:g} ps of grade {arguments.grade}")

    # Layout
    gds = os.path.join(folder, f"{view}.gds")
    try:
        import klayout.db as db
    except ImportError:
        fail("the KLayout module is needed to read the GDS")
    if not os.path.isfile(gds):
        fail(f"missing input: {gds}")
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [block]:
        problems.append(f"{view}.gds has the top cells {' '.join(tops) or 'none'}")
    else:
        called = {layout.cell(index).name for index in layout.cell(block).called_cells()}
        for macro in arguments.macros:
            if macro not in called:
                problems.append(f"{view}.gds places no {macro}")
        box = layout.cell(block).dbbox()
        if box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
            problems.append(f"{view}.gds spans {box}, beyond the outline of {width} x {height} um")

    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        fail(f"{block}: {len(problems)} problems in the views")

    # Pin report
    report = [f"{block}: outline {width:.3f} x {height:.3f} um, {len(ports)} signal ports", ""]
    report.append(f"{'bus':<18} {'dir':<7} {'bits':>5}  {'edge':<8} {'layer':<6} {'from um':>9} {'to um':>9}")
    buses = OrderedDict()
    for name in signals:
        buses.setdefault((bus_of(name), sides[name]), []).append(name)
    for (bus, (side, layer)), names in sorted(buses.items(), key=lambda item: (item[0][1], item[0][0])):
        along = []
        for name in names:
            for shape in signals[name]["shapes"]:
                along.append((shape[2] + shape[4]) / 2 if side in ("left", "right") else (shape[1] + shape[3]) / 2)
        report.append(f"{bus:<18} {signals[names[0]]['direction']:<7} {len(names):>5}  {side:<8} {layer:<6} "
                      f"{min(along):>9.3f} {max(along):>9.3f}")
    report.append("")
    counts = defaultdict(int)
    for side, layer in sides.values():
        counts[(side, layer)] += 1
    report.append("Pins by edge: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(counts.items())))
    for name, pin in supplies.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        report.append(f"Supply {name} ({pin['use'].lower()}): {len(pin['shapes'])} shapes on {' '.join(layers)}")
    report.append("Layers blocked over the outline: " + " ".join(blocked))
    report += ["", "Clock tree path from each clock pin to the registers, rising edge, by the slew at the pin (ps)"]
    for library, lib_trees in trees.items():
        for pin, kinds in lib_trees.items():
            if "min" in kinds and "max" in kinds:
                report.append(f"{library} {pin}: " + ", ".join(
                    f"{slew:g}: {early:.1f} to {late:.1f}" for (slew, early), (_, late) in zip(kinds["min"], kinds["max"])))
    with open(os.path.join(folder, f"{view}_pins.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")

    # Manifest
    names = sorted(name for name in os.listdir(folder)
                   if os.path.isfile(os.path.join(folder, name)) and not name.endswith("manifest.txt"))
    with open(os.path.join(folder, f"{view}_manifest.txt"), "w") as handle:
        handle.write(f"{block} hand-off from {arguments.source}, commit {arguments.commit}\n")
        if arguments.grade:
            handle.write(f"Speed grade {arguments.grade}, main clock clk period {arguments.period:g} ps\n")
        for name in names:
            path = os.path.join(folder, name)
            handle.write(f"{digest(path)}  {os.path.getsize(path):>10}  {name}\n")
    say(f"{block}: netlist, abstract, {len(libraries)} timing views, parasitics, constraints and GDS agree "
        f"on {len(ports)} ports; pins by edge: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--block", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--raw", required=True)
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--grade", default="")
    sdc.add_argument("--period", type=float)
    check = commands.add_parser("check")
    check.add_argument("--block", required=True)
    check.add_argument("--dir", required=True)
    check.add_argument("--modes", nargs="+", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--macros", nargs="*", default=[])
    check.add_argument("--source", default="")
    check.add_argument("--commit", default="")
    check.add_argument("--name", default="")
    check.add_argument("--grade", default="")
    check.add_argument("--period", type=float)
    arguments = parser.parse_args()
    if arguments.command == "sdc":
        write_constraints(arguments)
    else:
        check_views(arguments)


if __name__ == "__main__":
    main()
