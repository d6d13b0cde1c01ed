#!/usr/bin/env python3
"""Broken copies of the hand-off views, for the self-tests of their checks."""

import argparse
import re
import sys


def break_lef(text):
    """Drop the in_valid pin, move VDD to M8 and drop the M6 obstruction."""
    text, pins = re.subn(r"^  PIN in_valid\n.*?^  END in_valid\n", "", text, flags=re.S | re.M)
    vdd = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.S | re.M)
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
    if not pins or not vdd or not obstruction:
        raise ValueError("in_valid, VDD or OBS not found")
    text = text[:vdd.start()] + vdd.group(0).replace("LAYER M9 ;", "LAYER M8 ;") + text[vdd.end():]
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
    kept = re.sub(r"^    LAYER M6 ;\n(?:^\s+RECT [^\n]*\n)+", "", obstruction.group(0), flags=re.M)
    return text[:obstruction.start()] + kept + text[obstruction.end():]


def pin_group(text, name):
    pin = re.search(rf'pin\("{re.escape(name)}"\) \{{.*?\n    \}}\n', text, re.S)
    if not pin:
        raise ValueError(f"{name} not found")
    return pin


def change_tables(body, groups, change):
    """Apply change to every value of the named tables in a pin's text."""
    def values(match):
        numbers = re.sub(r"-?\d+\.\d+", lambda number: f"{change(float(number.group(0))):.4f}", match.group(2))
        return match.group(1) + numbers

    return re.subn(rf"((?:{groups})\(\w+\) \{{\s*(?:index_\d\(\"[^\"]*\"\);\s*)*values\()([^;]*)", values, body)


def break_lib(text, factor=1.2):
    """Scale the clock-to-output delays of out_valid in a late model."""
    pin = pin_group(text, "out_valid")
    body, count = change_tables(pin.group(0), "cell_rise|cell_fall", lambda value: value * factor)
    if not count:
        raise ValueError("out_valid has no delay tables")
    return text[:pin.start()] + body + text[pin.end():]


def break_hold(text, shift=-2.0):
    """Lower the hold constraints of in_data[0] by 2 ps, just past the check's bound."""
    pin = pin_group(text, "in_data[0]")
    hold = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : hold_rising;.*?\n      \}\n",
                     pin.group(0), re.S)
    if not hold:
        raise ValueError("in_data[0] has no hold arc")
    body, count = change_tables(hold.group(0), "rise_constraint|fall_constraint", lambda value: value + shift)
    if not count:
        raise ValueError("in_data[0] has no hold tables")
    body = pin.group(0)[:hold.start()] + body + pin.group(0)[hold.end():]
    return text[:pin.start()] + body + text[pin.end():]


def break_sdc(text, empty_file):
    """Source a file and move the late input delay of in_data[0] by 50 ps."""
    for line in text.splitlines():
        match = re.match(r"set_input_delay (\S+) (.*) -max \[get_ports \{.*\{in_data\[0\]\}", line)
        if match:
            options = match.group(2).replace("-add_delay", "").strip()
            return (f"source {empty_file}\n{text}\n"
                    f"set_input_delay {float(match.group(1)) + 50:.4f} {options} -max [get_ports {{in_data[0]}}]\n")
    raise ValueError("no late input delay for in_data[0]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("lef", "lib", "lib-hold", "sdc"))
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    if arguments.kind == "lef":
        text = break_lef(text)
    elif arguments.kind == "lib":
        text = break_lib(text)
    elif arguments.kind == "lib-hold":
        text = break_hold(text)
    else:
        empty = arguments.output + ".empty.tcl"
        open(empty, "w").close()
        text = break_sdc(text, empty)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
