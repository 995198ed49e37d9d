#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""
import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.M))
    return names


def read_def(def_path, lyt_path, lefs):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology's LEF paths count from the DEF's folder: give them whole
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def prune_orphans(layout, top):
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)


def merge_cells(layout, top, gds_paths, macros):
    # the library's layouts replace the LEF views, cell by cell
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_paths:
        layout.read(path, options)
    prune_orphans(layout, top)


def merge_block(layout, top, name, gds_path, macros):
    # The block's own vias and wires keep apart from the top's under a
    # prefix. Its cells of the library bind to the top's copies, which
    # are the same layouts.
    block = db.Layout()
    block.read(gds_path)
    for cell in block.each_cell():
        if cell.name != name and cell.name not in macros:
            cell.name = f"{name}_{cell.name}"
    staged = f"/tmp/{name}.{id(block)}.gds"
    block.write(staged)

    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"gds: the layout has no cell {name}")
    abstract.name = f"{name}_abstract"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(staged, options)
    full = layout.cell(name)
    for parent in list(abstract.each_parent_inst()):
        parent.child_inst().cell_index = full.cell_index()
    layout.delete_cell(abstract.cell_index())
    prune_orphans(layout, top)


def label_pins(layout):
    # port names on the pin datatype too, where the deck looks for them
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        target = layout.layer(info.layer, PIN_DATATYPE)
        for cell in layout.each_cell():
            texts = [shape.text for shape in cell.shapes(index).each(db.Shapes.STexts)]
            for text in texts:
                cell.shapes(target).insert(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of library cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    layout = read_def(args.def_path, args.lyt, args.lef)
    top = layout.top_cell()
    merge_cells(layout, top, args.gds, macros)
    for entry in args.block:
        name, path = entry.split("=", 1)
        merge_block(layout, top, name, path, macros)
    label_pins(layout)

    for entry in args.block:
        name = entry.split("=", 1)[0]
        block = layout.cell(name)
        if block is None or block.is_empty() or not any(True for _ in block.each_parent_inst()):
            sys.exit(f"gds: block {name} is not placed in {top.name}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.name in macros and cell.is_empty() and not re.match(args.allow_empty, cell.name))
    if empty:
        sys.exit(f"gds: no layout for {', '.join(empty)}")
    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
