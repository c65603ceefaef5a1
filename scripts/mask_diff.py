#!/usr/bin/env python3
# ============================================================================
# mask_diff.py    Masks that differ between two GDS files
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_diff: cannot read {path}: {error}")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the start")
    parser.add_argument("after", help="GDS of the change")
    parser.add_argument("--top", default="psu")
    parser.add_argument("--layers", required=True, help="layer properties of the kit, for the layer names")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    names = {}
    with open(options.layers) as handle:
        for layer, datatype, name, purpose in re.findall(
                r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", handle.read()):
            names[f"{layer}/{datatype}"] = f"{name} {purpose}"
    if not names:
        sys.exit(f"mask_diff: no layer names in {options.layers}")

    before = load(options.before)
    after = load(options.after)
    rows = []
    for layout in (before, after):
        if not layout.has_cell(options.top):
            sys.exit(f"mask_diff: no cell {options.top}")

    # Standard cells and memories are compared by their placements. Every other
    # cell below the top is a via of the wiring and counts with its masks.
    def is_cell(name):
        return "_ASAP7_" in name or name.startswith("fakeram")

    instances = []
    for layout in (before, after):
        top = layout.cell(options.top)
        instances.append(sorted((layout.cell(inst.cell_index).name, inst.trans.disp.x, inst.trans.disp.y,
                                 inst.trans.rot, inst.trans.is_mirror())
                                for inst in top.each_inst() if is_cell(layout.cell(inst.cell_index).name)))
    rows.append(("cells", "same" if instances[0] == instances[1] else "changed", "", ""))

    def wiring(layout, index):
        top = layout.cell(options.top)
        shapes = kdb.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_all_cells()
        shapes.select_cells([cell.cell_index() for cell in layout.each_cell()
                             if not is_cell(cell.name)])
        region = kdb.Region(shapes)
        region.merge()
        return region

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    for layer, datatype in keys:
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            regions.append(kdb.Region() if index is None else wiring(layout, index))
        added = regions[1] - regions[0]
        removed = regions[0] - regions[1]
        name = names.get(f"{layer}/{datatype}", f"{layer}/{datatype}")
        if not added.is_empty() or not removed.is_empty():
            rows.append((name, "changed", f"{added.area() / 1e6:.3f}", f"{removed.area() / 1e6:.3f}"))
        else:
            rows.append((name, "same", "", ""))

    with open(options.output, "w") as handle:
        handle.write(f"{'mask':<14} {'state':<8} {'added um2':>10} {'removed um2':>12}\n")
        for row in rows:
            handle.write(f"{row[0]:<14} {row[1]:<8} {row[2]:>10} {row[3]:>12}\n")
    print(open(options.output).read(), end="")


if __name__ == "__main__":
    main()
