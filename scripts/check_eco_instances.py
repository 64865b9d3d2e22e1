#!/usr/bin/env python3
# Placement kept through a metal-only ECO

import argparse
import os
import re
import sys
import time

STARTED = time.time()
FIELDS = ("master", "x", "y", "orient", "status")


def say(text):
    print(f"eco instances: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_component(path, number, statement):
    match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", statement)
    if not match:
        fail(f"{path}:{number}: cannot read component '{statement}'")
    name, master, rest = match.groups()
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
    if place:
        return name, {"master": master, "status": place.group(1), "x": int(place.group(2)),
                      "y": int(place.group(3)), "orient": place.group(4)}
    if re.search(r"\+\s*UNPLACED", rest) or "+" not in rest:
        return name, {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    fail(f"{path}:{number}: cannot read the placement of {name}: '{statement}'")


# Read the pins of a net header, up to its first attribute
def read_connections(path, number, text, net):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    depth, group, done = 0, [], False
    for word in words:
        if word == "(":
            if depth:
                fail(f"{path}:{number}: nested parentheses in net {net['name']}")
            depth, group = 1, []
        elif word == ")":
            if not depth:
                fail(f"{path}:{number}: unbalanced parenthesis in net {net['name']}")
            depth = 0
            if len(group) < 2:
                fail(f"{path}:{number}: cannot read a connection of net {net['name']}: ( {' '.join(group)} )")
            net["pins"].add(f"{group[0]} {group[1]}")
        elif depth:
            group.append(word)
        elif word.startswith("+") or word == ";":
            done = True
            break
        else:
            fail(f"{path}:{number}: unexpected '{word}' among the connections of net {net['name']}")
    if depth:
        fail(f"{path}:{number}: a connection of net {net['name']} runs over the line end")
    return done


def read_def(path):
    say(f"reading {path}")
    if not os.path.isfile(path):
        fail(f"missing input: DEF {path}")
    layout = {"design": None, "die": None, "components": {}, "nets": {}}
    section, statement, declared, count = None, "", 0, 0
    net, in_header = None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                words = text.split()
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "DIEAREA":
                    layout["die"] = " ".join(words[1:])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section, declared, count = words[0], int(words[1]), 0
                continue
            if text.startswith("END ") and text.split()[1] == section:
                if statement or (net and not net["closed"]):
                    fail(f"{path}:{number}: unterminated statement in {section}")
                if count != declared:
                    fail(f"{path}: {section} declares {declared} entries and holds {count}")
                section, net = None, None
                continue
            if section == "COMPONENTS":
                statement = f"{statement} {text}" if statement else text
                if statement.endswith(";"):
                    name, component = read_component(path, number, statement)
                    if name in layout["components"]:
                        fail(f"{path}:{number}: component {name} is given twice")
                    layout["components"][name] = component
                    count += 1
                    statement = ""
                continue

            # Nets: the header holds the pins, the wiring follows
            if text.startswith("- "):
                if net and not net["closed"]:
                    fail(f"{path}:{number}: net {net['name']} has no closing ';'")
                header = re.match(r"-\s+(\S+)\s*(.*)$", text)
                name = header.group(1)
                if name in layout["nets"]:
                    fail(f"{path}:{number}: net {name} is given twice")
                net = {"name": name, "pins": set(), "closed": False}
                layout["nets"][name] = net["pins"]
                count += 1
                in_header = not read_connections(path, number, header.group(2), net)
            elif net is None:
                fail(f"{path}:{number}: cannot read '{text}' before the first net")
            elif in_header:
                in_header = not read_connections(path, number, text, net)
            if text.endswith(";"):
                net["closed"] = True
                in_header = False
    if section:
        fail(f"{path}: {section} has no END")
    if layout["design"] is None or layout["die"] is None:
        fail(f"{path}: no DESIGN or DIEAREA")
    if not layout["components"]:
        fail(f"{path}: no COMPONENTS")
    say(f"{layout['design']}: {len(layout['components'])} components, {len(layout['nets'])} nets, "
        f"{time.time() - STARTED:.1f} s")
    return layout


def kind(master):
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "tap"
    if "_ASAP7_" not in master:
        return "macro"
    return "standard cell"


def place(component):
    if component["status"] == "UNPLACED":
        return "UNPLACED"
    return f"{component['status']} ( {component['x']} {component['y']} ) {component['orient']}"


def main():
    parser = argparse.ArgumentParser(description="Compare the components of a base DEF and its metal-only ECO")
    parser.add_argument("base", metavar="BASE_DEF")
    parser.add_argument("eco", metavar="ECO_DEF")
    parser.add_argument("--show", type=int, default=20, help="differences listed of each kind")
    options = parser.parse_args()

    base = read_def(options.base)
    eco = read_def(options.eco)

    # Count each level's components
    for label, layout in (("base", base), ("eco", eco)):
        counts = {}
        for component in layout["components"].values():
            counts[kind(component["master"])] = counts.get(kind(component["master"]), 0) + 1
        listed = ", ".join(f"{counts[key]} {key}" for key in sorted(counts))
        say(f"{label}: {len(layout['components'])} components ({listed})")

    # Compare components
    failures = []
    if base["design"] != eco["design"]:
        failures.append(f"the design is {base['design']} in the base and {eco['design']} in the ECO")
    if base["die"] != eco["die"]:
        failures.append(f"the die area is {base['die']} in the base and {eco['die']} in the ECO")
    removed = sorted(set(base["components"]) - set(eco["components"]))
    added = sorted(set(eco["components"]) - set(base["components"]))
    changed = []
    for name in sorted(set(base["components"]) & set(eco["components"])):
        before, after = base["components"][name], eco["components"][name]
        fields = [field for field in FIELDS if before[field] != after[field]]
        if fields:
            changed.append((name, fields))
    for name in removed[:options.show]:
        component = base["components"][name]
        say(f"removed {name} {component['master']} {place(component)}")
    for name in added[:options.show]:
        component = eco["components"][name]
        say(f"added {name} {component['master']} {place(component)}")
    for name, fields in changed[:options.show]:
        before, after = base["components"][name], eco["components"][name]
        what = ", ".join(sorted({"location" if field in ("x", "y") else field for field in fields}))
        say(f"changed {name} {what}: {before['master']} {place(before)} -> {after['master']} {place(after)}")
    say(f"components: {len(removed)} removed, {len(added)} added, {len(changed)} changed, "
        f"{len(base['components']) - len(removed) - len(changed)} kept")
    if removed or added or changed:
        failures.append(f"{len(removed) + len(added) + len(changed)} components differ "
                        f"({len(removed)} removed, {len(added)} added, {len(changed)} changed)")

    # Report rewired nets
    rewired = 0
    for name in sorted(set(base["nets"]) | set(eco["nets"])):
        before, after = base["nets"].get(name), eco["nets"].get(name)
        if before == after:
            continue
        rewired += 1
        if before is None:
            say(f"net {name} added: {' '.join(f'({pin})' for pin in sorted(after))}")
        elif after is None:
            say(f"net {name} removed: {' '.join(f'({pin})' for pin in sorted(before))}")
        else:
            say(f"net {name} before: {' '.join(f'({pin})' for pin in sorted(before))}")
            say(f"net {name} after: {' '.join(f'({pin})' for pin in sorted(after))}")
    say(f"nets: {rewired} of {len(eco['nets'])} have other connections in the ECO")

    say(f"run time {time.time() - STARTED:.1f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    say("PASS every component keeps its name, master, location, orientation and status")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, IndexError, KeyError, OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the inputs: {type(error).__name__} {error}")
