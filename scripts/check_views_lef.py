#!/usr/bin/env python3
"""LEF abstract of mce against the layout's DEF and the routed netlist."""

import argparse
import collections
import re
import sys

import klayout.db

SUPPLY_LAYER = "M9"
# Room left open around a pin, beyond the pin itself. The abstract leaves its layer's least
# spacing (at most 0.04 um in this kit), so anything wider is a hole in the obstruction.
OPENING_UM = 0.1

# DEF orientations as KLayout rotation (quarter turns) and mirror about the x axis ahead of it
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


def microns(box, units):
    return " ".join(f"{value / units:g}" for value in (box.left, box.bottom, box.right, box.top))


def section(text, name):
    match = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    used = set()
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = []
        for port in re.split(r"\+ PORT\b", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shape_pattern = r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? " \
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
            for layer, *corners in re.findall(shape_pattern, port):
                shape = klayout.db.Box(*(int(value) for value in corners))
                if not place:
                    raise ValueError(f"pin {name.group(1)} has a shape but no placement")
                x, y, orientation = place.groups()
                shapes.append((layer, klayout.db.Trans(*ORIENTATIONS[orientation], int(x), int(y)) * shape))
                used.add(layer)
        pins[name.group(1).replace("\\", "")] = shapes
    for name in ("NETS", "SPECIALNETS"):
        used.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+(M\d+|Pad)\b", section(text, name)))
    return units, die, pins, used


def read_lef(path, units):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(2)
    result = {"name": macro.group(1), "pins": {}, "obstructions": collections.defaultdict(klayout.db.Region)}
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    result["size"] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) if size else None
    kind = re.search(r"^\s*CLASS (\S+)", body, re.M)
    result["class"] = kind.group(1) if kind else None
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    result["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

    def shapes(lines):
        found, layer = [], None
        for line in lines.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                found.append((layer, klayout.db.Box(*(round(float(value) * units) for value in words[1:5]))))
            elif words[:1] == ["POLYGON"]:
                raise ValueError(f"POLYGON on {layer} is not read by this check")
        return found

    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        result["pins"][name] = {"use": use.group(1) if use else "SIGNAL",
                                "direction": direction.group(1) if direction else None,
                                "shapes": shapes(pin)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    for layer, shape in shapes(obstruction.group(1) if obstruction else ""):
        result["obstructions"][layer].insert(shape)
    return result


def netlist_ports(path, module):
    """{bit name: direction} of the module's ports."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        return None
    ports = {}
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database the abstract came from")
    parser.add_argument("--netlist", required=True, help="routed netlist without physical-only cells")
    parser.add_argument("--top", default="mce")
    arguments = parser.parse_args()

    misses = []
    try:
        units, die, placed, used = read_def(arguments.def_file)
        lef = read_lef(arguments.lef, units)
        ports = netlist_ports(arguments.netlist, arguments.top)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL could not read the inputs: {error}")
        return 1
    if lef is None or lef["name"] != arguments.top:
        print(f"FAIL no MACRO {arguments.top} in {arguments.lef}")
        return 1
    if not ports:
        print(f"FAIL no ports of {arguments.top} in {arguments.netlist}")
        return 1

    # Outline
    outline = klayout.db.Box(*die)
    if lef["class"] != "BLOCK":
        misses.append(f"class is {lef['class']}, not BLOCK")
    if lef["origin"] != (0.0, 0.0) or die[:2] != [0, 0]:
        misses.append(f"origin {lef['origin']} or die corner {die[:2]} is not at 0 0")
    if lef["size"] != (outline.width(), outline.height()):
        misses.append(f"size {lef['size']} against the die {outline.width()} x {outline.height()}")

    # Signal pins, each on its edge and layer as placed
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"{name} is a port of the netlist without a pin in the abstract")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"{name} has a pin but is no port of the netlist")
    edges = collections.Counter()
    for name in sorted(set(signals) & set(ports)):
        pin = signals[name]
        if pin["direction"] != ports[name]:
            misses.append(f"{name} is {pin['direction']} in the abstract, {ports[name]} in the netlist")
        wanted = sorted((layer, microns(shape, units)) for layer, shape in placed.get(name, []))
        shapes = sorted((layer, microns(shape, units)) for layer, shape in pin["shapes"])
        if not wanted:
            misses.append(f"{name} is not placed in the DEF")
        elif shapes != wanted:
            misses.append(f"{name} is {shapes} in the abstract, placed at {wanted}")
        for layer, shape in pin["shapes"]:
            sides = (("west", shape.left == outline.left), ("east", shape.right == outline.right),
                     ("south", shape.bottom == outline.bottom), ("north", shape.top == outline.top))
            edge = [side for side, touches in sides if touches]
            if not edge:
                misses.append(f"{name} on {layer} does not reach the outline")
            else:
                edges[(edge[0], layer)] += 1

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            misses.append(f"no {name} pin with USE {use}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            misses.append(f"{name} is on {', '.join(layers) or 'no layer'}, not {SUPPLY_LAYER} alone")

    # Obstructions: every layer in use, everything but the pins covered
    pin_regions = collections.defaultdict(klayout.db.Region)
    for pin in lef["pins"].values():
        for layer, shape in pin["shapes"]:
            pin_regions[layer].insert(shape)
    for layer in sorted(used):
        region = lef["obstructions"].get(layer)
        if region is None or region.is_empty():
            misses.append(f"no obstruction on {layer}, which the layout uses")
            continue
        covered = pin_regions[layer] & region
        if not covered.is_empty():
            misses.append(f"the obstruction on {layer} covers {covered.count()} pin shapes")
        holes = klayout.db.Region(outline) - region - pin_regions[layer].sized(round(OPENING_UM * units))
        if not holes.is_empty():
            misses.append(f"the obstruction on {layer} leaves {holes.area() / units ** 2:.3f} um2 open away from "
                          f"the pins (within {microns(holes.bbox(), units)})")

    def layers(names):
        return ", ".join(sorted(names, key=lambda name: (len(name), name)))

    for miss in misses:
        print(f"MISS {miss}")
    print(f"check-views-lef: {len(signals)} signal pins for {len(ports)} ports, "
          f"{', '.join(f'{count} {edge} on {layer}' for (edge, layer), count in sorted(edges.items()))}; "
          f"supply pins on {SUPPLY_LAYER}; obstructions on {layers(lef['obstructions'])}, layers in use {layers(used)}")
    print(f"check-views-lef: {arguments.lef} {'FAILED with ' + str(len(misses)) + ' misses' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
