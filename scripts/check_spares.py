#!/usr/bin/env python3
# Spare cell reach and area

import argparse
import fnmatch
import os
import re
import sys
import time

STARTED = time.time()
REGISTERS = ["SDFH*", "SDFL*", "DFFH*", "DFFL*", "DFFASR*", "ASYNC_DFF*", "DLL*", "DHL*"]

# Classes of cells that draw no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
PHYSICAL_NAMES = ("FILLER*", "DECAP*", "TAPCELL*")


def say(text):
    print(f"spares: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing input: LEF {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "lef": path}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif name and words[0] == "SIZE":
                    try:
                        macros[name]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        fail(f"{path}: cannot read the size of {name}: '{line.strip()}'")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"{macro['lef']}: {name} has no SIZE")
    return macros


# Read the die, rows, components and blockages, and stop at the wiring
def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing input: DEF {path}")
    layout = {"units": None, "die": None, "rows": [], "components": {}, "blockages": [], "design": None}
    section = None
    statement = ""
    declared = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        fail(f"{path}:{number}: cannot read DIEAREA '{text}'")
                    layout["die"] = numbers
                elif words[0] == "ROW":
                    layout["rows"].append(read_row(path, number, words))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                    declared = int(words[1])
                    count = 0
                elif words[0] in ("NETS", "SPECIALNETS") and layout["components"]:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path}:{number}: unterminated statement in {section}")
                if count != declared:
                    fail(f"{path}: {section} declares {declared} entries and holds {count}")
                section = None
                continue
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            count += 1
            if section == "COMPONENTS":
                component = read_component(path, number, statement)
                layout["components"][component["name"]] = component
            else:
                layout["blockages"].extend(read_blockage(path, number, statement))
            statement = ""
    if section:
        fail(f"{path}: {section} has no END")
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not layout["components"]:
        fail(f"{path}: no COMPONENTS")
    return layout


def read_row(path, number, words):
    try:
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
    except (IndexError, ValueError):
        fail(f"{path}:{number}: cannot read ROW '{' '.join(words)}'")
    return {"site": words[2], "x": x, "y": y, "sites": count_x * count_y, "step": step_x, "count_x": count_x}


def read_component(path, number, statement):
    match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", statement)
    if not match:
        fail(f"{path}:{number}: cannot read component '{statement}'")
    name, master, rest = match.groups()
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
    if place:
        status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
    elif re.search(r"\+\s*UNPLACED", rest) or "+" not in rest:
        status, x, y, orient = "UNPLACED", None, None, None
    else:
        fail(f"{path}:{number}: cannot read the placement of {name}: '{statement}'")
    return {"name": name, "master": master, "status": status, "x": x, "y": y, "orient": orient}


def read_blockage(path, number, statement):
    if not statement.startswith("- PLACEMENT"):
        return []
    if "POLYGON" in statement:
        fail(f"{path}:{number}: placement blockage polygons are not read: '{statement}'")
    numbers = [int(word) for word in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
    if "RECT" not in statement or len(numbers) % 4:
        fail(f"{path}:{number}: cannot read blockage '{statement}'")
    return [numbers[index:index + 4] for index in range(0, len(numbers), 4)]


def leaf(name):
    return re.split(r"[/.]", name.replace("\\", ""))[-1]


def stem(master):
    return master.split("_ASAP7")[0]


def matches(master, kind):
    return master == kind or stem(master) == kind


def any_match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Give the box of a placed cell in microns
def box(component, macro, units):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return x, y, x + width, y + height


def centre(component, macro, units):
    x1, y1, x2, y2 = box(component, macro, units)
    return (x1 + x2) / 2, (y1 + y2) / 2


# Rows less the placement blockages over them, in square microns
def placeable_area(rows, blockages, units):
    total = 0.0
    for row in rows:
        if not row["step"]:
            continue
        x1, x2 = row["x"], row["x"] + row["step"] * row["count_x"]
        y = row["y"]
        covered = []
        for bx1, by1, bx2, by2 in blockages:
            low, high = max(min(bx1, bx2), x1), min(max(bx1, bx2), x2)
            if min(by1, by2) <= y < max(by1, by2) and low < high:
                covered.append((low, high))
        free = x2 - x1
        reach = x1
        for low, high in sorted(covered):
            low = max(low, reach)
            if high > low:
                free -= high - low
            reach = max(reach, high)
        total += free / units * row["height"]
    return total


def main():
    parser = argparse.ArgumentParser(description="Distance from every register to the nearest spare cell of each type")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or macro LEF (repeatable)")
    parser.add_argument("--types", nargs="+", required=True, help="spare types, as masters or master stems (INVx2)")
    parser.add_argument("--tie", default="TIELOx1", help="tie cell of each spare set")
    parser.add_argument("--max-um", type=float, required=True, help="largest allowed register to spare distance")
    parser.add_argument("--remove", action="append", default=[], metavar="PATTERN",
                        help="drop spares whose instance name matches this glob before measuring (repeatable)")
    parser.add_argument("--remove-region", metavar="X1,Y1,X2,Y2",
                        help="drop spares whose centre lies in this box, given as fractions of the die "
                        "(0,0,1,0.5 is the lower half)")
    parser.add_argument("--register", action="append", default=[], metavar="PATTERN",
                        help=f"masters that count as registers (default {' '.join(REGISTERS)})")
    parser.add_argument("--prefix", default="spare_", help="leaf name prefix of spare instances")
    options = parser.parse_args()
    registers_patterns = options.register or REGISTERS

    # Read the layout
    say(f"reading {options.def_file}")
    macros = read_lefs(options.lef)
    layout = read_def(options.def_file)
    units = layout["units"]
    components = layout["components"]
    say(f"{layout['design']}: {len(components)} components, {len(macros)} LEF macros, {time.time() - STARTED:.1f} s")

    unknown = sorted({component["master"] for component in components.values() if component["master"] not in macros})
    if unknown:
        fail(f"no LEF gives the size of {len(unknown)} masters: {' '.join(unknown[:8])}")
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} components are not placed, for example {unplaced[0]}")

    site_heights = {}
    for macro in macros.values():
        if macro["class"].startswith("CORE") and macro["size"]:
            site_heights.setdefault(macro["size"][1], 0)
            site_heights[macro["size"][1]] += 1
    if not site_heights:
        fail("no core cell in the LEFs gives the row height")
    row_height = max(site_heights, key=site_heights.get)
    for row in layout["rows"]:
        row["height"] = row_height

    # Sort the components
    spares = {kind: [] for kind in options.types}
    ties, registers, strange, loose = [], [], [], []
    logic_area = spare_area = macro_area = 0.0
    for name, component in components.items():
        macro = macros[component["master"]]
        width, height = macro["size"]
        if macro["class"].startswith("BLOCK") or macro["class"].startswith("PAD"):
            macro_area += width * height
            continue
        if any(kind in macro["class"] for kind in PHYSICAL_CLASSES) or any_match(component["master"], PHYSICAL_NAMES):
            continue
        logic_area += width * height
        if not leaf(name).startswith(options.prefix):
            if any_match(stem(component["master"]), registers_patterns):
                registers.append(component)
            continue
        spare_area += width * height
        if component["status"] != "FIXED":
            loose.append(component)
        if matches(component["master"], options.tie):
            ties.append(component)
            continue
        kind = next((kind for kind in options.types if matches(component["master"], kind)), None)
        if kind is None:
            strange.append(component)
        else:
            spares[kind].append(component)
    found = sum(len(group) for group in spares.values()) + len(ties) + len(strange)
    say(f"{len(registers)} registers, {found} spare instances ({len(ties)} {options.tie})")

    # Drop the spares asked for
    region = None
    if options.remove_region:
        try:
            fractions = [float(word) for word in options.remove_region.split(",")]
            assert len(fractions) == 4
        except (ValueError, AssertionError):
            fail(f"cannot read --remove-region {options.remove_region}")
        die_x1, die_y1, die_x2, die_y2 = [value / units for value in layout["die"]]
        region = (die_x1 + fractions[0] * (die_x2 - die_x1), die_y1 + fractions[1] * (die_y2 - die_y1),
                  die_x1 + fractions[2] * (die_x2 - die_x1), die_y1 + fractions[3] * (die_y2 - die_y1))
    if options.remove or region:
        def dropped(component):
            x, y = centre(component, macros[component["master"]], units)
            inside = region and region[0] <= x <= region[2] and region[1] <= y <= region[3]
            return any_match(component["name"], options.remove) or inside

        before = sum(len(group) for group in spares.values()) + len(ties)
        spares = {kind: [component for component in group if not dropped(component)] for kind, group in spares.items()}
        ties = [component for component in ties if not dropped(component)]
        removed = before - sum(len(group) for group in spares.values()) - len(ties)
        described = " ".join(options.remove)
        if region:
            described += f" region ({region[0]:.1f}, {region[1]:.1f}) to ({region[2]:.1f}, {region[3]:.1f}) um"
        say(f"removed {removed} spares matching {described.strip()}")

    # Report counts
    for kind, group in spares.items():
        masters = sorted({component["master"] for component in group})
        say(f"type {kind}: {len(group)} spares {' '.join(masters)}")
    say(f"tie {options.tie}: {len(ties)} cells")

    # Measure each register to the nearest spare of each type
    failures = []
    worst = {}
    places = [(component["name"], centre(component, macros[component["master"]], units)) for component in registers]
    for kind, group in spares.items():
        if not group or not places:
            continue
        targets = [centre(component, macros[component["master"]], units) for component in group]
        largest, seen_by, nearest_name = -1.0, None, None
        for name, (x, y) in places:
            distance, index = min((abs(x - tx) + abs(y - ty), index) for index, (tx, ty) in enumerate(targets))
            if distance > largest:
                largest, seen_by, nearest_name = distance, name, group[index]["name"]
        worst[kind] = (largest, seen_by, nearest_name)
        say(f"type {kind}: largest distance {largest:.2f} um at register {seen_by} (nearest {nearest_name})")

    # Report area and utilization
    placeable = placeable_area(layout["rows"], layout["blockages"], units)
    print(f"FIGURE spare_area_um2 {spare_area:.3f}")
    if logic_area:
        print(f"FIGURE spare_area_share_pct {100 * spare_area / logic_area:.3f}")
    print(f"FIGURE standard_cell_area_um2 {logic_area:.3f}")
    print(f"FIGURE placeable_area_um2 {placeable:.3f}")
    if placeable:
        print(f"FIGURE utilization_pct {100 * logic_area / placeable:.3f}")
        print(f"FIGURE utilization_without_spares_pct {100 * (logic_area - spare_area) / placeable:.3f}")
    say("area counts every cell but fill, decap, tap and macros; utilization is over the rows less placement blockages")

    # Judge
    if worst:
        largest, seen_by, nearest_name = max(worst.values())
        kind = max(worst, key=lambda key: worst[key][0])
        say(f"largest distance {largest:.2f} um: register {seen_by} to {kind} spare {nearest_name}")
        print(f"FIGURE spare_distance_max_um {largest:.3f}")
        if largest > options.max_um:
            failures.append(f"largest register to spare distance {largest:.2f} um is over --max-um "
                            f"{options.max_um:g} ({kind} from {seen_by})")
        over = sorted(key for key, value in worst.items() if value[0] > options.max_um)
        if over:
            say(f"types over {options.max_um:g} um: {' '.join(over)}")
    if not registers:
        failures.append(f"no register found (masters {' '.join(registers_patterns)})")
    for kind, group in spares.items():
        if not group:
            failures.append(f"no spare of type {kind}")
    if not ties:
        failures.append(f"no spare tie cell {options.tie}")
    if strange:
        failures.append(f"{len(strange)} spare instances are of no listed type, for example "
                        f"{strange[0]['name']} {strange[0]['master']}")
    if loose:
        failures.append(f"{len(loose)} spare instances are not FIXED, for example {loose[0]['name']} ({loose[0]['status']})")
    say(f"run time {time.time() - STARTED:.1f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say(f"PASS every register is within {options.max_um:g} um of a spare of each type")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, IndexError, KeyError, OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the inputs: {type(error).__name__} {error}")
