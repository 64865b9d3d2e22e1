#!/usr/bin/env python3
# SAIF activity over the dump window

import argparse
import re
import sys

TIMES = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)")
WINDOW = re.compile(r"^activity: (from|to) cycle (\d+) at (\d+) ps$")


def say(text):
    print(f"saif: {text}", flush=True)


def window_of(log_path):
    found = {}
    with open(log_path) as handle:
        for line in handle:
            match = WINDOW.match(line.strip())
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Restate a dump's SAIF over the window that the bench dumped")
    parser.add_argument("--log", required=True, help="run log with the bench's activity lines")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", required=True, help="clock net, as SCOPE/NET, that must toggle twice a cycle")
    options = parser.parse_args()

    # Read the window from the run log
    found = window_of(options.log)
    if set(found) != {"from", "to"}:
        say(f"FAIL {options.log} does not give the start and end of the dump window")
        return 1
    (first_cycle, start), (last_cycle, end) = found["from"], found["to"]
    if end <= start:
        say(f"FAIL the window from {start} to {end} ps is empty")
        return 1
    length = end - start

    # Rewrite DURATION and T0, which count from time 0, over the window alone
    failures = []
    scope = []
    clock_toggles = None
    nets = 0
    with open(options.input) as source, open(options.output, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                if text.replace(" ", "") != "(TIMESCALE1ps)":
                    failures.append(f"timescale {text} is not 1 ps")
            elif text.startswith("(DURATION"):
                duration = int(text.strip("()").split()[1])
                if abs(duration - end) > 1:
                    failures.append(f"DURATION {duration} differs from the run's end at {end} ps")
                line = line.replace(str(duration), str(length))
            elif text.startswith("(INSTANCE"):
                scope.append(text.split()[1])
            elif text.startswith("(NET") or text.startswith("(PORT"):
                scope.append(None)
            elif text == ")" and scope:
                scope.pop()
            elif "(T0 " in text:
                fields = dict((key, int(value)) for key, value in TIMES.findall(text))
                fields["T0"] -= start
                total = fields["T0"] + fields["T1"] + fields.get("TX", 0) + fields.get("TZ", 0)
                name = "/".join([part for part in scope if part] + [text.split()[0][1:]])
                if fields["T0"] < 0 or total != length:
                    failures.append(f"net {name} spans {total} ps of the {length} ps window")
                if name == options.clock:
                    clock_toggles = fields["TC"]
                line = TIMES.sub(lambda match: f"({match.group(1)} {fields.get(match.group(1), int(match.group(2)))})",
                                 line)
                nets += 1
            target.write(line)

    # Insist on two toggles of the clock in every cycle of the window
    cycles = last_cycle - first_cycle
    if clock_toggles is None:
        failures.append(f"no net {options.clock}")
    elif abs(clock_toggles - 2 * cycles) > 2:
        failures.append(f"{options.clock} toggles {clock_toggles} times in {cycles} cycles")
    for message in failures[:10]:
        say(f"FAIL {message}")
    if failures:
        say(f"FAIL {len(failures)} faults in {options.input}")
        return 1
    say(f"{nets} nets over cycles {first_cycle} to {last_cycle} ({length} ps), "
        f"{options.clock} toggles {clock_toggles} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
