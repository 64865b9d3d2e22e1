#!/usr/bin/env python3
# Pins of two layouts of one block

import argparse
import re
import sys


def read_pins(path):
    # Return the die area and, in port order, each pin's direction, layer and shapes
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise ValueError(f"{path} has no DIEAREA or PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        entry = " ".join(entry.split())
        name = re.match(r"- (\S+)", entry)
        if not name:
            continue
        if " + USE POWER" in entry or " + USE GROUND" in entry or " + SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) (\( [-\d ]+ \) \( [-\d ]+ \))", entry)
        placed = re.findall(r"\+ (?:PLACED|FIXED) (\( [-\d ]+ \)) (\w+)", entry)
        pins.append((name.group(1), direction.group(1) if direction else "", tuple(shapes), tuple(placed)))
    return " ".join(die.group(1).split()), pins


def main():
    parser = argparse.ArgumentParser(description="Fail where two layouts differ in outline, pins or pin order.")
    parser.add_argument("first")
    parser.add_argument("second")
    options = parser.parse_args()
    try:
        first_die, first = read_pins(options.first)
        second_die, second = read_pins(options.second)
    except (OSError, ValueError) as error:
        print(f"pins: FAIL {error}")
        return 1
    print(f"pins: {len(first)} signal pins in {options.first}, {len(second)} in {options.second}")
    failures = []
    if first_die != second_die:
        failures.append(f"die areas differ: {first_die} against {second_die}")
    if [pin[0] for pin in first] != [pin[0] for pin in second]:
        failures.append("the pin order differs")
    second_by_name = {pin[0]: pin for pin in second}
    moved = [pin[0] for pin in first if pin[0] in second_by_name and pin != second_by_name[pin[0]]]
    missing = [pin[0] for pin in first if pin[0] not in second_by_name]
    if moved:
        failures.append(f"{len(moved)} pins differ in direction, layer, shape or place, first {moved[0]}")
    if missing or len(first) != len(second):
        failures.append(f"{len(missing)} pins of the first are missing from the second")
    for failure in failures:
        print(f"pins: FAIL {failure}")
    if not failures:
        print("pins: same outline, pins and pin order")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
