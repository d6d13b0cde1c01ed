#!/usr/bin/env python3
"""Vt mix of a netlist, an OpenROAD database or a GDS."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

MIN_RVT_PCT = 30.0
NOT_PLACED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "parameter", "localparam", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)

ODB_DUMP = """
read_db {database}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    set signals 0
    foreach term [$master getMTerms] {{
        if {{[$term getSigType] ni {{POWER GROUND}}}} {{ set signals 1; break }}
    }}
    puts $out "[$master getName] [$master getType] $signals"
}}
close $out
"""


def flavour(master):
    """The Vt of a cell by its name's suffix; None for macros and other cells."""
    for suffix, name in (("_SL", "SLVT"), ("_R", "RVT"), ("_L", "LVT")):
        if master.endswith(suffix):
            return name
    return None


def from_verilog(path):
    """(master, placed) for every leaf instance, expanded from the top module."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")
        modules[name] = [match.group(1) for match in map(INSTANCE.match, statements)
                         if match and match.group(1) not in VERILOG_WORDS]
    if not modules:
        raise ValueError("no module found")
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")

    counts = collections.Counter()

    def expand(module, times):
        for master in modules[module]:
            if master in modules:
                expand(master, times)
            else:
                counts[master] += times

    expand(tops[0], 1)
    return [(master, KIT_CELL.search(master) is not None and not NOT_PLACED.match(master), number)
            for master, number in counts.items()]


def from_odb(path):
    """Placed cells as signoff counts them: row cells (class CORE) that have a signal pin."""
    with tempfile.TemporaryDirectory() as folder:
        script, listing = os.path.join(folder, "dump.tcl"), os.path.join(folder, "masters.txt")
        with open(script, "w") as handle:
            handle.write(ODB_DUMP.format(database=os.path.abspath(path), listing=listing))
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                       check=True, stdout=subprocess.DEVNULL)
        counts = collections.Counter(tuple(line.split()) for line in open(listing))
    return [(master, kind.startswith("CORE") and signals == "1", number)
            for (master, kind, signals), number in counts.items()]


def from_gds(path):
    """Kit cells by name, through the whole hierarchy, arrays counted in full."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"expected one top cell, found {len(tops)}")
    memo = {}

    def below(cell):
        if cell.cell_index() not in memo:
            counts = collections.Counter()
            for instance in cell.each_inst():
                child = layout.cell(instance.cell_index)
                number = instance.cell_inst.size()
                if KIT_CELL.search(child.name) or child.child_cells() == 0:
                    counts[child.name] += number
                else:
                    for name, inner in below(child).items():
                        counts[name] += inner * number
            memo[cell.cell_index()] = counts
        return memo[cell.cell_index()]

    return [(master, KIT_CELL.search(master) is not None and not NOT_PLACED.match(master), number)
            for master, number in below(tops[0]).items()]


def read(path):
    if path.endswith(".odb"):
        return from_odb(path)
    if path.endswith((".gds", ".gds.gz", ".gds2")):
        return from_gds(path)
    if path.endswith((".v", ".sv")):
        return from_verilog(path)
    raise ValueError("not a netlist (.v), database (.odb) or GDS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v), databases (.odb) or GDS files")
    parser.add_argument("--min-rvt", type=float, default=MIN_RVT_PCT, help="least RVT share of placed cells, in percent")
    arguments = parser.parse_args()

    failed = False
    print(f"{'file':40} {'SLVT':>7} {'RVT':>7} {'LVT':>7} {'other':>7} {'placed':>7} {'RVT %':>7}  verdict")
    for path in arguments.files:
        try:
            instances = read(path)
        except Exception as error:
            print(f"{path:40} FAIL: could not be read ({error})")
            failed = True
            continue
        total, placed = collections.Counter(), collections.Counter()
        for master, counted, number in instances:
            total[flavour(master) or "other"] += number
            if counted:
                placed[flavour(master) or "other"] += number
        placed_count = sum(placed.values())
        share = 100.0 * placed["RVT"] / placed_count if placed_count else 0.0
        faults = []
        if total["SLVT"]:
            slvt = sorted({master for master, _, _ in instances if flavour(master) == "SLVT"})
            faults.append(f"{total['SLVT']} SLVT instances ({', '.join(slvt[:5])})")
        if not placed_count:
            faults.append("no placed cells")
        elif share < arguments.min_rvt:
            faults.append(f"RVT {share:.1f}% of placed cells, below {arguments.min_rvt:g}%")
        verdict = "FAIL: " + "; ".join(faults) if faults else "PASS"
        failed |= bool(faults)
        print(f"{path:40} {total['SLVT']:7} {total['RVT']:7} {total['LVT']:7} {total['other']:7} {placed_count:7} "
              f"{share:7.1f}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
