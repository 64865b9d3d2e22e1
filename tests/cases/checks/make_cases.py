#!/usr/bin/env python3
# Bad inputs of the layout checks

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = "# Written by tests/cases/checks/make_cases.py; do not edit.\n"


def placed_def(design, cells):
    lines = [HEADER, "VERSION 5.8 ;\n", 'DIVIDERCHAR "/" ;\n', 'BUSBITCHARS "[]" ;\n',
             f"DESIGN {design} ;\n", "UNITS DISTANCE MICRONS 1000 ;\n",
             "DIEAREA ( 0 0 ) ( 10800 2700 ) ;\n", f"COMPONENTS {len(cells)} ;\n"]
    for index, (name, master) in enumerate(cells):
        x = 540 * (index % 20)
        y = 270 * (index // 20)
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
    lines += ["END COMPONENTS\n", "END DESIGN\n"]
    return "".join(lines)


# Four SLVT cells in ten, 40% against at most 35%
def vt_over():
    cells = [(f"logic{index}", "NAND2xp5_ASAP7_75t_L") for index in range(6)]
    cells += [(f"fast{index}", "NAND2xp5_ASAP7_75t_SL") for index in range(4)]
    return placed_def("vt_over", cells)


# Two large hold delay cells among twelve inverters. A rebuffer delay cell
# is left out because its name is not a hold repair's.
def hold_over():
    cells = [(f"logic{index}", "INVx1_ASAP7_75t_L") for index in range(12)]
    cells += [("hold1", "HB4xp67_ASAP7_75t_L"), ("hold2", "HB4xp67_ASAP7_75t_L"),
              ("rebuffer3", "HB4xp67_ASAP7_75t_L")]
    return placed_def("hold_over", cells)


# Four inverters and a cell that no GDS of the kit draws
def gds_no_layout():
    cells = [(f"logic{index}", "INVx1_ASAP7_75t_L") for index in range(4)]
    cells.append(("spare0", "INVx9_ASAP7_75t_L"))
    return placed_def("gds_no_layout", cells)


CASES = {"vt_over.def": vt_over, "hold_over.def": hold_over, "gds_no_layout.def": gds_no_layout}


def main():
    parser = argparse.ArgumentParser(description="Write the bad inputs of the layout checks.")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead")
    options = parser.parse_args()
    stale = 0
    for name, make in CASES.items():
        path = os.path.join(HERE, name)
        text = make()
        if options.check:
            with open(path) as handle:
                if handle.read() != text:
                    print(f"cases: {path} differs from its generator")
                    stale += 1
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"cases: wrote {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
