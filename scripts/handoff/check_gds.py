#!/usr/bin/env python3
# ======================================================================
# check_gds.py  GDS read back against the abstract LEF
# ======================================================================

import re
import sys

import klayout.db as db

# The kit's regfile macros have no layout, and the flow lets their cells
# stay empty (GDS_ALLOW_EMPTY).
EMPTY_ALLOWED = {"fakeregfile_128x64": 2, "fakeregfile_32x46": 8}


def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"MACRO vnle_trainer\b.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.S)
    if not size:
        raise SystemExit(f"FAIL check_gds: no macro vnle_trainer with a size in {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        rectangles = []
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)", body):
            for numbers in re.findall(r"RECT\s+([-0-9. ]+);", shapes):
                rectangles.append((layer, *map(float, numbers.split())))
        pins[name] = rectangles
    return float(size.group(1)), float(size.group(2)), pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_gds.py GDS LEF")
    gds_path, lef_path = sys.argv[1:]
    width, height, pins = read_lef(lef_path)

    layout = db.Layout()
    layout.read(gds_path)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["vnle_trainer"]:
        raise SystemExit(f"FAIL check_gds: top cells {', '.join(tops) or 'none'}, want vnle_trainer alone")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 \
            or abs(box.height() - height) > 1e-3:
        faults.append(f"outline {box}, the LEF gives 0,0 to {width},{height}")

    # Pin labels of the top cell, each inside a shape of its LEF pin
    labels = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((text.x, text.y))
    missing = sorted(set(pins) - set(labels))
    if missing:
        faults.append(f"{len(missing)} pins without a label (first {missing[0]})")
    for name, rectangles in sorted(pins.items()):
        if name not in labels:
            continue
        for x, y in labels[name]:
            if not any(x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                       for _, x0, y0, x1, y1 in rectangles):
                faults.append(f"label {name} at {x:.3f},{y:.3f} lies outside its LEF pin")
    for name in sorted(set(labels) - set(pins)):
        faults.append(f"label {name} names no LEF pin")

    # Empty cells and their instances
    empty = {cell.name for cell in layout.each_cell() if cell.bbox().empty()}
    for name in sorted(empty - set(EMPTY_ALLOWED)):
        faults.append(f"cell {name} is empty")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in EMPTY_ALLOWED:
            counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    for name, count in EMPTY_ALLOWED.items():
        if counts.get(name, 0) != count:
            faults.append(f"{counts.get(name, 0)} instances of {name}, want {count}")

    print(f"GDS {gds_path}: top cell vnle_trainer, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells")
    print(f"Labels: {sum(len(places) for places in labels.values())} on {len(labels)} names, "
          f"{len(pins)} pins in {lef_path}")
    print(f"Empty cells: {', '.join(sorted(empty)) or 'none'} "
          f"({', '.join(f'{counts.get(name, 0)} {name}' for name in EMPTY_ALLOWED)})")
    for fault in faults[:20]:
        print(f"FAIL check_gds: {fault}")
    if faults:
        print(f"FAIL check_gds: {len(faults)} problems")
        sys.exit(1)
    print("PASS check_gds")


if __name__ == "__main__":
    main()
