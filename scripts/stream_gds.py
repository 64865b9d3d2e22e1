# Stream a DEF to GDS

import glob
import os
import re
import sys
import time

import klayout.db as db

STARTED = time.time()


def say(text):
    print(f"gds: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def setting(name, environment=None, default=""):
    value = globals().get(name)
    if value is None and environment:
        value = os.environ.get(environment)
    return default if value is None else str(value)


def existing(paths, what):
    for path in paths:
        if not path:
            fail(f"missing input: no {what} given")
        if not os.path.isfile(path):
            fail(f"missing input: {what} {path}")
    return [os.path.abspath(path) for path in paths]


def drawn_alike(first, second):
    layout = first.layout()
    for index in layout.layer_indexes():
        shapes = [first.begin_shapes_rec(index), second.begin_shapes_rec(index)]
        if not (db.Region(shapes[0]) ^ db.Region(shapes[1])).is_empty():
            return False
        texts = [sorted(str(text) for text in db.Texts(each).each()) for each in shapes]
        if texts[0] != texts[1]:
            return False
    return True


# Collect inputs
platform = setting("platform", "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
def_file = setting("def")
out_file = setting("out")
if not def_file or not out_file:
    fail("missing input: give -rd def=DEF and -rd out=GDS")
def_file = existing([def_file], "DEF")[0]
tech_lef = existing(setting("tech_lef", "KIT_TECH_LEF").split() or [""], "technology LEF")
cell_lefs = existing(setting("cell_lefs", "KIT_CELL_LEFS").split() or [""], "cell LEF")
cell_gds = setting("cell_gds").split() or sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
cell_gds = existing(cell_gds or [os.path.join(platform, "gds", "*.gds")], "cell GDS")
layer_file = existing([setting("layers", default=os.path.join(platform, "KLayout", "asap7.lyt"))], "layer map")[0]
macro_lefs = existing(setting("macro_lefs").split(), "macro LEF")
macro_gds = existing(setting("macro_gds").split(), "macro GDS")

# Find the design's name
with open(def_file) as handle:
    design = next((line.split()[1] for line in handle if line.startswith("DESIGN ")), None)
if not design:
    fail(f"{def_file} names no DESIGN")

# Read the layouts that replace the LEF abstracts
libraries, drawn = [], set()
for path in cell_gds + macro_gds:
    library = db.Layout()
    try:
        library.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    libraries.append(library)
    names = [cell.name for cell in library.each_cell()]
    drawn.update(names)
    say(f"read {len(names)} cells from {path}")
macro_tops = {}
for path, library in zip(macro_gds, libraries[len(cell_gds):]):
    tops = [cell.name for cell in library.top_cells()]
    if len(tops) != 1:
        fail(f"{path} must hold one top cell, not {len(tops)} ({' '.join(tops[:5])})")
    macro_tops[tops[0]] = path

# Take the layer map and reader settings of the platform
technology = db.Technology()
try:
    technology.load(layer_file)
except RuntimeError as error:
    fail(f"cannot read the layer map {layer_file}: {error}")
options = technology.load_layout_options.dup()
config = options.lefdef_config.dup()
layer_map = config.layer_map.dup()
if not layer_map.to_string().strip():
    fail(f"{layer_file} holds no LEF/DEF layer map")

# Name every LEF by its full path. The technology file's own LEF path is
# relative to the DEF, and vias are dropped with only a warning when it misses.
config.lef_files = tech_lef + cell_lefs + macro_lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Take every cell from its GDS and none from LEF geometry
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

# Give via cells the design's name, so that a macro's vias keep their own
via_prefix = f"{design}_VIA_"
config.via_cellname_prefix = via_prefix
pin_suffix, label_suffix, outline_layer = config.pins_suffix, config.labels_suffix, config.cell_outline_layer
options.lefdef_config = config

# Read the DEF
layout = db.Layout(True)
try:
    layout.read(def_file, options)
except RuntimeError as error:
    fail(f"cannot read {def_file}: {error}")
if not layout.has_cell(design):
    fail(f"{def_file} gave no cell {design}")
top = layout.cell(design)
say(f"read {def_file} as {design} in {time.time() - STARTED:.1f} s")

# Fold the macros' copies of library cells into the library's own. The
# reader keeps both and renames the second NAME$1.
pairs, apart = [], []
for index in [cell.cell_index() for cell in layout.each_cell()]:
    copy = layout.cell(index)
    name = re.sub(r"\$\d+$", "", copy.name)
    if name == copy.name or not layout.has_cell(name):
        continue
    if drawn_alike(layout.cell(name), copy):
        pairs.append((index, layout.cell(name).cell_index()))
    else:
        apart.append(copy.name)

# Batch the edits, since the layout otherwise updates after each instance
layout.start_changes()
for index, library_index in pairs:
    for parent in list(layout.cell(index).each_parent_inst()):
        parent.child_inst().cell_index = library_index
    layout.delete_cell(index)
layout.end_changes()
folded = len(pairs)
if folded:
    say(f"{folded} copies of library cells in macros folded into the library's")
if apart:
    say(f"note: {len(apart)} cells differ from the library cells of their name: {' '.join(apart[:10])}")

# Sort the placed masters into vias, library cells and cells without layout
counts = {}
for instance in top.each_inst():
    counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
vias = sorted(name for name in counts if name.startswith(via_prefix))
masters = sorted(set(counts) - set(vias))
missing = sorted(name for name in masters if name not in drawn or layout.cell(name).bbox().empty())
say(f"{sum(counts[name] for name in masters)} instances of {len(masters)} cells, "
    f"{sum(counts[name] for name in vias)} vias of {len(vias)} kinds")
for name in sorted(set(masters) & set(macro_tops)):
    say(f"macro {name} from {macro_tops[name]}")
say(f"cells without layout: {len(missing)}" + (f" ({' '.join(missing[:20])})" if missing else ""))
if missing:
    fail(f"{design} places cells that no given GDS file draws: {' '.join(missing[:20])}")

# Check that the top holds shapes, all on layers of the map
shapes_by_layer = {}
for index in layout.layer_indexes():
    count = top.shapes(index).size()
    if count:
        shapes_by_layer[layout.get_info(index)] = count
unmapped = set()
for cell in [top] + [layout.cell(name) for name in vias]:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.shapes(index).is_empty() and not layer_map.is_mapped(db.LayerInfo(info.name)):
            unmapped.add(f"{info.name} ({info.layer}/{info.datatype})")
if unmapped:
    fail(f"shapes on layers that the layer map leaves out: {' '.join(sorted(unmapped))}")
kinds = {"pin": 0, "label": 0, "outline": 0, "wire": 0}
for info, count in shapes_by_layer.items():
    if info.name.endswith(pin_suffix):
        kinds["pin"] += count
    elif info.name.endswith(label_suffix):
        kinds["label"] += count
    elif info.name == outline_layer:
        kinds["outline"] += count
    else:
        kinds["wire"] += count
wires, pins, labels = kinds["wire"], kinds["pin"], kinds["label"]
say(f"{wires} wire shapes, {pins} pin shapes, {labels} labels in {design}")
if not masters and not wires and not pins:
    fail(f"{design} is empty: {def_file} places no cell and draws no wire or pin")
if wires and not vias:
    fail(f"{design} has wires but no vias: the LEF or DEF vias were not found")

# Write the top and what it places
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
layout.write(out_file, save)
size = os.path.getsize(out_file) / 1e6
say(f"wrote {out_file} ({len(top.called_cells()) + 1} cells, {size:.1f} MB) in {time.time() - STARTED:.1f} s")
