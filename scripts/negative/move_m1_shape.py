#!/usr/bin/env python3
# Bad layout for the layer comparison

import sys

import klayout.db as kdb

# Give one instance a copy of its cell with one M1 shape moved by one M1 pitch
source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
m1 = layout.find_layer(19, 0)
for instance in top.each_inst():
    cell = instance.cell
    shapes = list(cell.shapes(m1).each())
    if not cell.name.startswith("INVx1") or not shapes:
        continue
    copy = layout.cell(layout.add_cell(cell.name + "_MOVED"))
    copy.copy_tree(cell)
    moved = next(iter(copy.shapes(m1).each()))
    box = moved.bbox()
    copy.shapes(m1).transform(moved, kdb.Trans(kdb.Vector(int(0.036 / layout.dbu), 0)))
    instance.cell_index = copy.cell_index()
    print(f"moved an M1 shape of {cell.name} at {instance.trans} by 0.036 um, box {box}")
    break
else:
    sys.exit("no INVx1 instance with M1 shapes")
layout.write(target)
