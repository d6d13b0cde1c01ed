#!/usr/bin/env python3
"""Cut every pin of an abstract LEF out of the obstructions on its layer."""

import argparse
import collections
import re
import sys

import klayout.db

def layer_spacing(tech_lef):
    """Least spacing of each routing layer: its SPACING or the first entry of its SPACINGTABLE."""
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        if not re.search(r"TYPE ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+WIDTH [\d.]+ ([\d.]+)", body)
        if table:
            values.append(float(table.group(1)))
        if values:
            spacing[name] = min(values)
    return spacing


def box(rect, units):
    return klayout.db.Box(*(round(float(value) * units) for value in rect))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("tech_lef", help="technology LEF, for the spacing of each layer")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.abstract).read()
    units = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not size or not obstruction:
        sys.exit("views_lef: no SIZE or OBS in " + arguments.abstract)
    outline = klayout.db.Region(box(("0", "0") + size.groups(), units))

    # Pin shapes by layer
    pins = collections.defaultdict(klayout.db.Region)
    for body in re.findall(r"^  PIN (?:\S+)\n(.*?)^  END ", text, re.S | re.M):
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                pins[layer].insert(box(line.split()[1:5], units))

    spacing = layer_spacing(arguments.tech_lef)
    lines = ["  OBS"]
    layer = None
    shapes = collections.OrderedDict()
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, klayout.db.Region())
        elif words and words[0] == "RECT":
            shapes[layer].insert(box(words[1:5], units))

    # Each pin is left open with its layer's least spacing around it, as abstracts usually are.
    for layer, region in shapes.items():
        if layer in pins:
            if layer not in spacing:
                sys.exit(f"views_lef: no spacing for pin layer {layer}")
            clearance = round(spacing[layer] * units)
            region = (region & outline) - pins[layer].sized(clearance)
        lines.append(f"    LAYER {layer} ;")
        for shape in region.merged().decompose_trapezoids(klayout.db.Polygon.TD_simple).each():
            piece = shape.polygon
            if not piece.is_box():
                sys.exit(f"views_lef: obstruction on {layer} is not made of rectangles")
            bound = piece.bbox()
            corners = " ".join(f"{value / units:g}" for value in (bound.left, bound.bottom, bound.right, bound.top))
            lines.append(f"     RECT  {corners} ;")
    lines.append("  END")

    result = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    with open(arguments.output, "w") as handle:
        handle.write(result)
    opened = ", ".join(f"{layer} ({pins[layer].count()} shapes)" for layer in shapes if layer in pins)
    print(f"views_lef: {len(shapes)} obstruction layers, pins cut out on {opened}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
