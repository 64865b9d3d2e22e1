#!/usr/bin/env python3
# Glitch power of the tile by unit

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402
from glitch_activity import read_nets, window_of  # noqa: E402

MULTIPLIERS = ("gain stage", "stage1", "stage2", "stage4", "stage8", "stage16 lookback")
COMPARED = re.compile(r"^replay: outputs of (\d+) cycles compared, (\d+) bits differ, (\d+) bits unknown$", re.M)
ANNOTATION = re.compile(r"^annotation: cells (\d+) of (\d+), paths (\d+) of (\d+), parse errors (\d+)$", re.M)
CHECKS = re.compile(r"^timing checks: (\d+) violations$", re.M)
TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def say(text):
    print(f"glitch: {text}", flush=True)


failures = []


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


def read_text(path):
    if not os.path.isfile(path):
        say(f"FAIL missing input {path}")
        sys.exit(1)
    with open(path) as handle:
        return handle.read()


# Return each instance's cell, then its internal, switching, leakage and
# total power in mW
def read_power(path):
    rows = {}
    for line in read_text(path).splitlines()[1:]:
        name, cell, *values = line.split("\t")
        rows[name] = [cell] + [1e3 * float(value) for value in values]
    return rows


def read_total(path):
    match = TOTAL.search(read_text(path))
    if not match:
        say(f"FAIL {path} has no Total row")
        sys.exit(1)
    return [1e3 * float(value) for value in match.groups()]


# Check a replay log: the outputs of every cycle of the window match lane 8
def check_replay(name, path, cycles):
    text = read_text(path)
    match = COMPARED.search(text)
    if not match:
        fail(f"{name}: {path} gives no comparison of the outputs")
        return
    compared, differ, unknown = map(int, match.groups())
    say(f"{name}: outputs of {compared} cycles compared with lane 8, {differ} bits differ, {unknown} unknown")
    if compared != cycles or differ or unknown:
        fail(f"{name}: the replay's outputs differ from lane 8's in {differ} bits and are unknown in {unknown} "
             f"over {compared} of {cycles} cycles")


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Glitch power of the tile from a replay with and without delays")
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--zero", required=True, help="folder of the zero-delay replay")
    parser.add_argument("--delay", required=True, help="folder of the replay with the delays")
    parser.add_argument("--min-cells", type=float, default=99.0, help="least share of cells with delays, in percent")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Check the annotation and the timing checks of the run with delays
    runs = {"zero": options.zero, "delay": options.delay}
    summary = read_text(os.path.join(options.delay, "annotation.txt"))
    match = ANNOTATION.search(summary)
    if not match:
        fail(f"{options.name}: the run with delays reports no annotation")
    else:
        cells, all_cells, paths, all_paths, errors = map(int, match.groups())
        say(f"{options.name}: delays annotated on {cells} of {all_cells} cells and {paths} of {all_paths} paths, "
            f"{errors} parse errors")
        if all_cells == 0 or 100.0 * cells / all_cells < options.min_cells or paths == 0 or paths < all_paths \
                or errors:
            fail(f"{options.name}: the delays reach {cells} of {all_cells} cells and {paths} of {all_paths} paths "
                 f"with {errors} parse errors")
    match = CHECKS.search(summary)
    if not match:
        fail(f"{options.name}: the run with delays reports no timing checks")
    elif int(match.group(1)):
        fail(f"{options.name}: {match.group(1)} timing check violations in the run with delays")
    else:
        say(f"{options.name}: no timing check violations in the run with delays")

    # Read both runs over the same window
    windows = {run: window_of(os.path.join(folder, "run.log")) for run, folder in runs.items()}
    if windows["zero"] != windows["delay"]:
        fail(f"{options.name}: the runs cover different windows, {windows['zero']} and {windows['delay']}")
    first_cycle, start, last_cycle, end = windows["zero"]
    cycles = last_cycle - first_cycle
    seconds = (end - start) * 1e-12
    nets = {}
    for run, folder in runs.items():
        duration, nets[run] = read_nets(os.path.join(folder, "activity.saif"), "glitch_tb/dut")
        if duration != end - start:
            fail(f"{options.name}: {run} activity lasts {duration} ps, the window {end - start} ps")
        check_replay(f"{options.name}, {run}", os.path.join(folder, "run.log"), cycles)
    if set(nets["zero"]) != set(nets["delay"]):
        fail(f"{options.name}: the runs' activity names different nets")

    # Assign every instance and net to a unit
    netlist = power_units.Netlist(options.netlist)
    design = power_units.Design(netlist, "tile", {})
    design.assign()
    say(f"{options.name}: {len(design.unit)} instances assigned to units")

    def net_unit(net):
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return design.port_unit(driver[1])
        return design.unit.get(driver[0])

    # Insist on the same register toggles in both runs
    changed = []
    for net, (instance, pin) in design.driver.items():
        if instance != "port" and design.kinds[instance] == "register" and net in nets["zero"]:
            if nets["zero"][net]["TC"] != nets["delay"][net]["TC"]:
                changed.append(instance)
    registers = sum(1 for kind in design.kinds.values() if kind == "register")
    say(f"{options.name}: {registers} registers, {len(changed)} of them toggle differently with delays")
    if changed:
        fail(f"{options.name}: {len(changed)} registers toggle differently with delays, such as {changed[0]}")

    if failures:
        say(f"{options.name}: {len(failures)} failures, so the runs are not compared")
        return 1

    # Read the power of both runs
    power = {run: read_power(os.path.join(folder, "power.tsv")) for run, folder in runs.items()}
    totals = {run: read_total(os.path.join(folder, "power.rpt")) for run, folder in runs.items()}
    if set(power["zero"]) != set(power["delay"]):
        fail(f"{options.name}: the runs' power tables hold different instances")
    for run in runs:
        table = sum(row[4] for row in power[run].values())
        if abs(table - totals[run][3]) > 1e-3 * totals[run][3]:
            fail(f"{options.name}: {run} instances sum to {table:.4f} mW, the report's total is {totals[run][3]:.4f} mW")

    # Sum toggles by the driver's unit and power by the instance's unit
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    for net in nets["zero"]:
        unit = net_unit(net)
        if unit is None:
            continue
        sums[unit]["nets"] += 1
        sums[unit]["toggles_zero"] += nets["zero"][net]["TC"]
        sums[unit]["toggles_delay"] += nets["delay"][net]["TC"]
    for name, (cell, *zero) in power["zero"].items():
        unit = design.unit.get(name)
        if unit is None:
            if power_units.kind_of(cell, {}) == "physical":
                continue
            fail(f"{options.name}: instance {name} of the power table has no unit")
            continue
        delay = power["delay"][name][1:]
        sums[unit]["zero_switching_mw"] += zero[1]
        sums[unit]["zero_mw"] += zero[3]
        sums[unit]["glitch_internal_mw"] += delay[0] - zero[0]
        sums[unit]["glitch_switching_mw"] += delay[1] - zero[1]
        sums[unit]["glitch_mw"] += delay[3] - zero[3]

    # Write the units in the breakdown's order, then the groups
    order = {unit: index for index, (unit, _) in enumerate(power_units.TILE_UNITS)}
    columns = ["nets", "toggles_zero", "toggles_delay", "extra_pct", "zero_mw", "zero_switching_mw",
               "glitch_internal_mw", "glitch_switching_mw", "glitch_mw", "glitch_pct"]

    def row_of(label, values):
        extra = values["toggles_delay"] - values["toggles_zero"]
        values["extra_pct"] = 100.0 * extra / values["toggles_zero"] if values["toggles_zero"] else 0.0
        values["glitch_pct"] = 100.0 * values["glitch_mw"] / values["zero_mw"] if values["zero_mw"] else 0.0
        return [label] + [f"{values[key]:.0f}" if key.startswith(("nets", "toggles")) else f"{values[key]:.4f}"
                          for key in columns]

    def group(units):
        total = collections.defaultdict(float)
        for unit in units:
            for key, value in sums[unit].items():
                total[key] += value
        return total

    os.makedirs(options.output, exist_ok=True)
    table = [["unit"] + columns]
    for unit in sorted(sums, key=lambda unit: (order.get(unit[0], 99), unit[1])):
        table.append(row_of(f"{unit[0]} ({unit[1]})" if unit[1] else unit[0], sums[unit]))
    multipliers = [unit for unit in sums if unit[0] in MULTIPLIERS]
    groups = {"multipliers (A)": group([unit for unit in multipliers if unit[1] == "A"]),
              "multipliers (B)": group([unit for unit in multipliers if unit[1] == "B"]),
              "rest": group([unit for unit in sums if unit not in multipliers]),
              "total": group(list(sums))}
    for label, values in groups.items():
        table.append(row_of(label, values))
    with open(os.path.join(options.output, "units.tsv"), "w") as handle:
        handle.write("\n".join("\t".join(row) for row in table) + "\n")

    # Insist that the units add up to both reports
    total = groups["total"]
    for run in runs:
        value = total["zero_mw"] + (total["glitch_mw"] if run == "delay" else 0.0)
        report = totals[run][3]
        if abs(value - report) > 1e-3 * report:
            fail(f"{options.name}: the units sum to {value:.4f} mW in the {run} run, the report to {report:.4f} mW")

    extra = total["toggles_delay"] - total["toggles_zero"]
    say(f"{options.name}: window cycles {first_cycle} to {last_cycle} ({cycles} cycles, {end - start} ps)")
    say(f"{options.name}: toggles {total['toggles_zero']:.0f} at zero delay, {total['toggles_delay']:.0f} with delays, "
        f"{extra:.0f} extra ({100.0 * extra / total['toggles_zero']:.1f}%)")
    say(f"{options.name}: zero delay {totals['zero'][3]:.3f} mW ({totals['zero'][1]:.3f} mW switching), "
        f"with delays {totals['delay'][3]:.3f} mW, glitch power {total['glitch_mw']:.3f} mW "
        f"({100.0 * total['glitch_mw'] / totals['zero'][3]:.1f}%), "
        f"{total['glitch_switching_mw']:.3f} switching and {total['glitch_internal_mw']:.3f} internal")
    for label in ("multipliers (A)", "multipliers (B)", "rest"):
        values = groups[label]
        say(f"{options.name}: {label}, glitch power {values['glitch_mw']:.3f} mW of {values['zero_mw']:.3f} mW "
            f"at zero delay, toggles +{100.0 * (values['toggles_delay'] / values['toggles_zero'] - 1):.1f}%")
    say(f"{options.name}: {seconds * 1e9:.1f} ns of activity, units in {options.output}/units.tsv")
    if failures:
        say(f"{options.name}: {len(failures)} failures")
        return 1
    say(f"{options.name}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
