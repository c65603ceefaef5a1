#!/usr/bin/env python3
# ============================================================================
# gds_merge.py    Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO (\S+)", handle.read(), re.M))
    return names


def via_uses(def_file):
    with open(def_file) as handle:
        text = handle.read()
    wiring = text[text.index("\nSPECIALNETS"):] if "\nSPECIALNETS" in text else text[text.index("\nNETS"):]
    uses = {}
    for name in re.findall(r"\) ([A-Za-z_]\w*)", wiring):
        if name != "RECT":
            uses[name] = uses.get(name, 0) + 1
    return uses


def placed_counts(top):
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Routed DEF and cell layouts merged into one GDS")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    # Layer map and reader settings from the platform's technology file. Its
    # LEF paths count from the DEF's folder, so they are replaced by the
    # paths given here; without them the vias would be lost.
    technology = db.Technology()
    technology.load(options.tech)
    load_options = technology.load_layout_options
    load_options.lefdef_config.lef_files = options.lef
    load_options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load_options)
    top = layout.cell(options.top)
    if top is None:
        print(f"FAIL {options.def_file} has no cell {options.top}")
        return 1

    # Cells drawn from their LEF views are emptied and take their layout from
    # the GDS files; via cells stay as the DEF made them.
    macros = macro_names(options.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & macros:
        layout.cell(name).clear()

    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in options.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, gds_options)

    for cell in list(layout.top_cells()):
        if cell.name != options.top:
            layout.delete_cell_rec(cell.cell_index())

    missing = sorted(name for name in used & macros
                     if name not in drawn and not re.search(options.allow_empty, name))
    if missing:
        print(f"FAIL no layout for {len(missing)} cells: {' '.join(missing[:10])}")
        return 1

    # A via that the LEF files did not define is dropped by the reader with a
    # warning only, so each via of the DEF is counted in the layout.
    placed = placed_counts(top)
    lost = {name: count for name, count in via_uses(options.def_file).items()
            if placed.get(f"VIA_{name}", 0) != count or layout.cell(f"VIA_{name}").is_empty()}
    if lost:
        print(f"FAIL vias lost or miscounted: {', '.join(f'{name} ({count} in the DEF)' for name, count in lost.items())}")
        return 1
    vias = sum(count for name, count in placed.items() if name.startswith("VIA_"))

    layout.write(options.output)
    cells = sum(count for name, count in placed.items() if not name.startswith("VIA_"))
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    print(f"GDS {options.output}: top {options.top}, {cells} cell instances, {vias} vias; "
          f"without layout: {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
