# GDS with the top cell edited

import sys

import klayout.db as db

source = globals().get("source") or sys.argv[1]
target = globals().get("target") or sys.argv[2]
extra_layer = globals().get("layer")
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Draw a box on the layer given, if any
if extra_layer:
    number, datatype = (int(word) for word in extra_layer.split("/"))
    index = layout.layer(number, datatype)
    top.shapes(index).insert(db.DBox(1, 1, 2, 2).to_itype(layout.dbu))
    layout.write(target)
    print(f"{target}: added a box on {extra_layer} to {top.name}")
    sys.exit(0)

# Move the first logic cell by one site
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
        moved = instance
        break
if moved is None:
    print(f"FAIL {source}: the top cell {top.name} places no logic cell")
    sys.exit(1)
before = moved.trans
moved.transform(db.DTrans(0.054, 0).to_itype(layout.dbu))
layout.write(target)
print(f"{target}: moved {moved.cell.name} of {top.name} from {before} to {moved.trans}")
