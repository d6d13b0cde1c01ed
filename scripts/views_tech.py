#!/usr/bin/env python3
"""Kit set-up for the timing views, with the clock gates of the sequential Liberty mended as sign-off mends them."""

import argparse
import pathlib
import re
import sys

# The kit's ICG cells give the falling arc from CLK to GCLK a condition on ENA and SE. OpenSTA then
# passes no rising edge through a gate that is held open, so in scan shift (SE high) every register
# behind a clock gate would be left untimed. Sign-off drops the condition, and so do we.
CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tech_tcl", help="tech.tcl of the build")
    parser.add_argument("output", help="folder for the mended Liberty and its tech.tcl")
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.output).resolve()
    output.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(arguments.tech_tcl).read_text()
    sequential = sorted(set(re.findall(r"\S*asap7sc7p5t_SEQ_\w+\.lib", text)))
    if not sequential:
        print(f"views_tech: no sequential Liberty in {arguments.tech_tcl}", file=sys.stderr)
        return 1

    for name in sequential:
        library, count = CONDITION.subn(r"\1", pathlib.Path(name).read_text())
        if not count:
            print(f"views_tech: no clock gate condition in {name}", file=sys.stderr)
            return 1
        copy = output / pathlib.Path(name).name
        copy.write_text(library)
        text = text.replace(name, str(copy))
        print(f"views_tech: {copy.name}, {count} clock gate arcs mended")

    (output / "tech.tcl").write_text(f"# {arguments.tech_tcl} with the mended clock gates of scripts/views_tech.py\n{text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
