#!/usr/bin/env python3
"""Gated clocks of mce in quiet windows, from the testbench's idle run in Verilator."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# The pixel pipeline loads on pipe_advance, the output buffer's registered ready, so its
# clock runs while the output buffer has room, beat or not.
PIPELINE_GATES = ("u_upsample.u_gate_pipe", "u_lane0.u_gate_pipe", "u_lane1.u_gate_pipe")

MODELS = ("models/ICGx1_ASAP7_75t_R.v", "models/fakeram7_256x32.v", "models/fakeram7_2048x39.v",
          "models/fakeram7_64x28.v")
MONITOR = "tests/clock_activity/clock_activity.sv"

GATE_LINE = re.compile(r"^clock-activity gate (\S+)\.u_clock_activity edges (\d+) quiet (\d+) first ([\d.]+) ns$")
WINDOW_LINE = re.compile(r"^clock-activity window (\d+) ([\d.]+) ([\d.]+) ns (\d+) cycles$")
SUMMARY_LINE = re.compile(r"^clock-activity windows (\d+) cycles (\d+) settle (\d+)$")


class CheckFailed(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def stuck_record_copy(rtl_files, work):
    copy_dir = work / "rtl"
    copy_dir.mkdir()
    for name in rtl_files:
        shutil.copy(name, copy_dir)
    upsample = copy_dir / "mce_upsample.sv"
    text, count = re.subn(r"(mce_clock_gate u_gate_record \(\s*\.clk\s*\(clk\),\s*\.enable\s*)\([^)]*\)",
                          r"\1(1'b1)", upsample.read_text())
    if count != 1:
        raise CheckFailed("u_gate_record not found in the copy of mce_upsample.sv")
    upsample.write_text(text)
    print(f"clock-activity: u_upsample.u_gate_record enable stuck at 1 in {upsample}")
    return [str(copy_dir / Path(name).name) for name in rtl_files]


def check(args):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} not found")

    design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
    rtl_files = design["files"]
    bench_top = design["bench"]["top"]
    bench_files = design["bench"]["files"]
    period_ns = design["clocks"][0]["period_ns"]
    for name in (*MODELS, MONITOR, *rtl_files, *bench_files):
        if not Path(name).is_file():
            raise CheckFailed(f"missing {name}")

    work = args.work_dir
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if args.stuck_record:
        rtl_files = stuck_record_copy(rtl_files, work)

    # Build
    obj_dir = work / "obj"
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", os.environ.get("THREADS", "4"),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-assign", "unique", "--x-initial", "unique",
             "--Mdir", str(obj_dir), "--top-module", bench_top, "-o", "bench",
             *MODELS, *rtl_files, *bench_files, MONITOR]
    if run(build, work / "build.log") != 0:
        raise CheckFailed(f"Verilator build failed, see {work / 'build.log'}")

    # Simulation
    sim_log = work / "sim.log"
    status = run([str(obj_dir / "bench"), "+verilator+seed+1", "+test=idle", f"+period_ns={period_ns}"], sim_log)
    lines = sim_log.read_text().splitlines()
    if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        print("\n".join(lines[-20:]))
        raise CheckFailed(f"the idle run did not pass, see {sim_log}")

    # Monitor lines
    gates = {}
    windows = []
    summary = None
    for line in lines:
        if not line.startswith("clock-activity"):
            continue
        if match := GATE_LINE.match(line):
            scope = match.group(1).split(".")
            if scope[:2] != [bench_top, "dut"]:
                raise CheckFailed(f"gate outside the bench's dut: {line}")
            gates[".".join(scope[2:])] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif match := WINDOW_LINE.match(line):
            windows.append((float(match.group(2)), float(match.group(3)), int(match.group(4))))
        elif match := SUMMARY_LINE.match(line):
            summary = (int(match.group(1)), int(match.group(2)))
        else:
            raise CheckFailed(f"unparsed line: {line}")

    if summary is None:
        raise CheckFailed("no window summary in the simulation log")
    if not gates:
        raise CheckFailed("no clock gate bound")
    if not windows or summary[0] != len(windows):
        raise CheckFailed(f"{len(windows)} quiet windows listed, {summary[0]} counted")
    missing = [name for name in PIPELINE_GATES if name not in gates]
    if missing:
        raise CheckFailed(f"pipeline gates not bound: {', '.join(missing)}")
    for start, end, cycles in windows:
        print(f"window {start:.3f} to {end:.3f} ns, {cycles} cycles")

    # Verdict
    never = sorted(path for path, (edges, _, _) in gates.items() if edges == 0)
    for path in never:
        print(f"never toggled {path}")
    running = []
    stray = []
    for path, (edges, quiet, first) in sorted(gates.items()):
        if quiet == 0:
            continue
        if path in PIPELINE_GATES:
            running.append(path)
            print(f"running {path}: {quiet} edges in quiet windows, the pipeline clock follows pipe_advance")
        else:
            stray.append(path)
            print(f"MISS {path}: {quiet} edges in quiet windows, first at {first:.3f} ns")

    counts = (f"{len(gates)} gates bound, {len(windows)} windows of {summary[1]} cycles, "
              f"{len(running)} pipeline gates running, {len(never)} never toggled")
    if stray:
        raise CheckFailed(f"gated clocks outside the pipeline run in quiet windows: {len(stray)}; {counts}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work_dir", type=Path)
    parser.add_argument("--stuck-record", action="store_true",
                        help="self-test on a copy of the RTL with the start record's gate enable stuck at 1")
    args = parser.parse_args()
    try:
        counts = check(args)
    except CheckFailed as error:
        print(f"clock-activity: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"clock-activity: FAIL, {type(error).__name__}: {error}")
        return 1
    print(f"clock-activity: PASS, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
