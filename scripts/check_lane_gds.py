#!/usr/bin/env python3
# ============================================================================
# check_lane_gds.py  Block cell in a top GDS held to the block's GDS
# ============================================================================

import sys
from pathlib import Path

import klayout.db as db

CHECK = "lane_gds"


def finish(passed, detail):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {detail}")
    sys.exit(0 if passed else 1)


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def texts(cell, index):
    return sorted(f"{shape.text_string} {shape.text_trans}" for shape in cell.shapes(index).each()
                  if shape.is_text())


def instances(cell):
    return sorted(f"{instance.cell.name} {instance.cplx_trans}" for instance in cell.each_inst())


if len(sys.argv) != 4:
    finish(False, "cannot run: usage check_lane_gds.py TOP.gds BLOCK.gds CELL")
top_path, block_path, name = sys.argv[1:4]
for path in (top_path, block_path):
    if not Path(path).is_file():
        finish(False, f"cannot run: no {path}")

layouts = []
for path in (top_path, block_path):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(name):
        finish(False, f"cannot run: no cell {name} in {path}")
    layouts.append(layout)
top, block = layouts

# Placed copies of the block in the top
copies = sum(1 for cell in top.each_cell() for instance in cell.each_inst()
             if instance.cell.name == name)
if copies == 0:
    finish(False, f"cannot run: {name} is not placed in {top_path}")

# The cell's own layout is compared, layer by layer and instance by
# instance. Its children are the kit's cells, which the top's merge takes
# from the kit's GDS, so they are compared by name only.
top_cell, block_cell = top.cell(top.cell_by_name(name)), block.cell(block.cell_by_name(name))
top_layers, block_layers = layers(top), layers(block)
faults = []
shapes = 0
for key in sorted(set(top_layers) | set(block_layers)):
    regions, labels = [], []
    for cell, found in ((top_cell, top_layers), (block_cell, block_layers)):
        regions.append(db.Region(cell.shapes(found[key])) if key in found else db.Region())
        labels.append(texts(cell, found[key]) if key in found else [])
    shapes += regions[1].count()
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        faults.append(f"layer {key[0]}/{key[1]} differs over {difference.area() * top.dbu ** 2:.3f} um2")
    if labels[0] != labels[1]:
        faults.append(f"labels on layer {key[0]}/{key[1]} differ")
if instances(top_cell) != instances(block_cell):
    faults.append("instances differ")

if faults:
    finish(False, f"cell {name} of {top_path} differs from {block_path} in {len(faults)} ways, first: {faults[0]}")
finish(True, f"{copies} copies of {name} in {top_path}, the cell equal to {block_path} "
       f"({shapes} shapes and {len(instances(block_cell))} instances)")
