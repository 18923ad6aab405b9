#!/usr/bin/env python3
# ============================================================================
# write_gds.py  Routed DEF streamed to GDS with cell layouts
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--allow-empty", default="")
args = parser.parse_args()

failures = []


# The reader warns on its standard output, where a lost via shows only as a
# warning, so each read's messages are kept and judged
def read_logged(layout, path, options=None):
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as log:
        os.dup2(log.fileno(), 1)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        log.seek(0)
        return log.read().splitlines()


# ============================================================================
# DEF
# ============================================================================

# The .lyt names its LEFs relative to the DEF's folder, where a DEF streamed
# from elsewhere loses its vias with only a warning. The LEFs are named here
# by absolute path, and no other LEF in that folder is read, since the
# slice's own abstract lies beside its DEF.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
messages = read_logged(layout, args.def_file, options)

# DEF units of 1000 a micron read exactly at the .lyt's 4000 a micron
benign = re.compile(r"DEF UNITS does not match reader DBU")
joined = re.compile(r"Joining path \(or parts of it\) because of short-edged")
warnings = [line for line in messages if line.strip() and not benign.search(line) and not joined.search(line)]
if warnings:
    failures.append(f"DEF reader gave {len(warnings)} warnings, the first: {warnings[0]}")
joined_count = sum(1 for line in messages if joined.search(line))
top = layout.cell(args.top)
if top is None:
    sys.exit(f"write_gds: {args.def_file} has no cell {args.top}")

# The reader joins a wire whose first or last segment is shorter than half
# its width, and the joined path is cut square at a zero extension, which
# loses the corner that the database's segment covers (run T16). Split each
# joined path into its segments again, with half the width at every inner
# point, as the database draws them.
split_count = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    joined_paths = [shape for shape in shapes.each() if shape.is_path() and shape.path.num_points() > 2]
    for shape in joined_paths:
        path = shape.path
        points = list(path.each_point())
        half = path.width // 2
        for number in range(len(points) - 1):
            begin = path.bgn_ext if number == 0 else half
            end = path.end_ext if number == len(points) - 2 else half
            segment = db.Path([points[number], points[number + 1]], path.width, begin, end, path.round)
            shapes.insert(segment).set_properties(shape.properties())
        shapes.erase(shape)
        split_count += 1
if split_count < joined_count:
    failures.append(f"DEF reader joined {joined_count} wires and {split_count} were split again")

# Cells of LEF macros hold only pins and outlines until their layouts are read
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# ============================================================================
# Cell layouts
# ============================================================================

for path in args.gds:
    messages = read_logged(layout, path)
    if any(line.strip() for line in messages):
        failures.append(f"GDS reader on {path}: {messages[0]}")

# A hardened block's GDS repeats the kit's cells, which are emptied in it so
# that their shapes are not added twice, and its via cells are renamed apart
# from the top's
for path in args.block:
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name in masters and cell.name != name:
            cell.clear()
        elif cell.name not in masters:
            cell.name = f"{name}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        block.write(renamed)
        layout.read(renamed)

# Only the top's tree is kept, without the kit's unused cells
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(args.top).copy_tree(layout.cell(args.top))
final_top = final.cell(args.top)

# ============================================================================
# Checks
# ============================================================================

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in final.each_cell():
    if cell.is_empty():
        empty.append(cell.name)
        if allowed is None or not allowed.fullmatch(cell.name):
            failures.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        failures.append(f"cell {cell.name} is not placed in {args.top}")

# Layer numbers of the metals and vias, from the .lyt's LEF/DEF layer map
with open(args.tech) as lyt:
    layer_map = dict(re.findall(r"'(M\d|V\d) : (\d+/\d+)'", lyt.read()))

counts = {}
for name, number in layer_map.items():
    layer, datatype = (int(part) for part in number.split("/"))
    index = final.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = final_top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    counts[name] = count

# Every metal above M1 that carries wires is reached through the via below it
for level in range(2, 10):
    metal = counts.get(f"M{level}", 0)
    via = counts.get(f"V{level - 1}", 0)
    if metal and not via:
        failures.append(f"M{level} has {metal} shapes and V{level - 1} none")

final.write(args.out)

print(f"{'joined wires split':<24} {split_count:>10}")
print(f"{'cells':<24} {final.cells():>10}")
print(f"{'empty cells':<24} {len(empty):>10}  {' '.join(sorted(empty))}")
for name in sorted(counts, key=lambda name: (name[1], name[0])):
    print(f"{name + ' shapes':<24} {counts[name]:>10}")
for failure in failures:
    print(f"FAIL  {failure}")
print("FAIL" if failures else "PASS", args.out)
sys.exit(1 if failures else 0)
