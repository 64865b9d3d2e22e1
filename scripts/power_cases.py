#!/usr/bin/env python3
# Workload vectors with sequencing held

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENCE_BIT = 0x2


def say(text):
    print(f"cases: {text}", flush=True)


# The workload flips the sequencing bit of CONTROL at every apply. The held
# case writes CONTROL at the same cycles with the bit held, so that the
# samples, the register accesses and the apply boundaries stay those of the
# workload.
def held_case(make_cases, control_address, sequencing):
    class HeldCase(make_cases.Case):
        def __init__(self, *arguments):
            super().__init__(*arguments)
            self.requested_control = self.registers.control

        def write(self, address, data, **options):
            if address == control_address:
                data = (data & ~SEQUENCE_BIT) | (SEQUENCE_BIT if sequencing else 0)
            return super().write(address, data, **options)

        def configure(self, sources=None, control=None, **options):
            held = self.registers.control
            self.registers.control = self.requested_control
            count = len(self.accesses)
            super().configure(sources, control=control, **options)
            if not any(access.address == control_address for access in self.accesses[count:]):
                self.registers.control = held
            if control is not None:
                self.requested_control = control

    return HeldCase


def workload(make_cases, case_class):
    saved = make_cases.Case
    make_cases.Case = case_class
    try:
        case = make_cases.case_workload()
    finally:
        make_cases.Case = saved
    case.finish()
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the workload with sequencing held off or on")
    parser.add_argument("--sequencing", choices=("off", "on"), required=True)
    parser.add_argument("--output", required=True, help="folder for workload.hex and window.txt")
    parser.add_argument("--model", default=os.path.join(ROOT, "model"),
                        help="folder of the reference model and the case writer")
    options = parser.parse_args()

    sys.path.insert(0, options.model)
    import make_cases
    from lamego_model import LATENCY, REG_CONTROL

    # Build the workload as written, then the held one
    sequencing = options.sequencing == "on"
    reference = workload(make_cases, make_cases.Case)
    case = workload(make_cases, held_case(make_cases, REG_CONTROL, sequencing))

    # Check that only the sequencing bit differs from the workload
    failures = []
    if case.samples != reference.samples or case.ready != reference.ready:
        failures.append("the samples differ from the workload's")
    schedule = [(access.raised, access.address) for access in case.accesses]
    if schedule != [(access.raised, access.address) for access in reference.accesses]:
        failures.append("the register accesses differ from the workload's")
    boundaries = [(item.epoch, item.boundary) for item in case.applies]
    if boundaries != [(item.epoch, item.boundary) for item in reference.applies]:
        failures.append("the apply boundaries differ from the workload's")
    held = {item.setting.sequence_enable for item in case.applies}
    if held != {sequencing}:
        failures.append(f"sequencing takes the values {sorted(held)} at the applies")
    for item in case.applies:
        if not item.setting.trigger_enable:
            failures.append(f"triggering is off at the apply of cycle {item.boundary}")
    if not case.events:
        failures.append("the run makes no event")
    for message in failures:
        say(f"FAIL {message}")
    if failures:
        return 1

    # Measure from the first cycle in which every stage holds samples of the
    # first applied setting
    first = case.applies[0]
    start = case.global_cycle(first.epoch, first.boundary) + LATENCY
    sources = sorted({event.source for _, _, event in case.events})
    os.makedirs(options.output, exist_ok=True)
    with open(os.path.join(options.output, "workload.hex"), "w") as handle:
        handle.write(case.text())
    with open(os.path.join(options.output, "window.txt"), "w") as handle:
        handle.write(f"{start}\n")
    say(f"sequencing {options.sequencing}: {case.length} cycles, {len(case.applies)} applies, "
        f"{len(case.events)} events of source {'/'.join('AB'[source] for source in sources)}, "
        f"activity from cycle {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
