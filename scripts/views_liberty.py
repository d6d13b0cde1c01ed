#!/usr/bin/env python3
"""Early and late Liberty models of mce from its port timing, with their tables judged between the index points."""

import argparse
import bisect
import collections
import re
import sys

INF = float("inf")

# Signed optimism of a model value against the block's: positive where the SoC would see more slack
OPTIMISM = {
    "setup": lambda model, block: block - model,
    "hold": lambda model, block: block - model,
    "late delay": lambda model, block: block - model,
    "early delay": lambda model, block: model - block,
}


class Figures:
    """The port timing written by scripts/views_model.tcl."""

    def __init__(self, path):
        self.title = ""
        self.index = {}
        self.clocks = {}
        self.constants = []
        self.unused = []
        self.capacitance = {}
        self.load_axes = {}
        self.drivers = collections.defaultdict(dict)
        self.output_loads = collections.defaultdict(dict)
        self.inputs = {}
        self.outputs = {}
        self.insertion = collections.defaultdict(dict)
        self.samples = collections.defaultdict(dict)
        for line_number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            try:
                self.read(words, line)
            except (ValueError, IndexError, KeyError) as error:
                raise ValueError(f"{path} line {line_number}: {error}: {line.strip()}") from None
        for name in ("clock_slew", "data_slew", "load"):
            if len(self.index.get(name, [])) < 2:
                raise ValueError(f"{path}: no index for {name}")

    def read(self, words, line):
        kind = words[0]
        if kind == "#":
            self.title = self.title or line[1:].strip()
        elif kind == "index":
            self.index[words[1]] = [float(value) for value in words[2:]]
        elif kind == "clock":
            self.clocks[words[1]] = (words[2], float(words[3]))
        elif kind == "constant":
            self.constants.append(words[1])
        elif kind == "unused":
            self.unused.append(words[1])
        elif kind == "loads":
            self.load_axes[words[1]] = [float(value) for value in words[2:]]
        elif kind == "capacitance":
            self.capacitance[words[1]] = (float(words[2]), float(words[3]))
        elif kind == "driver":
            read_reference(self.drivers, words)
        elif kind == "outputs_at":
            load, point = float(words[2]), (float(words[3]), float(words[4]))
            read_reference(self.output_loads, [kind, words[1], (load,) + point] + words[5:9])
        elif kind == "input":
            self.inputs[words[1]] = words[2]
        elif kind == "output":
            self.outputs[words[1]] = words[2]
        elif kind == "insertion":
            clock, slew = words[1], float(words[2])
            self.insertion[clock][slew] = [float(value) for value in words[3:7]]
        elif kind == "constraint":
            name, point = words[1], (float(words[2]), float(words[3]))
            values = [number(value) for value in words[4:8]]
            for (check, edge), value in zip(
                    [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")], values):
                self.samples[(name, check, edge)][point] = value
        elif kind == "delay":
            name, point = words[1], (float(words[2]), float(words[3]))
            values = [number(value) for value in words[4:12]]
            keys = [("late delay", "rise"), ("late delay", "fall"), ("early delay", "rise"), ("early delay", "fall"),
                    ("late transition", "rise"), ("late transition", "fall"),
                    ("early transition", "rise"), ("early transition", "fall")]
            for (table, edge), value in zip(keys, values):
                self.samples[(name, table, edge)][point] = value
        else:
            raise ValueError(f"unknown record {kind}")


def number(text):
    return INF if text.upper() == "INF" else float(text)


def read_reference(references, words):
    """Setup and hold of one input behind one reference driver."""
    name, driver = words[1], words[2]
    values = [number(value) for value in words[3:7]]
    if len(values) != 4:
        raise ValueError("four figures expected")
    for (check, edge), value in zip([("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")],
                                    values):
        references[(name, check, edge)][driver] = value


def read_anchor(path):
    references = collections.defaultdict(dict)
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] != "model":
            raise ValueError(f"{path} line {line_number}: unknown record {words[0]}")
        read_reference(references, words)
    return references


def interpolate(rows, columns, table, x, y):
    """Bilinear interpolation in a table, linear beyond its edges, as a timer reads it."""
    def bracket(points, value):
        position = min(max(bisect.bisect_right(points, value) - 1, 0), len(points) - 2)
        return position, (value - points[position]) / (points[position + 1] - points[position])

    row, u = bracket(rows, x)
    column, v = bracket(columns, y)
    return ((1 - u) * (1 - v) * table[row][column] + u * (1 - v) * table[row + 1][column]
            + (1 - u) * v * table[row][column + 1] + u * v * table[row + 1][column + 1])


class Model:
    """Tables of one corner and mode, early and late, and their errors between index points."""

    def __init__(self, figures):
        self.figures = figures
        self.clock_slews = figures.index["clock_slew"]
        self.data_slews = figures.index["data_slew"]
        self.loads = figures.index["load"]
        self.tables = {}
        self.swept_load = {}
        self.errors = collections.defaultdict(list)
        for name, axis in figures.load_axes.items():
            if (len(axis) != len(self.loads) or axis[0] != self.loads[0] or axis[-1] != self.loads[-1]
                    or any(high <= low for low, high in zip(axis, axis[1:]))):
                raise ValueError(f"{name}: its own load axis is not {len(self.loads)} rising points from "
                                 f"{self.loads[0]:g} to {self.loads[-1]:g} fF")
        for key, samples in sorted(figures.samples.items()):
            name, table, edge = key
            if all(value == INF for value in samples.values()):
                continue
            if any(value == INF for value in samples.values()):
                raise ValueError(f"{name} {table} {edge}: a path at some index points and none at others")
            if table in ("setup", "hold"):
                values = self.measured(key, self.clock_slews, self.data_slews)
                columns = self.data_slews
            else:
                values = self.added(key)
                columns = self.load_axis(name)
            self.tables[key] = values
            self.judge(key, columns, values)

    def load_axis(self, name):
        return self.figures.load_axes.get(name, self.loads)

    def measured(self, key, rows, columns):
        samples = self.figures.samples[key]
        try:
            return [[samples[(row, column)] for column in columns] for row in rows]
        except KeyError as missing:
            raise ValueError(f"{' '.join(key)}: no figure at {missing}") from None

    def added(self, key):
        """Clock-to-output as the load sweep at the first clock slew plus the clock slew sweep at the sign-off load."""
        samples = self.figures.samples[key]
        first_slew = self.clock_slews[0]
        swept = {load for slew, load in samples if slew == self.clock_slews[1]}
        if len(swept) != 1:
            raise ValueError(f"{' '.join(key)}: no single load in the clock slew sweep")
        self.swept_load[key[0]] = base_load = swept.pop()
        try:
            base = samples[(first_slew, base_load)]
            return [[samples[(first_slew, load)] + samples[(slew, base_load)] - base
                     for load in self.load_axis(key[0])]
                    for slew in self.clock_slews]
        except KeyError as missing:
            raise ValueError(f"{' '.join(key)}: no figure at {missing}") from None

    def judge(self, key, columns, table):
        name, kind, edge = key
        for (x, y), block in self.figures.samples[key].items():
            measured = kind in ("setup", "hold") or x == self.clock_slews[0] or y == self.swept_load.get(name)
            if x in self.clock_slews and y in columns and measured:
                continue
            model = interpolate(self.clock_slews, columns, table, x, y)
            self.errors[kind].append((model - block, model, block, name, edge, x, y))

    def anchor(self, model_side):
        """Shift each input table by the most that the model reads optimistic behind a reference driver."""
        self.corrections = {}
        for key, block_side in sorted(self.figures.drivers.items()):
            if key not in self.tables:
                if any(value != INF for value in block_side.values()):
                    raise ValueError(f"{' '.join(key)}: a path behind the reference drivers and none in the sweep")
                continue
            model = model_side.get(key, {})
            if set(model) != set(block_side):
                raise ValueError(f"{' '.join(key)}: reference drivers differ between the block and the model")
            if any(value == INF for value in list(block_side.values()) + list(model.values())):
                raise ValueError(f"{' '.join(key)}: no path behind a reference driver")
            biases = [block_side[driver] - model[driver] for driver in block_side]
            self.corrections[key] = (max(biases), max(biases) - min(biases))
            self.tables[key] = [[value + max(biases) for value in row] for row in self.tables[key]]
        missing = [" ".join(key) for key in self.tables if key[1] in ("setup", "hold") and key not in self.corrections]
        if missing:
            raise ValueError(f"no reference driver figures for {missing[0]}")

    def limits(self):
        """Largest optimism and pessimism over the tables that time the SoC's paths, with where they occur."""
        optimism, pessimism = (0.0, None), (0.0, None)
        for kind, judge in OPTIMISM.items():
            for error in self.errors[kind]:
                value = judge(error[1], error[2])
                if value > optimism[0]:
                    optimism = (value, (kind,) + error)
                if -value > pessimism[0]:
                    pessimism = (-value, (kind,) + error)
        return optimism, pessimism


def place(error, kind):
    difference, model, block, name, edge, x, y = error
    axis = "load" if "delay" in kind or "transition" in kind else "data"
    unit = "fF" if axis == "load" else "ps"
    return f"{name} {edge}, clock {x:g} ps, {axis} {y:g} {unit}"


def values_text(rows, indent):
    lines = [", ".join(f"{value:.4f}" for value in row) for row in rows]
    gap = " " * indent
    return f'values("{lines[0]}"' + "".join(f', \\\n{gap}       "{line}"' for line in lines[1:]) + ");"


def index_text(values):
    # Four decimals keep the two points around a step of the load axis, 0.0001 fF apart, distinct.
    return ", ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values)


def templates(model):
    return (f"""  lu_table_template(constraint) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("{index_text(model.clock_slews)}");
    index_2("{index_text(model.data_slews)}");
  }}
  lu_table_template(delay) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("{index_text(model.clock_slews)}");
    index_2("{index_text(model.loads)}");
  }}
  lu_table_template(insertion) {{
    variable_1 : input_net_transition;
    index_1("{index_text(model.clock_slews)}");
  }}
""")


def group(name, template, rows, columns=None):
    index = f'          index_2("{index_text(columns)}");\n' if columns else ""
    return f"        {name}({template}) {{\n{index}          {values_text(rows, 10)}\n        }}\n"


def timing_groups(model, pin, side, capacitance):
    figures = model.figures
    text = ""
    for clock, (port, period) in figures.clocks.items():
        if pin != port:
            continue
        insertion = figures.insertion.get(clock)
        if not insertion or not set(model.clock_slews) <= set(insertion):
            raise ValueError(f"clock {clock}: no insertion at every clock slew")
        for position, kind in ((0, "min_clock_tree_path"), (1, "max_clock_tree_path")):
            rise = [[insertion[slew][position] for slew in model.clock_slews]]
            fall = [[insertion[slew][position + 2] for slew in model.clock_slews]]
            text += (f"      timing() {{\n        timing_type : {kind};\n        timing_sense : positive_unate;\n"
                     + group("cell_rise", "insertion", rise) + group("cell_fall", "insertion", fall) + "      }\n")
    if pin in figures.inputs:
        related = figures.clocks[figures.inputs[pin]][0]
        for check in ("setup", "hold"):
            body = "".join(group(f"{edge}_constraint", "constraint", model.tables[(pin, check, edge)])
                           for edge in ("rise", "fall") if (pin, check, edge) in model.tables)
            if body:
                text += (f'      timing() {{\n        related_pin : "{related}";\n'
                         f"        timing_type : {check}_rising;\n{body}      }}\n")
    if pin in figures.outputs:
        # The timer adds the pin's own capacitance, the block's wire behind it, to the SoC's load.
        related = figures.clocks[figures.outputs[pin]][0]
        loads = [capacitance + load for load in model.load_axis(pin)]
        body = ""
        for edge in ("rise", "fall"):
            for table, kind in ((f"cell_{edge}", f"{side} delay"), (f"{edge}_transition", f"{side} transition")):
                if (pin, kind, edge) in model.tables:
                    body += group(table, "delay", model.tables[(pin, kind, edge)], loads)
        if body:
            text += (f'      timing() {{\n        related_pin : "{related}";\n'
                     f"        timing_type : rising_edge;\n{body}      }}\n")
    return text


def closing_brace(text, start):
    """Position just past the brace that closes the group opening at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if not depth:
                return position + 1
    raise ValueError("unbalanced braces in the frame")


def without_groups(text, pattern):
    while True:
        match = re.search(pattern, text)
        if not match:
            return text
        end = closing_brace(text, match.start())
        while end < len(text) and text[end] == "\n":
            end += 1
        start = text.rfind("\n", 0, match.start()) + 1
        text = text[:start] + text[end:]


def write_library(frame, model, side, name, comment):
    figures = model.figures
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", frame)
    if not voltage or not re.search(r"^library \(mce\) \{", frame, re.M):
        raise ValueError("the frame has no library mce or no nom_voltage")
    text = re.sub(r"^library \(mce\) \{", f"library ({name}) {{", frame, count=1, flags=re.M)
    text = re.sub(r'comment\s*:\s*"";', f'comment : "{comment}";', text, count=1)
    text = without_groups(text, r"lu_table_template\(\w+\) \{")
    text = re.sub(r"(\n\s*nom_voltage[^\n]*\n)", lambda match: f"{match.group(1)}  voltage_map (VDD, {voltage.group(1)});\n"
                  f"  voltage_map (VSS, 0.0);\n\n{templates(model)}", text, count=1)
    text = without_groups(text, r"\btiming\(\) \{")

    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        match = re.search(rf'pin\("{supply}"\) \{{', text)
        if not match:
            raise ValueError(f"{supply} pin not found in the frame")
        end = closing_brace(text, match.start())
        text = (text[:match.start()] + f'pg_pin("{supply}") {{\n      voltage_name : {supply};\n'
                f"      pg_type : {kind};\n    }}" + text[end:])

    ports = set(figures.inputs) | set(figures.outputs) | set(figures.constants) | set(figures.unused)
    ports |= {port for port, _ in figures.clocks.values()}
    found = set()
    position = 0
    while True:
        match = re.compile(r'\bpin\("([^"]+)"\) \{').search(text, position)
        if not match:
            break
        pin = match.group(1)
        found.add(pin)
        end = closing_brace(text, match.start())
        body = text[match.start():end]
        capacitance = re.search(r"\n(\s*)capacitance : ([-0-9.]+);\n", body)
        if not capacitance or pin not in figures.capacitance:
            raise ValueError(f"no capacitance for pin {pin}")
        if re.search(r"direction : input;", body):
            low, high = figures.capacitance[pin]
            indent = capacitance.group(1)
            body = body.replace(capacitance.group(0), f"\n{indent}capacitance : {high:.4f};\n"
                                f"{indent}rise_capacitance_range ({low:.4f}, {high:.4f});\n"
                                f"{indent}fall_capacitance_range ({low:.4f}, {high:.4f});\n", 1)
        inner = body.rfind("\n") + 1
        body = body[:inner] + timing_groups(model, pin, side, float(capacitance.group(2))) + body[inner:]
        text = text[:match.start()] + body + text[end:]
        position = match.start() + len(body)
    if found != ports:
        raise ValueError(f"frame and port timing differ at {' '.join(sorted(found ^ ports))}")
    return text


def report(model, path, title):
    lines = [f"# {title}", "# model less block between index points, ps (transitions: largest difference either way)",
             f"{'table':<17} {'points':>6} {'largest':>8}  where"]
    for kind in ("setup", "hold", "late delay", "early delay", "late transition", "early transition"):
        errors = model.errors[kind]
        if not errors:
            lines.append(f"{kind:<17} {0:>6} {'-':>8}")
            continue
        if kind in OPTIMISM:
            for label, pick in (("optimism", max), ("pessimism", min)):
                worst = pick(errors, key=lambda error: OPTIMISM[kind](error[1], error[2]))
                value = OPTIMISM[kind](worst[1], worst[2])
                lines.append(f"{kind + ' ' + label[:5]:<17} {len(errors):>6} {value:>8.3f}  {place(worst, kind)}")
        else:
            worst = max(errors, key=lambda error: abs(error[0]))
            lines.append(f"{kind:<17} {len(errors):>6} {worst[0]:>8.3f}  {place(worst, kind)}")
    corrections = getattr(model, "corrections", {})
    if corrections:
        lines.append("# inputs anchored to the reference drivers: shift of the constraint and spread between drivers, ps")
        largest = max(corrections.items(), key=lambda item: abs(item[1][0]))
        widest = max(corrections.items(), key=lambda item: item[1][1])
        lines.append(f"anchor largest shift {largest[1][0]:+.3f} at {' '.join(largest[0])}, "
                     f"widest spread {widest[1][1]:.3f} at {' '.join(widest[0])}")
        spreads = collections.defaultdict(float)
        for (name, check, edge), (shift, spread) in sorted(corrections.items()):
            lines.append(f"shift {name} {check} {edge} {shift:+.3f} {spread:.3f}")
            spreads[(name, check)] = max(spreads[(name, check)], spread)
        lines.extend(f"spread {name} {check} {spread:.3f}" for (name, check), spread in sorted(spreads.items()))
    changes = []
    for key, points in model.figures.output_loads.items():
        for (load, x, y), value in points.items():
            base = model.figures.samples[key].get((x, y), INF)
            if value != INF and base != INF:
                changes.append((abs(value - base), value - base, load, key))
    if changes:
        change = max(changes)
        lines.append(f"outputs at {change[2]:g} fF move {' '.join(change[3])} by {change[1]:+.3f}, "
                     "the most of any input against the sign-off loads")
    lines.extend(f"load axis {name} {index_text(axis)}" for name, axis in sorted(model.figures.load_axes.items()))
    optimism, pessimism = model.limits()
    lines.append(f"interpolation optimism {optimism[0]:.3f} pessimism {pessimism[0]:.3f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="port timing from scripts/views_model.tcl")
    parser.add_argument("frame", help="write_timing_model output of the same session, for pins and buses")
    parser.add_argument("--late", required=True, help="late model to write")
    parser.add_argument("--early", required=True, help="early model to write")
    parser.add_argument("--report", help="table errors between index points and the inputs' anchors")
    parser.add_argument("--anchor", help="model side of the reference drivers, from scripts/views_anchor.tcl")
    arguments = parser.parse_args()

    try:
        figures = Figures(arguments.figures)
        model = Model(figures)
        if arguments.anchor:
            model.anchor(read_anchor(arguments.anchor))
        frame = open(arguments.frame).read()
        for side, path in (("late", arguments.late), ("early", arguments.early)):
            name = re.sub(r"\.lib$", "", path.rsplit("/", 1)[-1])
            comment = f"{side} model of {figures.title}"
            text = write_library(frame, model, side, name, comment)
            with open(path, "w") as handle:
                handle.write(text)
        summary = report(model, arguments.report, figures.title) if arguments.report else "unanchored"
    except (OSError, ValueError) as error:
        print(f"views_liberty: {error}", file=sys.stderr)
        return 1
    print(f"views_liberty: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
