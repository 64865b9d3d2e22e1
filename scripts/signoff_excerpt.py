#!/usr/bin/env python3
# Closing lines of a sign-off run, cut from a log

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the closing lines of one sign-off run out of a log.")
    parser.add_argument("log", help="log that holds the run's printed lines")
    parser.add_argument("--run", required=True, help="the run's folder as the log prints it, such as build/signoff/lane_tile")
    parser.add_argument("--root", required=True, help="checkout whose paths become relative")
    parser.add_argument("--header", required=True, help="first comment line of the excerpt")
    parser.add_argument("--width", type=int, default=300, help="longest detail line kept")
    parser.add_argument("--build", help="real folder behind the checkout's build link, written as build")
    options = parser.parse_args()

    lines = open(options.log, errors="replace").read().splitlines()
    if options.build:
        lines = [line.replace(options.build.rstrip("/") + "/", "build/") for line in lines]
    root = options.root.rstrip("/") + "/"
    start = None
    for index, line in enumerate(lines):
        if line.startswith("signoff ") and line.rstrip().endswith(f"logs in {options.run}") or \
                line.startswith("signoff ") and line.rstrip().endswith(f"logs in {root}{options.run}"):
            start = index
    if start is None:
        print(f"excerpt: FAIL no run with its logs in {options.run} in {options.log}", file=sys.stderr)
        return 1
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("SIGNOFF ")), None)
    if end is None:
        print(f"excerpt: FAIL the run in {options.run} has no verdict line in {options.log}", file=sys.stderr)
        return 1
    body = []
    for line in lines[start:end + 1]:
        line = line.replace(root, "")
        if not re.match(r"^(signoff |PASS|FAIL|N/A|OPEN|SKIP|ERROR|figures:|SIGNOFF |\s+note:|\s+)", line):
            continue
        body.append(line if len(line) <= options.width else line[:options.width])
    print("# " + options.header)
    print(f"# Detail lines are cut to {options.width} characters, and folder names are given relative to the checkout."
          " Written by scripts/signoff_excerpt.py.")
    print("\n".join(body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
