#!/usr/bin/env python3
"""Layers whose drawn shapes differ between two GDS files of one top cell, as the masks of a respin."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(tech_file):
    """GDS layer and datatype to name, from the layer map of the KLayout technology file."""
    names = {}
    if not tech_file:
        return names
    text = open(tech_file).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"gds-layer-diff: no layer map in {tech_file}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", help="KLayout technology file with the layer map")
    args = parser.parse_args()

    layouts = []
    for path in (args.old, args.new):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds-layer-diff: no cell {args.top} in {path}")
        layouts.append((layout, top))

    # Placed cells (standard cells and memories) must be the same in both files and are compared by name
    # and place. Vias are cells in the GDS too, so every other instance is flattened into its layers.
    def is_placed(name):
        return "ASAP7_75t" in name or name.startswith("fakeram")

    old_layout, old_top = layouts[0]
    new_layout, new_top = layouts[1]
    placed = []
    for layout, top in layouts:
        placed.append(sorted((inst.cell.name, str(inst.trans)) for inst in top.each_inst() if is_placed(inst.cell.name)))
    print(f"gds-layer-diff: {len(placed[0])} and {len(placed[1])} placed cells in the top cells, "
          f"{'the same' if placed[0] == placed[1] else 'DIFFERENT'}")

    names = layer_names(args.lyt)
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if is_placed(cell.name)])
                region.insert(shapes)
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            area = difference.area() * old_layout.dbu * old_layout.dbu
            name = names.get((layer, datatype), "")
            changed.append(f"{layer}/{datatype} {name}".strip())
            print(f"gds-layer-diff: {layer}/{datatype} {name:6} shapes outside the placed cells differ, "
                  f"{difference.count()} pieces, {area:.3f} um2")
    if placed[0] != placed[1]:
        print("gds-layer-diff: FAIL, the placed cells differ")
        sys.exit(1)
    print(f"gds-layer-diff: {len(changed)} layers differ: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
