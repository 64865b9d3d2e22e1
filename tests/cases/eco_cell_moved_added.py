#!/usr/bin/env python3
# ECO DEF with a cell moved and a cell added

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

# Find the site width
step = next((int(line.split()[11]) for line in lines if line.startswith("ROW ") and " STEP " in line), None)
if step is None:
    sys.exit(f"{source}: no ROW with a STEP")

# Move the first placed logic cell by one site
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
pattern = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+.*)$")
moved = None
for index in range(start + 1, len(lines)):
    match = pattern.match(lines[index])
    if match and "_ASAP7_" in match.group(3) and not match.group(3).startswith(("FILLER", "DECAP", "TAPCELL")):
        x, y = int(match.group(4)) + step, int(match.group(5))
        lines[index] = f"{match.group(1)}{x} {y}{match.group(6)}"
        moved = match.group(2)
        break
if moved is None:
    sys.exit(f"{source}: no placed logic cell to move")

# Add a buffer beside it
count = int(lines[start].split()[1])
lines[start] = f"COMPONENTS {count + 1} ;"
lines.insert(start + 1, f"    - eco_added_buffer BUFx2_ASAP7_75t_L + PLACED ( {x + 4 * step} {y} ) N ;")

with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"{target}: moved {moved} by {step} to x {x}, added eco_added_buffer")
