# Layer by layer GDS comparison

import argparse
import os
import re
import sys
import time

import klayout.db as db

STARTED = time.time()

# Layers from V1 up may change in a metal-only ECO
UPPER = re.compile(r"^(V[1-9]|M([2-9]|1[0-9])|Pad)$", re.IGNORECASE)


def say(text):
    print(f"gds layers: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def settings():
    given = {name: globals().get(name) for name in ("base", "eco", "lyp", "lyt", "threads")}
    if given["base"] or given["eco"]:
        return {name: value for name, value in given.items() if value is not None}
    parser = argparse.ArgumentParser(description="XOR two GDS files of one top cell layer by layer")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--lyp", help="KLayout layer properties of the kit")
    parser.add_argument("--lyt", help="KLayout technology of the kit")
    parser.add_argument("--threads", type=int)
    return {name: value for name, value in vars(parser.parse_args()).items() if value is not None}


# Name every layer of the kit from its layer properties and its stream map
def read_layer_map(lyp, lyt):
    names = {}
    with open(lyp) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)(@\d+)?\s*</source>", block)
        if not source:
            continue
        label = re.search(r"<name>(.*?)</name>", block)
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label.group(1)).strip() if label else ""
        if label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    with open(lyt) as handle:
        text = handle.read()
    for label, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), label)
    if not names:
        fail(f"no layer names in {lyp} or {lyt}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"missing input: GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    say(f"read {path}: top {tops[0].name}, {layout.cells()} cells, {time.time() - STARTED:.1f} s")
    return layout


def main():
    given = settings()
    platform = os.path.join(os.environ.get("PLATFORM_DIR") or
                            os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"), "KLayout")
    lyp = given.get("lyp") or os.path.join(platform, "asap7.lyp")
    lyt = given.get("lyt") or os.path.join(platform, "asap7.lyt")
    for path in (lyp, lyt):
        if not os.path.isfile(path):
            fail(f"missing input: layer map {path}")
    names = read_layer_map(lyp, lyt)
    say(f"{len(names)} layers named by {lyp} and {lyt}")

    # Read both files
    base = read_layout(given["base"])
    eco = read_layout(given["eco"])
    base_top, eco_top = base.top_cell(), eco.top_cell()
    if base_top.name != eco_top.name:
        fail(f"the top cell is {base_top.name} in {given['base']} and {eco_top.name} in {given['eco']}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"the database unit is {base.dbu} um in the base and {eco.dbu} um in the ECO")

    # Refuse layers the kit does not name
    numbers = {}
    for label, layout in (("base", base), ("eco", eco)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.setdefault((info.layer, info.datatype), {})[label] = index
    unknown = sorted(key for key in numbers if key not in names)
    if unknown:
        listed = ", ".join(f"{layer}/{datatype} in {' and '.join(sorted(numbers[(layer, datatype)]))}"
                           for layer, datatype in unknown)
        fail(f"layers that the kit's layer map does not name: {listed}")

    # XOR each layer in deep mode, so that each tile cell is worked once
    store = db.DeepShapeStore()
    store.threads = int(given.get("threads") or 4)
    area_unit = base.dbu * base.dbu
    differences = []
    for key in sorted(numbers):
        started = time.time()
        name = f"{names[key]} {key[0]}/{key[1]}"
        upper = bool(UPPER.match(names[key].split()[0]))
        regions, labels = [], []
        for layout, top, label in ((base, base_top, "base"), (eco, eco_top, "eco")):
            index = numbers[key].get(label)
            if index is None:
                regions.append(db.Region())
                labels.append(db.Region())
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))

            # Labels are compared as small boxes at their spots, so a label
            # that keeps its spot and changes its text goes unseen
            labels.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1))
        xor = regions[0] ^ regions[1]
        moved = labels[0] ^ labels[1]
        level = "upper" if upper else "base"
        if xor.is_empty() and moved.is_empty():
            say(f"{name} ({level}): same, {time.time() - started:.1f} s")
            continue
        differences.append((name, upper, xor.area() * area_unit, xor.count(), moved.count()))
        say(f"{name} ({level}): differs, {time.time() - started:.1f} s")

    # Judge
    base_differences = [entry for entry in differences if not entry[1]]
    upper_differences = [entry for entry in differences if entry[1]]
    for name, upper, area, shapes, texts in differences:
        say(f"differs {'upper' if upper else 'base'} {name}: xor area {area:.4f} um2, {shapes} shapes, "
            f"{texts} label spots")
    say(f"{len(numbers)} layers compared, {len(base_differences)} base and {len(upper_differences)} upper layers differ, "
        f"run time {time.time() - STARTED:.1f} s")
    if base_differences:
        fail(f"base layers differ: {', '.join(entry[0] for entry in base_differences)}")
    say("PASS every layer up to M1 is the same")


try:
    main()
except RuntimeError as error:
    fail(f"cannot compare: {error}")
