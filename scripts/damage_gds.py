#!/usr/bin/env python3
"""Writes a damaged copy of a GDS for the layer comparison's own test: one box of the top cell on Metal2 moved by
0.4 um and one Via2 square added on empty space."""
import sys

import klayout.db as db

METAL2 = (10, 0)
VIA2 = (29, 0)


def main():
    if len(sys.argv) != 4:
        print("usage: damage_gds.py IN.gds OUT.gds TOP")
        return 2
    source, target, top_name = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        print(f"damage_gds: {source} has no cell {top_name}")
        return 2
    metal, via = layout.find_layer(*METAL2), layout.find_layer(*VIA2)
    if metal is None or via is None:
        print(f"damage_gds: {source} has no Metal2 or Via2 layer")
        return 2
    boxes = [shape for shape in top.shapes(metal).each() if shape.is_box()]
    if not boxes:
        print("damage_gds: no Metal2 box in the top cell")
        return 2
    shape = boxes[len(boxes) // 2]
    print(f"damage_gds: Metal2 box {shape.box.to_dtype(layout.dbu)} moved by 0.4 um in x")
    shape.box = shape.box.moved(round(0.4 / layout.dbu), 0)

    vias = db.Region(db.RecursiveShapeIterator(layout, top, via))
    spot = vias.bbox().center() + db.Vector(0, round(5 / layout.dbu))
    half = round(0.095 / layout.dbu)
    square = db.Box(spot.x - half, spot.y - half, spot.x + half, spot.y + half)
    if not vias.interacting(db.Region(square)).is_empty():
        print("damage_gds: the Via2 square would touch a via")
        return 2
    top.shapes(via).insert(square)
    print(f"damage_gds: Via2 square {square.to_dtype(layout.dbu)} added")
    layout.write(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
