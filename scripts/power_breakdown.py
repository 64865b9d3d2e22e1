#!/usr/bin/env python3
# Power change between two sign-off runs

import argparse
import collections
import re
import sys


def say(text):
    print(f"power: {text}", flush=True)


# Instance power and sign-off's group of each instance from one power folder
def load(folder):
    try:
        log = open(f"{folder}/clocks.log").read()
        lines = open(f"{folder}/instances.tsv").read().splitlines()[1:]
    except OSError as error:
        say(f"FAIL cannot read {folder}: {error}")
        sys.exit(1)
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M)}
    cells = {}
    for line in lines:
        name, master, internal, switching, leakage, total = line.split("\t")
        cells[name] = (master, float(internal), float(switching), float(leakage), float(total))
    if not cells or not groups:
        say(f"FAIL {folder} holds no instance power or no groups")
        sys.exit(1)
    return groups, cells


def stem(master):
    return master.rsplit("_ASAP7", 1)[0]


# Sort each instance by what happened to it between the runs
def change(name, before, after):
    if name.startswith("spare_") or name.startswith("idle_clock"):
        return "spare cells"
    if before and after:
        if before[0] == after[0]:
            return "same cell"
        if stem(before[0]) == stem(after[0]):
            return "threshold swap"
        return "resized"
    return "added" if after else "removed"


def main():
    parser = argparse.ArgumentParser(description="Power change by group between two sign-off power folders")
    parser.add_argument("before", help="power folder of the first run")
    parser.add_argument("after", help="power folder of the second run")
    parser.add_argument("--copies", type=int, default=1, help="copies of the block in the chip")
    options = parser.parse_args()

    groups_before, before = load(options.before)
    groups_after, after = load(options.after)
    table = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        watts_before, watts_after = (old[4] if old else 0.0), (new[4] if new else 0.0)
        if watts_before == 0 and watts_after == 0:
            continue
        group = groups_after.get(name, groups_before.get(name, "combinational"))
        for key in ((group, "all"), (group, change(name, old, new)), ("total", "all")):
            table[key][0] += watts_before
            table[key][1] += watts_after
            table[key][2] += 1

    scale = 1e3 * options.copies
    say(f"{options.before} to {options.after}, mW for {options.copies} copies")
    print(f"{'group':14} {'change':16} {'cells':>6} {'before':>9} {'after':>9} {'delta':>9}")
    for (group, kind), (old, new, count) in sorted(table.items(), key=lambda item: (item[0][0] == "total", item[0])):
        print(f"{group:14} {kind:16} {count:6d} {old * scale:9.3f} {new * scale:9.3f} {(new - old) * scale:+9.3f}")


if __name__ == "__main__":
    main()
