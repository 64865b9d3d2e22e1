#!/usr/bin/env python3
# Design descriptions of the 1.5 GHz grade

import argparse
import sys

PAIRS = (("design.json", "design_1500.json"), ("designs/lane_tile.json", "designs/lane_tile_1500.json"))


def grade_text(text):
    # Take the 1.40625 GHz description with the main clock at 667 ps, and the
    # register port clock, where there is one, at the testbench's seven main
    # clock periods (4.669 ns), which covers the specification's 5 ns
    if text.count('"period_ns": 0.711') != 1 or text.count('"target_ns": 0.711') != 1:
        raise ValueError("the main clock's period_ns and target_ns of 0.711 are not found once each")
    text = text.replace('"period_ns": 0.711', '"period_ns": 0.667').replace('"target_ns": 0.711', '"target_ns": 0.667')
    register = '"port": "reg_clk",\n      "period_ns": 5.0,\n      "target_ns": 5.0'
    if '"reg_clk"' in text:
        if text.count(register) != 1:
            raise ValueError("the register port clock's period_ns and target_ns of 5.0 are not found once")
        text = text.replace(register, '"port": "reg_clk",\n      "period_ns": 4.669,\n      "target_ns": 4.669')
    return text


def main():
    parser = argparse.ArgumentParser(description="Write or check the 1.5 GHz grade's design descriptions.")
    parser.add_argument("--check", action="store_true", help="fail where a committed description differs")
    parser.add_argument("--root", default=".")
    options = parser.parse_args()
    failures = 0
    for source, target in PAIRS:
        try:
            text = grade_text(open(f"{options.root}/{source}").read())
        except (OSError, ValueError) as error:
            print(f"grade design: FAIL {source}: {error}")
            failures += 1
            continue
        if options.check:
            try:
                committed = open(f"{options.root}/{target}").read()
            except OSError as error:
                print(f"grade design: FAIL {target}: {error}")
                failures += 1
                continue
            if committed != text:
                print(f"grade design: FAIL {target} differs from {source} with the 667 ps clock")
                failures += 1
            else:
                print(f"grade design: {target} is {source} with the 667 ps clock")
        else:
            open(f"{options.root}/{target}", "w").write(text)
            print(f"grade design: wrote {target}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
