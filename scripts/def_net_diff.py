#!/usr/bin/env python3
"""Nets whose connections or wiring differ between two DEFs of one design."""

import argparse
import sys


def read_nets(path):
    nets = {}
    name = None
    statement = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                statement = []
            if name is None:
                continue
            statement.append(text)
            if text.endswith(";"):
                joined = " ".join(statement)
                split = joined.find("+ ROUTED")
                if split < 0:
                    nets[name] = (joined, [])
                else:
                    nets[name] = (joined[:split], joined[split + len("+ ROUTED"):].rstrip(" ;").split(" NEW "))
                name = None
    if not in_nets or not nets:
        sys.exit(f"def-net-diff: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", help="file for one line per changed net")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    removed = sorted(set(start) - set(final))
    rows = []
    for name in sorted(final):
        if name not in start:
            rows.append((name, "new"))
            continue
        old_pins, old_wires = start[name]
        new_pins, new_wires = final[name]
        if old_pins != new_pins:
            rows.append((name, "pins"))
        elif old_wires != new_wires:
            # The router drops TAPER from a non-default-rule net's pin access segments when it rewrites
            # the net; the points and layers stay the same.
            plain_old = sorted(wire.replace(" TAPER", "") for wire in old_wires)
            plain_new = sorted(wire.replace(" TAPER", "") for wire in new_wires)
            rows.append((name, "taper" if plain_old == plain_new else "wires"))
    counts = {kind: sum(1 for _, row_kind in rows if row_kind == kind) for kind in ("new", "pins", "wires", "taper")}
    print(f"def-net-diff: {len(rows)} nets differ: {counts['new']} new, {counts['pins']} with changed pins, "
          f"{counts['wires']} with changed wires, {counts['taper']} with TAPER marks changed only; "
          f"{len(removed)} removed")
    if args.list:
        with open(args.list, "w") as handle:
            for name, kind in rows:
                handle.write(f"{name} {kind}\n")
            for name in removed:
                handle.write(f"{name} removed\n")


if __name__ == "__main__":
    main()
