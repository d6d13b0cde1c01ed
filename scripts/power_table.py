#!/usr/bin/env python3
"""Power table of mce from the sign-off power run: memories, cell groups, scan hold buffers, read-data loads."""

import argparse
import collections
import contextlib
import io
import json
import math
import os
import re
import shutil
import sys
import tempfile
import tomllib
from pathlib import Path


class TableError(Exception):
    pass


# Sign-off run

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise TableError(f"missing {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise TableError(f"{path} holds no figures")
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise TableError(f"{path} lacks {', '.join(missing)}")
    clocks = {match.group(1): figures[key] for key in figures if (match := re.fullmatch(r"period_(\w+)_ns", key))}
    if not clocks:
        raise TableError(f"{path} names no clock (period_CLOCK_ns)")

    # Test, mode and corner appear only in the text of the power check.
    text = " ".join(item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", []))
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", text)
    workload = dict(zip(("test", "mode", "corner"), match.groups())) if match else {}
    return figures, clocks, workload


def read_instances(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise TableError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                name, cell = fields[:2]
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
            parts = (internal, switching, leakage)
            # Liberty internal power may be negative for a cell, so only switching and leakage are bound.
            if not all(map(math.isfinite, (*parts, total))) or min(switching, leakage) < 0:
                raise TableError(f"{path}:{number}: power out of range")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-18):
                raise TableError(f"{path}:{number}: total_w is not the sum of its parts")
            if name in instances:
                raise TableError(f"{path}:{number}: {name} listed twice")
            instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise TableError(f"{path} lists no instance")
    return instances


def read_activity(path):
    """Transitions per second and duty by pin (INSTANCE.PIN) or port, as the power run annotated them."""
    if not path.is_file():
        raise TableError(f"missing {path}")
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")

            # The annotation loop at the top of the file is Tcl that the power run sources as is.
            if depth or line.startswith("foreach "):
                depth += line.count("{") - line.count("}")
                continue

            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                rate, duty = float(match.group(2)), float(match.group(3))
                if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                    raise ValueError
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed line {line!r}") from None
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if depth:
        raise TableError(f"{path}: unbalanced braces in the annotation loop")
    if not activity:
        raise TableError(f"{path} holds no activity")
    return activity


def read_limits(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    stated = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise TableError(f"{path} has no [power] macro_mw")
    return {macro: float(value) for macro, value in stated.items()}


# Kit LEF

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)


class Cell:
    def __init__(self, name, block, area, pins):
        self.name = name
        self.block = block
        self.area = area
        self.pins = pins
        self.outputs = {pin for pin, (direction, _) in pins.items() if direction != "INPUT"}
        self.clocked = any(use == "CLOCK" for _, use in pins.values())
        self.buses = collections.defaultdict(list)
        for pin in pins:
            if match := re.fullmatch(r"(\w+)\[(\d+)\]", pin):
                self.buses[match.group(1)].append(int(match.group(2)))

    @property
    def kind(self):
        if self.block:
            return "macro"
        if not self.pins:
            return "physical"
        if self.clocked:
            return "clock gate" if "GCLK" in self.outputs else "register"
        return "logic"


def read_lef(folder):
    if not folder.is_dir():
        raise TableError(f"missing LEF folder {folder}")
    cells = {}
    for path in sorted(folder.glob("*.lef")):
        for match in LEF_MACRO.finditer(path.read_text()):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise TableError(f"{path}: {name} has no SIZE or CLASS")
            pins = {}
            for pin, text in LEF_PIN.findall(body):
                use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.M)
                if not direction:
                    raise TableError(f"{path}: {name}/{pin} has no DIRECTION")
                pins[pin] = (direction.group(1), use)
            cell = Cell(name, kind.group(1) == "BLOCK", float(size.group(1)) * float(size.group(2)), pins)
            if cells.setdefault(name, cell).area != cell.area:
                raise TableError(f"{path}: {name} differs from an earlier LEF")
    if not cells:
        raise TableError(f"no MACRO in the LEF files of {folder}")
    return cells


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    """The top module of a flat gate-level netlist, bit by bit, with the pins of every net."""

    def __init__(self, path, cells):
        if not path.is_file():
            raise TableError(f"missing {path}")
        self.path = path
        self.cells = cells
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}
        self.tokens = VERILOG_TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S))
        self.position = 0
        self.parse()
        del self.tokens
        self.connect()

    # Tokens

    def error(self, message):
        near = " ".join(self.tokens[max(0, self.position - 3):self.position + 3])
        raise TableError(f"{self.path}: {message} near {near!r}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.error(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            self.error(f"expected a name, found {token!r}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found {token!r}")
        return int(token)

    # Statements

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while (keyword := self.peek()) != "endmodule":
            if keyword in DECLARATIONS:
                self.declaration()
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right) or None in left:
                    self.error("unsupported assign")
                for bit, source in zip(left, right):
                    self.alias[bit] = source
            else:
                self.instance()
        self.take("endmodule")
        if self.peek() is not None:
            self.error("a flat netlist holds one module")

    def declaration(self):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            bits = (first, last)
        while True:
            name = self.name()
            if bits:
                self.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                for bit in self.expand(name):
                    self.ports[bit] = kind
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                self.error(f"expected ',' or ';', found {separator!r}")

    def expand(self, name):
        if name not in self.vectors:
            return [name]
        first, last = self.vectors[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        """Nets of an expression, most significant first; None for a constant bit."""
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if token == "{":
            self.take()
            bits = self.expression()
            while (separator := self.take()) == ",":
                bits += self.expression()
            if separator != "}":
                self.error(f"expected ',' or '}}', found {separator!r}")
            return bits
        if "'" in token:
            self.take()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 32)
        name = self.name()
        if self.peek() != "[":
            return self.expand(name)
        self.take()
        first = last = self.number()
        if self.peek() == ":":
            self.take()
            last = self.number()
        self.take("]")
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def instance(self):
        master = self.name()
        name = self.name()
        cell = self.cells.get(master)
        if cell is None:
            self.error(f"cell {master} of {name} is in no LEF")
        if name in self.instances:
            self.error(f"instance {name} twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin in cell.pins:
                if len(bits) > 1:
                    self.error(f"{len(bits)} nets on {master}/{pin}")
                pins.update({pin: bits[0]} if bits else {})
            elif pin in cell.buses:
                indices = sorted(cell.buses[pin])
                if indices != list(range(len(indices))) or len(bits) not in (0, len(indices)):
                    self.error(f"{len(bits)} nets on bus {master}/{pin}[{len(indices)}]")
                pins.update({f"{pin}[{len(bits) - 1 - order}]": bit for order, bit in enumerate(bits)})
            else:
                self.error(f"{master} has no pin {pin}")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, {pin: bit for pin, bit in pins.items() if bit is not None})

    # Connectivity

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        if bit in seen:
            raise TableError(f"{self.path}: assign loop at {bit}")
        return bit

    def connect(self):
        """Drivers and loads of every net. Pins on a net assigned a constant are left out, as tied pins are."""
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            net = self.net(port)
            if net is not None:
                (self.drivers if direction == "input" else self.loads)[net].append((None, port))
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, bit in list(pins.items()):
                net = self.net(bit)
                if net is None:
                    del pins[pin]
                    continue
                pins[pin] = net
                (self.drivers if pin in cell.outputs else self.loads)[net].append((name, pin))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise TableError(f"{self.path}: net {net} has {len(drivers)} drivers")

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def outputs(self, instance):
        master, pins = self.instances[instance]
        return [net for pin, net in pins.items() if pin in self.cells[master].outputs]


# Classification

MEMORY_KINDS = (
    ("histogram bank", re.compile(r"u_hist\.")),
    ("frame memory", re.compile(r"u_filter\.u_frame_\w+\.")),
    ("lane table", re.compile(r"u_lane\d+\.g_table\[")),
    ("line buffer", re.compile(r"u_upsample\.g_line\[")),
)
BUFFER = re.compile(r"(BUF|HB\d)x")
TOLERANCE = 0.005


def milliwatts(values):
    return [1e3 * value for value in values]


def power_sum(instances, names):
    internal = switching = leakage = 0.0
    for name in names:
        _, one, two, three = instances[name]
        internal += one
        switching += two
        leakage += three
    return milliwatts((internal, switching, leakage))


def clock_network(netlist, clocks):
    """Clock nets by clock, traced from the clock ports through logic and through clock gates' CLK pins."""
    nets = {}
    for clock in clocks:
        if netlist.ports.get(clock) != "input":
            raise TableError(f"clock {clock} is not an input port of {netlist.module}")
        reached = set()
        frontier = [netlist.net(clock)]
        while frontier:
            net = frontier.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in netlist.loads[net]:
                if instance is None:
                    continue
                kind = netlist.cell(instance).kind
                if kind == "logic" or (kind == "clock gate" and pin == "CLK"):
                    frontier += netlist.outputs(instance)
        nets[clock] = reached
    return nets


def drives_only_clock(netlist, instance, clock_nets):
    master, pins = netlist.instances[instance]
    outputs = netlist.cells[master].outputs
    return bool(outputs) and all(pin in pins and pins[pin] in clock_nets for pin in outputs)


def own_clock_cells(netlist, memory, clock_cells, clock_nets):
    """Clock cells upstream of a memory's clk pin that drive nothing else."""
    chain = []
    sink = (memory, "clk")
    net = netlist.instances[memory][1].get("clk")
    while net is not None:
        driver = netlist.drivers.get(net, [(None, None)])[0][0]
        if driver not in clock_cells:
            break
        loads = [load for output in netlist.outputs(driver) for load in netlist.loads[output]]
        if loads != [sink]:
            break
        chain.append(driver)
        master, pins = netlist.instances[driver]
        inputs = [pin for pin, bit in pins.items()
                  if pin not in netlist.cells[master].outputs and bit in clock_nets]
        if len(inputs) != 1:
            break
        sink = (driver, inputs[0])
        net = pins[inputs[0]]
    return chain


def scan_hold_buffers(netlist):
    """Buffers whose whole fan-out, through other such buffers, ends on SI pins of scan registers."""
    verdict = {}

    def only_scan_inputs(instance):
        if instance in verdict:
            return verdict[instance]
        verdict[instance] = False
        outputs = netlist.outputs(instance)
        result = bool(outputs)
        for net in outputs:
            loads = netlist.loads.get(net, [])
            result = result and bool(loads)
            for load, pin in loads:
                if load is None:
                    result = False
                elif netlist.cell(load).kind == "register" and pin == "SI":
                    continue
                elif not (is_buffer(netlist, load) and only_scan_inputs(load)):
                    result = False
        verdict[instance] = result
        return result

    return sorted(name for name in netlist.instances if is_buffer(netlist, name) and only_scan_inputs(name))


def is_buffer(netlist, instance):
    cell = netlist.cell(instance)
    return cell.kind == "logic" and BUFFER.match(cell.name) is not None and len(cell.pins) == 2


def chain_start(netlist, instance, hold):
    """What drives the first buffer of a hold chain: a register output, a port or other logic."""
    master, pins = netlist.instances[instance]
    net = next((bit for pin, bit in pins.items() if pin not in netlist.cells[master].outputs), None)
    driver, pin = netlist.drivers.get(net, [(None, None)])[0]
    if driver is None:
        return "port" if pin else "undriven"
    if driver in hold:
        return None
    kind = netlist.cell(driver).kind
    return f"register {pin}" if kind == "register" else kind


def read_data_cone(netlist, memories):
    """Logic in the fan-out of the memories' rd_out pins, and the registers and macros where it ends."""
    logic, capture, macro_pins, ports = set(), set(), 0, 0
    frontier = [net for memory in memories for pin, net in netlist.instances[memory][1].items()
                if pin.startswith("rd_out[")]
    reached = set()
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                ports += 1
                continue
            kind = netlist.cell(instance).kind
            if kind == "logic":
                if instance not in logic:
                    logic.add(instance)
                    frontier += netlist.outputs(instance)
            elif kind in ("register", "clock gate"):
                capture.add(instance)
            else:
                macro_pins += 1
    return logic, capture, macro_pins, ports


# Table

def check_match(netlist, instances, activity):
    only_netlist = sorted(netlist.instances.keys() - instances.keys())
    only_run = sorted(instances.keys() - netlist.instances.keys())
    if only_netlist or only_run:
        raise TableError(f"netlist and power run differ: {len(only_netlist)} instances only in the netlist "
                         f"({', '.join(only_netlist[:3])}), {len(only_run)} only in instances.tsv "
                         f"({', '.join(only_run[:3])})")
    for name, (master, _) in netlist.instances.items():
        if instances[name][0] != master:
            raise TableError(f"{name} is {master} in the netlist and {instances[name][0]} in instances.tsv")
    strangers = [key for key in activity
                 if key not in netlist.ports and key.rpartition(".")[0] not in netlist.instances]
    if strangers:
        raise TableError(f"{len(strangers)} activity entries name no port or pin of the netlist ({strangers[0]})")


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise TableError(f"no activity for {key}")
    return activity[key]


def group_record(name, members, instances, netlist, stated=0.0):
    internal, switching, leakage = power_sum(instances, members)
    return {"group": name, "cells": len(members),
            "area_um2": sum(netlist.cell(member).area for member in members),
            "internal_mw": internal, "switching_mw": switching, "leakage_mw": leakage, "stated_mw": stated,
            "total_mw": internal + switching + leakage + stated}


def memory_records(netlist, instances, activity, stated, clock_cells, clock_nets, workload_s):
    records = []
    for name, (master, pins) in netlist.instances.items():
        if netlist.cells[master].kind != "macro":
            continue
        kind = next((kind for kind, pattern in MEMORY_KINDS if pattern.match(name)), None)
        if kind is None:
            raise TableError(f"memory {name} ({master}) is of no known kind")
        if master not in stated:
            raise TableError(f"no [power] macro_mw for {master} ({name})")
        clock_rate, _ = pin_activity(activity, name, "clk")
        enable_rate, enable_duty = pin_activity(activity, name, "ce_in")
        read_rates = [pin_activity(activity, name, pin)[0] for pin in sorted(pins) if pin.startswith("rd_out[")]
        if not read_rates:
            raise TableError(f"memory {name} has no rd_out pin connected")
        internal, switching, leakage = power_sum(instances, [name])
        own = own_clock_cells(netlist, name, clock_cells, clock_nets)
        records.append({
            "instance": name, "macro": master, "kind": kind,
            "clock_pin_mw": internal, "switching_mw": switching, "leakage_mw": leakage,
            "stated_mw": stated[master], "total_mw": internal + switching + leakage + stated[master],
            "ce_duty": enable_duty, "ce_transitions_per_s": enable_rate,
            "clk_transitions_per_s": clock_rate, "clk_rising_edges": round(clock_rate * workload_s / 2),
            "clock_pin_pj_per_transition": 1e9 * internal / clock_rate if clock_rate else None,
            "rd_out_pins": len(read_rates), "rd_out_transitions_per_s_mean": sum(read_rates) / len(read_rates),
            "rd_out_transitions_per_s_max": max(read_rates),
            "own_clock_cells": own, "own_clock_mw": sum(power_sum(instances, own)),
        })
    if not records:
        raise TableError("the netlist holds no memory")
    order = [kind for kind, _ in MEMORY_KINDS]
    records.sort(key=lambda record: (order.index(record["kind"]), record["instance"]))
    return records


def kind_records(memories):
    records = []
    for kind, _ in MEMORY_KINDS:
        members = [memory for memory in memories if memory["kind"] == kind]
        if not members:
            continue
        record = {"kind": kind, "count": len(members), "macros": sorted({memory["macro"] for memory in members})}
        for key in ("clock_pin_mw", "switching_mw", "leakage_mw", "stated_mw", "total_mw", "own_clock_mw"):
            record[key] = sum(memory[key] for memory in members)
        for key in ("ce_duty", "clk_transitions_per_s", "rd_out_transitions_per_s_mean"):
            record[f"{key}_min"] = min(memory[key] for memory in members)
            record[f"{key}_max"] = max(memory[key] for memory in members)
        records.append(record)
    return records


def register_record(netlist, registers, clock_nets):
    record = collections.Counter()
    for name in registers:
        cell = netlist.cell(name)
        if cell.kind == "clock gate":
            record["clock_gates"] += 1
        elif cell.name.startswith(("DHL", "DLL")):
            record["latches"] += 1
        else:
            record["flops"] += 1
        clock_pins = [pin for pin, (_, use) in cell.pins.items() if use == "CLOCK"]
        if not any(netlist.instances[name][1].get(pin) in clock_nets for pin in clock_pins):
            record["unclocked"] += 1
    return {key: record[key] for key in ("flops", "latches", "clock_gates", "unclocked")}


def residual(label, value, reference, failures):
    difference = value - reference
    share = difference / reference if reference else (0.0 if abs(difference) < 1e-9 else math.inf)
    print(f"power-table: {label} {value:.4f}, command {reference:.4f}, "
          f"residual {difference:+.6f} ({100 * share:+.4f}%)")
    if abs(share) > TOLERANCE:
        failures.append(f"{label} differs from the command's figure by {100 * share:+.3f}%")
    return difference


def build(args):
    figures, clocks, workload = read_report(args.run)
    instances = read_instances(args.run / "power" / "instances.tsv")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    stated = read_limits(args.limits)
    cells = read_lef(args.lef)
    netlist = Netlist(args.netlist, cells)
    check_match(netlist, instances, activity)
    workload_s = 1e-9 * figures["workload_ns"]

    # Groups
    nets_by_clock = clock_network(netlist, clocks)
    clock_nets = set().union(*nets_by_clock.values())
    members = collections.defaultdict(list)
    for name, (master, _) in netlist.instances.items():
        kind = cells[master].kind
        if kind in ("macro", "physical"):
            members[kind].append(name)
        elif drives_only_clock(netlist, name, clock_nets):
            members["clock"].append(name)
        elif kind in ("register", "clock gate"):
            members["register"].append(name)
        else:
            members["logic"].append(name)
    clock_cells = set(members["clock"])

    memories = memory_records(netlist, instances, activity, stated, clock_cells, clock_nets, workload_s)
    stated_total = sum(memory["stated_mw"] for memory in memories)
    groups = [group_record("clock network", members["clock"], instances, netlist),
              group_record("registers", members["register"], instances, netlist),
              group_record("combinational logic", members["logic"], instances, netlist),
              group_record("memories", members["macro"], instances, netlist, stated_total),
              group_record("taps, fill and decap", members["physical"], instances, netlist)]
    total = group_record("total", list(netlist.instances), instances, netlist, stated_total)
    total["cells"] = sum(group["cells"] for group in groups[:3])

    # Against the command
    failures = []
    for group, figure in zip(groups, ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                      "macro_power_mw")):
        group["command_mw"] = figures[figure]
        group["residual_mw"] = residual(f"{group['group']} mW", group["total_mw"], figures[figure], failures)
    for part in ("internal", "switching", "leakage"):
        residual(f"{part} mW of the cells and macros", total[f"{part}_mw"], figures[f"{part}_power_mw"], failures)
    total["command_mw"] = figures["power_mw"]
    total["residual_mw"] = residual("total mW", total["total_mw"], figures["power_mw"], failures)
    if "cell_area_um2" in figures:
        residual("placed cell area um2", sum(group["area_um2"] for group in groups[:3]), figures["cell_area_um2"],
                 failures)
    if "macro_area_um2" in figures:
        residual("macro area um2", groups[3]["area_um2"], figures["macro_area_um2"], failures)
    if failures:
        raise TableError("; ".join(failures))

    # Clock network by clock and by cell kind
    clock_parts = []
    for clock, nets in nets_by_clock.items():
        on_tree = [name for name in members["clock"] if drives_only_clock(netlist, name, nets)]
        gates = [name for name in on_tree if netlist.cell(name).kind == "clock gate"]
        others = [name for name in on_tree if netlist.cell(name).kind != "clock gate"]
        clock_parts.append({"clock": clock, "period_ns": clocks[clock],
                            "gates": group_record("clock gates", gates, instances, netlist),
                            "buffers": group_record("buffers and inverters", others, instances, netlist)})

    # Scan hold buffers
    hold = scan_hold_buffers(netlist)
    hold_set = set(hold)
    starts = collections.Counter(start for name in hold if (start := chain_start(netlist, name, hold_set)))
    scan_inputs = sum(1 for name in hold for net in netlist.outputs(name)
                      for load, pin in netlist.loads[net] if load is not None and pin == "SI")
    hold_record = group_record("hold buffers on scan inputs", hold, instances, netlist)
    hold_record.update({
        "by_cell": dict(collections.Counter(netlist.instances[name][0] for name in hold).most_common()),
        "chain_starts": dict(starts.most_common()), "si_pins": scan_inputs,
        "si_pins_all": sum(1 for name in members["register"] if "SI" in netlist.instances[name][1])})
    hold_cells = [name for name in netlist.instances if netlist.instances[name][0].startswith("HB")]
    hold_loads = [pin for name in hold_cells for net in netlist.outputs(name)
                  for load, pin in netlist.loads[net] if load is not None]
    hold_record["hb_cells"] = len(hold_cells)
    hold_record["hb_cell_loads"] = len(hold_loads)
    hold_record["hb_cell_si_loads"] = hold_loads.count("SI")

    # Read-data loads
    logic, capture, macro_pins, port_loads = read_data_cone(netlist, [memory["instance"] for memory in memories])
    read_rates = [pin_activity(activity, memory["instance"], pin)[0] for memory in memories
                  for pin in netlist.instances[memory["instance"]][1] if pin.startswith("rd_out[")]
    read_record = {
        "logic": group_record("logic cone", sorted(logic), instances, netlist),
        "registers": group_record("capturing registers", sorted(capture), instances, netlist),
        "total": group_record("read-data loads", sorted(logic | capture), instances, netlist),
        "macro_input_pins": macro_pins, "port_loads": port_loads, "rd_out_pins": len(read_rates),
        "rd_out_transitions_per_s_mean": sum(read_rates) / len(read_rates),
        "rd_out_transitions_per_s_min": min(read_rates), "rd_out_transitions_per_s_max": max(read_rates),
        "overlaps": ["registers", "combinational logic"]}

    return {
        "table": "power", "label": args.label, "top": netlist.module, "workload": workload,
        "workload_ns": figures["workload_ns"], "clocks": clocks,
        "command": {name: figures[name] for name in REPORT_FIGURES},
        "memories": memories, "memory_kinds": kind_records(memories), "groups": groups, "total": total,
        "registers": register_record(netlist, members["register"], clock_nets),
        "clock_network": clock_parts, "hold_buffers": hold_record, "read_data": read_record,
    }


# Documents

def rst_table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers, *rows]]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    numeric = [column > 0 and all(re.fullmatch(r"[+-]?[\d,.e+-]*( to [\d,.]+)?", row[column]) for row in text[1:])
               for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(row, widths, numeric)).rstrip()

    return [rule, line(text[0]), rule, *map(line, text[1:]), rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 100:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return [*lines, line, ""]


def listing(items):
    items = list(items)
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def megahertz(transitions):
    return f"{transitions / 2e6:.0f}"


def duty_range(low, high):
    return f"{100 * low:.1f}" if round(100 * low, 1) == round(100 * high, 1) else f"{100 * low:.1f} to {100 * high:.1f}"


def plural(kind, count):
    return kind if count == 1 else {"histogram bank": "histogram banks", "frame memory": "frame memories",
                                     "lane table": "lane tables", "line buffer": "line buffers"}[kind]


def start_phrase(start):
    if start.startswith("register "):
        return f"at a register's {start.split()[1]}"
    return {"port": "at an input port", "logic": "at other logic", "undriven": "on an undriven net"}.get(
        start, f"at a {start}")


def run_document(table):
    total = table["total"]
    clocks = listing(f"{clock} at {period} ns" for clock, period in table["clocks"].items())
    workload = table["workload"]
    where = f" ({workload['test']}, mode {workload['mode']}, corner {workload['corner']})" if workload else ""
    share = total["residual_mw"] / total["command_mw"]
    lines = heading(f"Power of {table['top']}, {table['label']}", "=")
    lines += paragraph(
        f"The sign-off workload{where} ran for {table['workload_ns'] / 1e3:.2f} us with {clocks}. The sign-off "
        f"command reports {mw(table['command']['power_mw'])} mW, and the groups below add up to "
        f"{mw(total['total_mw'])} mW, a residual of {total['residual_mw']:+.6f} mW ({100 * share:+.4f}%). "
        f"Power is in mW, averaged over the workload.")

    # Memories
    lines += heading("Memories", "-")
    lines += paragraph(
        "Clock pin is the macro's internal power, which its Liberty view charges at every transition of clk, "
        "whether or not the memory is enabled. It follows the clock column, so gating the clock lowers it while a "
        "lower CE duty does not. Switching is the load on the read data. Stated is the [power] macro_mw of the sign-off "
        "limits, which the command adds for every instance of the macro. CE duty is the share of the workload "
        "with ce_in high, and Clock is half the transition rate at the clk pin. Read data is the mean transition "
        "rate of its rd_out pins, in millions per second. Own clock is the power of the "
        "clock cells that drive this clk pin and nothing else.")
    rows = [[memory["instance"], memory["macro"], f"{100 * memory['ce_duty']:.1f}",
             megahertz(memory["clk_transitions_per_s"]), mw(memory["clock_pin_mw"]), mw(memory["switching_mw"]),
             mw(memory["leakage_mw"]), mw(memory["stated_mw"]), mw(memory["total_mw"]), mw(memory["own_clock_mw"]),
             f"{memory['rd_out_transitions_per_s_mean'] / 1e6:.1f}"]
            for memory in table["memories"]]
    lines += rst_table(["Memory", "Macro", "CE duty (%)", "Clock (MHz)", "Clock pin", "Switching", "Leakage",
                        "Stated", "Total", "Own clock", "Read data"], rows)
    rows = []
    for kind in table["memory_kinds"]:
        rows.append([f"{kind['count']} {plural(kind['kind'], kind['count'])}", ", ".join(kind["macros"]),
                     duty_range(kind["ce_duty_min"], kind["ce_duty_max"]),
                     megahertz(kind["clk_transitions_per_s_max"]) if kind["clk_transitions_per_s_min"]
                     == kind["clk_transitions_per_s_max"] else f"{megahertz(kind['clk_transitions_per_s_min'])} to "
                     f"{megahertz(kind['clk_transitions_per_s_max'])}",
                     mw(kind["clock_pin_mw"]), mw(kind["switching_mw"]), mw(kind["leakage_mw"]),
                     mw(kind["stated_mw"]), mw(kind["total_mw"]), mw(kind["own_clock_mw"])])
    memories = table["groups"][3]
    rows.append([f"{len(table['memories'])} memories", "", "", "", mw(memories["internal_mw"]),
                 mw(memories["switching_mw"]), mw(memories["leakage_mw"]), mw(memories["stated_mw"]),
                 mw(memories["total_mw"]), mw(sum(kind["own_clock_mw"] for kind in table["memory_kinds"]))])
    lines += paragraph("By kind:")
    lines += rst_table(["Kind", "Macro", "CE duty (%)", "Clock (MHz)", "Clock pin", "Switching", "Leakage",
                        "Stated", "Total", "Own clock"], rows)

    # Groups
    clock = table["groups"][0]
    lines += heading("Cell groups", "-")
    lines += paragraph(
        "A cell belongs to the clock network when every one of its outputs drives a clock net. Clock nets are "
        "traced from the clock ports through any logic cell and through the CLK pin of clock gates, and they end "
        "at the clock pins of registers and memories. This is how the timer's power report sorts cells, and the "
        f"group comes within {abs(clock['residual_mw']):.1e} mW of the command's clock figure. Registers are the "
        "other clocked cells, and combinational logic is the rest. Memories include the stated power. Taps, fill "
        "and decap draw no power in the Liberty views.")
    rows = [[group["group"].capitalize(), f"{group['cells']:,}", f"{group['area_um2']:,.1f}",
             mw(group["internal_mw"]), mw(group["switching_mw"]), mw(group["leakage_mw"]), mw(group["stated_mw"]),
             mw(group["total_mw"]), mw(group["command_mw"]) if "command_mw" in group else "",
             f"{group['residual_mw']:+.6f}" if "residual_mw" in group else ""]
            for group in [*table["groups"], table["total"]]]
    rows[-1][2] = f"{sum(group['area_um2'] for group in table['groups'][:4]):,.1f}"
    lines += rst_table(["Group", "Cells", "Area (um2)", "Internal", "Switching", "Leakage", "Stated", "Total",
                        "Command", "Residual"], rows)
    lines += paragraph("The total counts placed cells, and its area leaves out taps, fill and decap. The clock "
                       "network by clock:")
    rows = [[part["clock"], f"{part['period_ns']}", f"{part['gates']['cells']:,}", mw(part["gates"]["total_mw"]),
             f"{part['buffers']['cells']:,}", mw(part["buffers"]["total_mw"]),
             mw(part["gates"]["total_mw"] + part["buffers"]["total_mw"])] for part in table["clock_network"]]
    lines += rst_table(["Clock", "Period (ns)", "Clock gates", "Gate power", "Buffers and inverters",
                        "Buffer power", "Total"], rows)
    registers = table["registers"]
    parts = [f"{registers['flops']:,} flops", f"{registers['latches']:,} latches",
             f"{registers['clock_gates']:,} clock gates off the clock network"]
    text = f"The register group holds {listing(part for part in parts if not part.startswith('0 '))}."
    if registers["unclocked"]:
        text += f" Of these, {registers['unclocked']:,} have their clock pin on no clock net."
    lines += paragraph(text)

    # Hold buffers
    hold = table["hold_buffers"]
    lines += heading("Hold buffers on scan inputs", "-")
    lines += paragraph(
        "These are the buffers (BUF and HB cells) whose whole fan-out, through further such buffers, ends on SI "
        "pins of scan registers. They sit between one register's QN, or a scan_in port, and the next register's "
        "SI, and they are part of the combinational logic group.")
    rows = [[cell, f"{count:,}"] for cell, count in hold["by_cell"].items()]
    rows.append(["Total", f"{hold['cells']:,}"])
    lines += rst_table(["Cell", "Count"], rows)
    lines += rst_table(["Group", "Cells", "Area (um2)", "Internal", "Switching", "Leakage", "Total"],
                       [["Hold buffers", f"{hold['cells']:,}", f"{hold['area_um2']:,.1f}",
                         mw(hold["internal_mw"], 4), mw(hold["switching_mw"], 4), mw(hold["leakage_mw"], 4),
                         mw(hold["total_mw"], 4)]])
    starts = listing(f"{count:,} {start_phrase(start)}" for start, count in hold["chain_starts"].items())
    lines += paragraph(
        f"The chains start {starts}. They feed {hold['si_pins']:,} of the {hold['si_pins_all']:,} SI pins. "
        f"Counted by load instead, the {hold['hb_cells']:,} HB cells of the netlist drive "
        f"{hold['hb_cell_loads']:,} cell pins, and {hold['hb_cell_si_loads']:,} of them are SI pins.")

    # Read data
    read = table["read_data"]
    lines += heading("Read-data loads", "-")
    lines += paragraph(
        "The memory models set rd_out to unknown after every clock edge that is not a read, and the two-state "
        "workload turns those bits into random values, so the logic that reads them toggles with them. This line "
        "holds the cells in the fan-out of every rd_out pin up to and including the first registers. Note that "
        "these cells are already counted in the register and combinational logic groups above, so the line is "
        "not added to the total. The internal power of the capturing registers includes that of their clock "
        "pins, which does not depend on the data.")
    rows = [[part["group"].capitalize(), f"{part['cells']:,}", f"{part['area_um2']:,.1f}", mw(part["internal_mw"], 4),
             mw(part["switching_mw"], 4), mw(part["internal_mw"] + part["switching_mw"], 4),
             mw(part["leakage_mw"], 4)] for part in (read["logic"], read["registers"], read["total"])]
    lines += rst_table(["Part", "Cells", "Area (um2)", "Internal", "Switching", "Internal and switching",
                        "Leakage"], rows)
    lines += paragraph(
        f"The {read['rd_out_pins']:,} rd_out pins make {read['rd_out_transitions_per_s_mean'] / 1e6:.1f} million "
        f"transitions per second on average (at most {read['rd_out_transitions_per_s_max'] / 1e6:.1f} million). "
        f"Besides the registers, the cone ends on {read['macro_input_pins']:,} memory input pins and "
        f"{read['port_loads']:,} output ports.")
    return lines


def change(before, after, digits=3):
    if before is None or after is None:
        return ["" if before is None else mw(before, digits), "" if after is None else mw(after, digits), ""]
    return [mw(before, digits), mw(after, digits), f"{after - before:+.{digits}f}"]


def field(record, key):
    return None if record is None else record[key]


def memory_changes(before, after, key, rate, label):
    old = {record[key]: record for record in before}
    new = {record[key]: record for record in after}
    rows = []
    for name in [*old, *(name for name in new if name not in old)]:
        one, two = old.get(name), new.get(name)
        rows.append([label(name), "" if one is None else megahertz(one[rate]),
                     "" if two is None else megahertz(two[rate]),
                     *change(field(one, "clock_pin_mw"), field(two, "clock_pin_mw")),
                     *change(field(one, "own_clock_mw"), field(two, "own_clock_mw")),
                     *change(field(one, "total_mw"), field(two, "total_mw"))])
    return rows


def compare_document(before, after):
    for table in (before, after):
        if table.get("table") != "power":
            raise TableError(f"{table.get('label', 'a table')} is not a power table of this script")
    first, second = before["label"], after["label"]
    lines = heading(f"Power of {after['top']}, {first} and {second}", "=")
    lines += paragraph(
        f"Both tables come from sign-off power runs, {first} over {before['workload_ns'] / 1e3:.2f} us and "
        f"{second} over {after['workload_ns'] / 1e3:.2f} us. Before is {first} and after is {second}. Power is "
        f"in mW, and each change is after less before. The total moves from {mw(before['total']['total_mw'])} "
        f"to {mw(after['total']['total_mw'])} mW ({after['total']['total_mw'] - before['total']['total_mw']:+.3f} mW).")

    # Memories
    lines += heading("Memories", "-")
    lines += paragraph(
        "MHz is half the transition rate at the memory's clk pin, and Clock pin the internal power that the "
        "macro's Liberty view charges for it. Own clock is the power of the clock cells that drive this clk pin "
        "and nothing else, such as a memory's own clock gate.")
    headers = ["Memory", "MHz before", "MHz after", "Clock pin before", "After", "Change", "Own clock before",
               "After", "Change", "Total before", "After", "Change"]
    lines += rst_table(headers, memory_changes(before["memories"], after["memories"], "instance",
                                               "clk_transitions_per_s", str))
    lines += paragraph("By kind, with the highest clock rate of each:")
    lines += rst_table(["Kind", *headers[1:]], memory_changes(
        before["memory_kinds"], after["memory_kinds"], "kind", "clk_transitions_per_s_max",
        lambda kind: plural(kind, 2).capitalize()))

    # Groups
    lines += heading("Cell groups", "-")
    old = {group["group"]: group for group in before["groups"]}
    new = {group["group"]: group for group in after["groups"]}
    rows = []
    for name in [*old, *(name for name in new if name not in old)]:
        one, two = old.get(name), new.get(name)
        rows.append([name.capitalize(), "" if one is None else f"{one['cells']:,}",
                     "" if two is None else f"{two['cells']:,}",
                     *change(field(one, "total_mw"), field(two, "total_mw"))])
    rows.append(["Total", f"{before['total']['cells']:,}", f"{after['total']['cells']:,}",
                 *change(before["total"]["total_mw"], after["total"]["total_mw"])])
    lines += rst_table(["Group", "Cells before", "Cells after", "Before", "After", "Change"], rows)

    # Lines inside the groups
    lines += paragraph(
        "The hold buffers on scan inputs are part of the combinational logic, and the read-data loads overlap "
        "the register and combinational logic groups. Neither adds to the total.")
    rows = []
    for label, one, two in (
            ("Hold buffers on scan inputs", before["hold_buffers"], after["hold_buffers"]),
            ("Read-data logic cone", before["read_data"]["logic"], after["read_data"]["logic"]),
            ("Read-data capturing registers", before["read_data"]["registers"], after["read_data"]["registers"])):
        rows.append([label, f"{one['cells']:,}", f"{two['cells']:,}", *change(one["total_mw"], two["total_mw"], 4)])
    rows.append(["rd_out transitions (M/s)", "", "",
                 *change(before["read_data"]["rd_out_transitions_per_s_mean"] / 1e6,
                         after["read_data"]["rd_out_transitions_per_s_mean"] / 1e6, 1)])
    lines += rst_table(["Line", "Cells before", "Cells after", "Before", "After", "Change"], rows)
    return lines


# Self-test

SMALL_NETLIST = """module mce (pix_clk, hclk, d_in, scan_in, q_out, scan_out);
 input pix_clk;
 input hclk;
 input d_in;
 input [1:0] scan_in;
 output q_out;
 output [1:0] scan_out;
 wire [27:0] rd;
 assign scan_out[1] = qa;
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(pix_clk), .Y(clk0));
 ICGx1_ASAP7_75t_R \\u_lane0.u_gate.u_icg_tap1_0_0  (.CLK(clk0), .ENA(en), .SE(zero), .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_h (.A(hclk), .Y(hclk0));
 BUFx2_ASAP7_75t_R clkbuf_m (.A(clk0), .Y(clk_m));
 TIELOx1_ASAP7_75t_R tie_lo (.L(zero));
 TIEHIx1_ASAP7_75t_R tie_hi (.H(en));
 fakeram7_64x28 \\u_lane0.g_table[0].u_table.u_ram  (.clk(clk_m), .ce_in(en), .we_in(zero),
    .addr_in({zero, zero, zero, zero, zero, d_in}), .wd_in(), .rd_out(rd));
 AND2x2_ASAP7_75t_R \\u_lane0.sum  (.A(rd[0]), .B(rd[1]), .Y(sum));
 SDFHx1_ASAP7_75t_R reg_a (.CLK(gclk), .D(sum), .SE(zero), .SI(si_a), .QN(qa));
 HB4xp67_ASAP7_75t_R hold_a (.A(scan_in[0]), .Y(si_a));
 SDFHx1_ASAP7_75t_R reg_b (.CLK(clk0), .D(d_in), .SE(zero), .SI(si_b), .QN(qb));
 BUFx2_ASAP7_75t_R hold_b (.A(qa), .Y(si_b));
 INVx1_ASAP7_75t_R inv_out (.A(qb), .Y(q_out));
 SDFHx1_ASAP7_75t_R reg_c (.CLK(hclk0), .D(scan_in[1]), .SE(zero), .SI(zero), .QN(scan_out[0]));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
"""
SMALL_CELLS = {
    "clkbuf_0": "BUFx4_ASAP7_75t_R", "u_lane0.u_gate.u_icg_tap1_0_0": "ICGx1_ASAP7_75t_R",
    "clkbuf_h": "BUFx2_ASAP7_75t_R", "clkbuf_m": "BUFx2_ASAP7_75t_R", "tie_lo": "TIELOx1_ASAP7_75t_R", "tie_hi": "TIEHIx1_ASAP7_75t_R",
    "u_lane0.g_table[0].u_table.u_ram": "fakeram7_64x28", "u_lane0.sum": "AND2x2_ASAP7_75t_R",
    "reg_a": "SDFHx1_ASAP7_75t_R", "hold_a": "HB4xp67_ASAP7_75t_R", "reg_b": "SDFHx1_ASAP7_75t_R",
    "hold_b": "BUFx2_ASAP7_75t_R", "inv_out": "INVx1_ASAP7_75t_R", "reg_c": "SDFHx1_ASAP7_75t_R",
    "tap_0": "TAPCELL_ASAP7_75t_R",
}
SMALL_GROUPS = {"clock": ("clkbuf_0", "u_lane0.u_gate.u_icg_tap1_0_0", "clkbuf_h", "clkbuf_m"),
                "sequential": ("reg_a", "reg_b", "reg_c"),
                "combinational": ("tie_lo", "tie_hi", "u_lane0.sum", "hold_a", "hold_b", "inv_out"),
                "macro": ("u_lane0.g_table[0].u_table.u_ram",)}


def small_run(folder):
    """A run of the small netlist above that the table must accept."""
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    (folder / "mce.v").write_text(SMALL_NETLIST)
    (folder / "limits.toml").write_text("[power]\nmacro_mw.fakeram7_64x28 = 0.5\n")

    power = {}
    rows = ["\t".join(INSTANCE_HEADER)]
    for number, (name, master) in enumerate(SMALL_CELLS.items(), 1):
        parts = (0.0, 0.0, 0.0) if master.startswith("TAPCELL") else (2e-6 * number, 1e-6 * number, 1e-9 * number)
        if master.startswith("fakeram"):
            parts = (2.2875e-3, 2e-6, 1.289e-4)
        power[name] = parts
        rows.append("\t".join([name, master, *map(repr, parts), repr(sum(parts))]))
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")

    memory = "u_lane0.g_table\\[0\\].u_table.u_ram"
    lines = ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
             "    foreach object $objects {",
             "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
             "    }", "}",
             'set "::so::activity(pix_clk)" {1.70068e+09 0.5}',
             f'set "::so::activity({memory}.clk)" {{1.70068e+09 0.5}}',
             f'set "::so::activity({memory}.ce_in)" {{0 1}}']
    lines += [f'set "::so::activity({memory}.rd_out\\[{bit}\\])" {{{1e6 * bit:g} 0.5}}' for bit in range(28)]
    lines += ['set "::so::activity(reg_a.SI)" {2e+06 0.5}', 'set "::so::activity(scan_in\\[0\\])" {2e+06 0.5}']
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")

    figures = {"workload_ns": 1000.0, "period_pix_clk_ns": 1.176, "period_hclk_ns": 2.5}
    for group, names in SMALL_GROUPS.items():
        figures[f"{group}_power_mw"] = 1e3 * sum(sum(power[name]) for name in names)
    figures["macro_power_mw"] += 0.5
    for index, part in enumerate(("internal", "switching", "leakage")):
        figures[f"{part}_power_mw"] = 1e3 * sum(parts[index] for parts in power.values())
    figures["power_mw"] = sum(figures[f"{group}_power_mw"] for group in SMALL_GROUPS)
    (folder / "report.json").write_text(json.dumps({"figures": figures}))


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise TableError(f"self-test: {old!r} not found in {path.name}")
    path.write_text(text.replace(old, new))


def edit_figure(path, name, factor):
    report = json.loads(path.read_text())
    if factor is None:
        del report["figures"][name]
    else:
        report["figures"][name] *= factor
    path.write_text(json.dumps(report))


SMALL_MEMORY_CLOCK = 'set "::so::activity(u_lane0.g_table\\[0\\].u_table.u_ram.clk)"'


def drop_line(path, prefix):
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(prefix)]
    if len(kept) != len(lines) - 1:
        raise TableError(f"self-test: no single line {prefix!r} in {path.name}")
    path.write_text("".join(kept))


def truncate_last_row(path):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:-1] + ["\t".join(lines[-1].split("\t")[:3])]) + "\n")


# Each broken copy of the small run, and a part of the message that must reject it
SELFTEST_CASES = {
    "truncated instances.tsv": (lambda folder: truncate_last_row(folder / "power" / "instances.tsv"),
                                "unparsed line"),
    "row missing from instances.tsv": (lambda folder: drop_line(folder / "power" / "instances.tsv", "inv_out\t"),
                                       "1 instances only in the netlist"),
    "broken activity line": (lambda folder: edit(folder / "activity" / "activity.tcl", 'ce_in)" {0 1}',
                                                 'ce_in)" {0}'), "unparsed line"),
    "activity of a pin that is not there": (lambda folder: edit(folder / "activity" / "activity.tcl", "reg_a.SI",
                                                                "reg_x.SI"), "name no port or pin"),
    "no activity file": (lambda folder: (folder / "activity" / "activity.tcl").unlink(), "missing"),
    "no activity for a memory's clk pin": (lambda folder: drop_line(folder / "activity" / "activity.tcl",
                                                                    SMALL_MEMORY_CLOCK),
                                           "no activity for u_lane0.g_table[0].u_table.u_ram.clk"),
    "total 1% above the cells": (lambda folder: edit_figure(folder / "report.json", "power_mw", 1.01),
                                 "total mW differs"),
    "clock figure 20% above the clock cells": (lambda folder: edit_figure(folder / "report.json", "clock_power_mw",
                                                                          1.2), "clock network mW differs"),
    "no clock figure": (lambda folder: edit_figure(folder / "report.json", "clock_power_mw", None),
                        "lacks clock_power_mw"),
    "cell in no LEF": (lambda folder: edit(folder / "mce.v", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_Q"),
                       "is in no LEF"),
    "netlist that does not parse": (lambda folder: edit(folder / "mce.v", ".Y(q_out))", ".Y(q_out)"),
                                    "expected '.'"),
    "memory of no known kind": (lambda folder: [edit(path, "u_lane0.g_table", "u_misc.g_table") for path in (
        folder / "mce.v", folder / "power" / "instances.tsv", folder / "activity" / "activity.tcl")],
                                "of no known kind"),
    "no stated power for a macro": (lambda folder: (folder / "limits.toml").write_text(
        "[power]\nmacro_mw.fakeram7_256x32 = 1.2\n"), "no [power] macro_mw for fakeram7_64x28"),
}


def quiet_build(folder, lef):
    arguments = argparse.Namespace(run=folder, netlist=folder / "mce.v", limits=folder / "limits.toml", lef=lef,
                                   label="self-test")
    with contextlib.redirect_stdout(io.StringIO()):
        return build(arguments)


def selftest(lef):
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        good = work / "good"
        small_run(good)
        table = quiet_build(good, lef)
        counts = {group["group"]: group["cells"] for group in table["groups"]}
        expected = {"clock network": 4, "registers": 3, "combinational logic": 6, "memories": 1,
                    "taps, fill and decap": 1}
        found = (counts, table["hold_buffers"]["cells"], table["read_data"]["logic"]["cells"],
                 table["read_data"]["registers"]["cells"], table["memories"][0]["own_clock_cells"])
        if found != (expected, 2, 1, 1, ["clkbuf_m"]):
            print(f"power-table self-test: FAIL, the small run gave {found}")
            return 1
        print("power-table self-test: small run accepted, groups, hold buffers and read-data cone as expected")

        accepted = []
        for case, (damage, reason) in SELFTEST_CASES.items():
            folder = work / re.sub(r"\W+", "_", case)
            shutil.copytree(good, folder)
            damage(folder)
            try:
                quiet_build(folder, lef)
            except TableError as error:
                print(f"power-table self-test: rejected {case}: {error}")
                if reason in str(error):
                    continue
            accepted.append(case)
        if accepted:
            print(f"power-table self-test: FAIL, not rejected for the expected reason: {', '.join(accepted)}")
            return 1
    print(f"power-table self-test: PASS, {len(SELFTEST_CASES)} broken runs rejected")
    return 0


# Command line

def write_outputs(table, lines, json_path, rst_path):
    if json_path:
        json_path.parent.mkdir(parents=True, exist_ok=True)
        json_path.write_text(json.dumps(table, indent=1) + "\n")
    if rst_path:
        rst_path.parent.mkdir(parents=True, exist_ok=True)
        rst_path.write_text("\n".join(lines).rstrip() + "\n")


def summary(table):
    print(f"power-table: {table['label']}, total {mw(table['total']['total_mw'])} mW")
    for kind in table["memory_kinds"]:
        print(f"power-table: {kind['count']} {plural(kind['kind'], kind['count'])}: clock pin "
              f"{mw(kind['clock_pin_mw'])}, stated {mw(kind['stated_mw'])}, leakage {mw(kind['leakage_mw'])}, "
              f"total {mw(kind['total_mw'])} mW, CE duty {duty_range(kind['ce_duty_min'], kind['ce_duty_max'])}%")
    for group in table["groups"]:
        print(f"power-table: {group['group']}: {group['cells']:,} cells, {group['area_um2']:,.1f} um2, "
              f"{mw(group['total_mw'])} mW")
    hold = table["hold_buffers"]
    print(f"power-table: hold buffers on scan inputs: {hold['cells']:,} cells, {hold['area_um2']:,.1f} um2, "
          f"{mw(hold['total_mw'], 4)} mW, feeding {hold['si_pins']:,} SI pins")
    read = table["read_data"]
    dynamic = read["total"]["internal_mw"] + read["total"]["switching_mw"]
    print(f"power-table: read-data loads: {read['logic']['cells']:,} logic cells and "
          f"{read['registers']['cells']:,} registers, {mw(dynamic, 4)} mW internal and switching, "
          f"{mw(read['total']['leakage_mw'], 4)} mW leakage, rd_out "
          f"{read['rd_out_transitions_per_s_mean'] / 1e6:.1f} M transitions/s on average")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, help="folder of the sign-off run with report.json, power/, activity/")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--limits", type=Path, default=Path("signoff/mce.limits.toml"))
    parser.add_argument("--lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    parser.add_argument("--label", default="this release")
    parser.add_argument("--compare", type=Path, nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--json", type=Path)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--selftest", action="store_true", help="reject broken copies of a small run")
    args = parser.parse_args(argv)
    try:
        if args.selftest:
            return selftest(args.lef)
        if args.compare:
            if not args.rst:
                raise TableError("--compare needs --rst")
            before, after = (json.loads(path.read_text()) for path in args.compare)
            write_outputs(None, compare_document(before, after), None, args.rst)
            print(f"power-table: PASS, {args.rst} written")
            return 0
        if not (args.run and args.netlist and (args.json or args.rst)):
            raise TableError("give --run, --netlist and --json or --rst, or --compare")
        table = build(args)
        write_outputs(table, run_document(table), args.json, args.rst)
    except TableError as error:
        print(f"power-table: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"power-table: FAIL, {type(error).__name__}: {error}")
        return 1
    summary(table)
    print("power-table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
