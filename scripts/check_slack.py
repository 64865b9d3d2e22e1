#!/usr/bin/env python3
# Stage slack against the pending list

import argparse
import os
import re
import sys

# Summary lines that carry the worst slack, by kind. Synthesis reports setup
# only, because hold is not timed before the layout.
SLACK_LINES = {
    "setup": ("setup_wns_ss_ps", "setup_wns_ps"),
    "hold": ("hold_wns_ff_ps",),
    "hold_ss": ("hold_wns_ss_ps",),
}
NOT_TIMED = {"synth": {"hold"}}

# Hold at the slow corner is reported by the hold ECO alone
TIMED_ONLY = {"hold_ss": {"eco"}}

# The ECO closes hold, and the last setup misses of routing, on the routed
# database, so the earlier stages' figures before that repair are only
# reported: hold before the ECO, and setup of the routed database
JUDGED_ONLY = {"hold": {"eco"}, "setup": {"synth", "floorplan", "place", "clock", "eco"}}


def say(text):
    print(f"slack: {text}", flush=True)


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = words[1]
    return figures


# Read 'KEY reason' rows. Keys with a colon belong to the sign-off command.
def read_pending(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: the row '{text}' gives no reason")
            if ":" not in parts[0] and not re.fullmatch(r"[a-z0-9_]+", parts[0]):
                raise ValueError(f"{path}:{number}: '{parts[0]}' is no figure name (lower case, digits and _)")
            rows[parts[0]] = parts[1]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fail on negative slack of a flow stage that the pending list does not list.")
    parser.add_argument("block")
    parser.add_argument("stage")
    parser.add_argument("--build", default="build", help="build folder of the flow")
    parser.add_argument("--mode", help="a second mode, whose summary is MODE_summary.txt")
    parser.add_argument("--summary", help="summary file, in place of BUILD/BLOCK/STAGE/reports/summary.txt")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--name", help="name of the figures in the pending list, in place of BLOCK (BLOCK_1500 for the 1.5 GHz grade)")
    options = parser.parse_args()

    name = f"{options.mode}_summary.txt" if options.mode else "summary.txt"
    summary = options.summary or os.path.join(options.build, options.block, options.stage, "reports", name)
    figure = "_".join(filter(None, (options.name or options.block, options.stage, options.mode)))
    title = " ".join(filter(None, (options.block, options.stage, options.mode)))
    if not os.path.isfile(summary):
        say(f"FAIL no summary {summary}")
        return 1
    try:
        figures = read_summary(summary)
        if os.path.isfile(options.pending):
            rows = read_pending(options.pending)
        else:
            say(f"{options.pending} does not exist, so nothing is pending")
            rows = {}
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    say(f"{title} from {summary}")

    failures = 0
    for kind, names in SLACK_LINES.items():
        key = f"{figure}_{kind}_wns_ps"
        found = [name for name in names if name in figures]
        if kind in NOT_TIMED.get(options.stage, set()):
            say(f"{kind}: not timed at this stage")
            continue
        if options.stage not in TIMED_ONLY.get(kind, {options.stage}):
            continue
        if not found:
            say(f"FAIL {kind}: the summary has no {' or '.join(names)}")
            failures += 1
            continue
        try:
            slack = float(figures[found[0]])
        except ValueError:
            say(f"FAIL {kind}: cannot read {found[0]} {figures[found[0]]}")
            failures += 1
            continue
        if options.stage not in JUDGED_ONLY.get(kind, {options.stage}):
            say(f"{kind}: worst slack {slack:.1f} ps, closed by the ECO, so not judged at this stage")
            if key in rows:
                say(f"FAIL {kind}: {key} is pending, but this stage's {kind} is not judged")
                failures += 1
            continue
        if slack >= 0:
            say(f"{kind}: worst slack {slack:.1f} ps, met")
            if key in rows:
                say(f"FAIL {kind}: {key} is pending but met, so its row must be removed")
                failures += 1
        elif key in rows:
            say(f"{kind}: worst slack {slack:.1f} ps, pending as {key} ({rows[key]})")
        else:
            say(f"FAIL {kind}: worst slack {slack:.1f} ps, and {options.pending} has no row {key}")
            failures += 1

    if failures:
        say(f"FAIL {title}")
        return 1
    say(f"PASS {title}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
