#!/usr/bin/env python3
"""Scan chain trace and shift simulation of the stitched mce netlist."""

import argparse
import os
import random
import re
import subprocess
import sys

KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["fakeram7_256x32.v", "fakeram7_2048x39.v", "fakeram7_64x28.v"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
CHAIN_COUNT = 8
MARGIN_CYCLES = 256

# Sequential cells get their own models. The kit's have no clock-to-output delay, and with zero
# delays a flop behind a deeper clock branch can capture its neighbour's new value, so every flop
# output here changes 20 ps after the edge.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= #0.02 ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK)
    QN <= #0.02 ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""",
}

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|\{[^}]*\}|[^\s()]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.drivers = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
                continue
            if first in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            cell, instance, connections = match.groups()
            pins = {}
            for pin, net in PIN.findall(connections):
                if net and not net.startswith("{"):
                    pins[pin] = net_name(net)
            instance = net_name(instance)
            self.cells[instance] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def flops(self):
        return sorted(name for name, (cell, _) in self.cells.items() if cell.startswith("SDFH"))

    def clock_root(self, net, cache):
        trail = []
        while True:
            net = self.resolve(net)
            if net in cache:
                root = cache[net]
                break
            trail.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                root = net
                break
            cell, pins = self.cells[driver[0]]
            if cell.startswith("ICG"):
                net = pins.get("CLK", "")
            elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = pins.get("A", "")
            else:
                root = f"{cell} {driver[0]}"
                break
        for item in trail:
            cache[item] = root
        return root


def trace_chain(netlist, chain):
    """Walk back from scan_out[chain] to a scan_in port. Returns flops in shift order,
    the inversion parity, the start port and a miss message or None."""
    flops = []
    parity = 0
    net = netlist.resolve(f"scan_out[{chain}]")
    visited = set()
    while True:
        if net in visited:
            return flops[::-1], parity, None, f"loop at net {net}"
        visited.add(net)
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            return flops[::-1], parity, int(start.group(1)), None
        driver = netlist.drivers.get(net)
        if driver is None:
            return flops[::-1], parity, None, f"net {net} has no driver"
        instance, pin = driver
        cell, pins = netlist.cells[instance]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            parity ^= 1
            net = netlist.resolve(pins.get("SI", ""))
        elif re.match(r"(INV|CKINV)", cell):
            parity ^= 1
            net = netlist.resolve(pins.get("A", ""))
        elif re.match(r"(BUF|HB)", cell):
            net = netlist.resolve(pins.get("A", ""))
        else:
            return flops[::-1], parity, None, f"net {net} is driven by {cell} {instance}"


def break_netlist(source, target, victim, new_net):
    """Copy the netlist with the SI pin of one flop moved to another net."""
    with open(source) as handle:
        text = handle.read()
    escaped = "\\" + victim + " " if re.search(r"[^\w]", victim) else victim + " "
    begin = text.index(" " + escaped)
    end = text.index(";", begin)
    statement = text[begin:end]
    reconnected = re.sub(r"\.SI\([^)]*\)", f".SI(\\\\{new_net} )", statement)
    if reconnected == statement:
        raise SystemExit(f"selftest: no SI pin on {victim}")
    with open(target, "w") as handle:
        handle.write(text[:begin] + reconnected + text[end:])


def write_models(netlist, kit_dir, models_dir, work_dir):
    model_dir = os.path.join(work_dir, "models")
    os.makedirs(model_dir, exist_ok=True)
    files = []

    # Kit models, with LVT copies renamed from the RVT files
    for name in KIT_MODEL_FILES:
        source = os.path.join(kit_dir, "verilog", "stdcell", name)
        if not os.path.isfile(source):
            raise SystemExit(f"scan-sim: missing kit model {source}")
        files.append(source)
        with open(source) as handle:
            text = handle.read()
        copy = os.path.join(model_dir, name.replace("RVT", "LVT").replace(".v", "_lvt.v"))
        with open(copy, "w") as handle:
            handle.write(f"// Generated by scripts/scan_shift_sim.py: LVT names for {name}\n")
            handle.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_L"))
        files.append(copy)

    # Sequential cells that the netlist uses
    sequential = os.path.join(model_dir, "sequential.v")
    with open(sequential, "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py: sequential cells with a clock-to-output delay\n")
        handle.write("`timescale 1ns/10ps\n")
        for cell in sorted({cell for cell, _ in netlist.cells.values()}):
            for prefix, template in SEQUENTIAL_MODELS.items():
                if re.match(prefix + r"x", cell):
                    handle.write(template.format(name=cell))
    files.append(sequential)

    for name in MACRO_MODELS:
        path = os.path.join(models_dir, name)
        if not os.path.isfile(path):
            raise SystemExit(f"scan-sim: missing macro model {path}")
        files.append(path)
    return files


def simulate(netlist_path, model_files, testbench, work_dir, patterns):
    cycles = len(patterns)
    pattern_path = os.path.join(work_dir, "patterns.txt")
    sample_path = os.path.join(work_dir, "samples.txt")
    with open(pattern_path, "w") as handle:
        for row in patterns:
            handle.write("".join(str(row[chain]) for chain in reversed(range(CHAIN_COUNT))) + "\n")
    if os.path.exists(sample_path):
        os.remove(sample_path)

    image = os.path.join(work_dir, "scan_tb.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", image, testbench, netlist_path] + model_files
    with open(os.path.join(work_dir, "iverilog.log"), "w") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"scan-sim: iverilog failed, see {work_dir}/iverilog.log")
    with open(os.path.join(work_dir, "vvp.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", image, f"+patterns={pattern_path}",
                                 f"+samples={sample_path}", f"+cycles={cycles}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(sample_path):
        raise SystemExit(f"scan-sim: simulation failed, see {work_dir}/vvp.log")

    with open(sample_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise SystemExit(f"scan-sim: {len(lines)} samples for {cycles} cycles")
    # Sample text is scan_out[7] first
    return [[line[CHAIN_COUNT - 1 - chain] for line in lines] for chain in range(CHAIN_COUNT)]


def compare(samples, pattern, length, parity):
    """Sample n holds the bit shifted in at cycle n - length + 1. Returns the first bad cycle or None."""
    for cycle in range(length - 1, len(samples)):
        expected = str(pattern[cycle - length + 1] ^ parity)
        if samples[cycle] != expected:
            return cycle
    return None


def explain(samples, patterns):
    """Find which scan_in, after how many flops and with which polarity, a scan_out follows."""
    window = 64
    last = len(samples)
    tail = samples[last - window:]
    if any(bit not in "01" for bit in tail):
        return "unknown (X or Z) at the end of the run"
    for source in range(CHAIN_COUNT):
        for length in range(1, last - window + 1):
            for parity in (0, 1):
                first = last - window - length + 1
                if all(str(patterns[first + index][source] ^ parity) == tail[index] for index in range(window)):
                    kind = "inverted" if parity else "true"
                    return f"follows scan_in[{source}] after {length} flops, {kind}"
    return "follows no scan_in"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--testbench", default="tests/scan/scan_tb.sv")
    parser.add_argument("--models", default="models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--break-si", action="store_true",
                        help="move one SI pin in a copy of the netlist first (the check must then fail)")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist_path = args.netlist
    netlist = Netlist(netlist_path)

    # Broken copy for the selftest
    # The middle flop of chain 3 takes its SI from the middle of chain 5.
    if args.break_si:
        victim_chain, _, _, _ = trace_chain(netlist, 3)
        donor_chain, _, _, _ = trace_chain(netlist, 5)
        if not victim_chain or not donor_chain:
            raise SystemExit("selftest: chains 3 and 5 must be intact in the source netlist")
        victim = victim_chain[len(victim_chain) // 2]
        donor = donor_chain[len(donor_chain) // 2]
        donor_net = netlist.cells[donor][1]["QN"]
        netlist_path = os.path.join(args.work, "broken.v")
        break_netlist(args.netlist, netlist_path, victim, donor_net)
        print(f"selftest: SI of {victim} moved to {donor_net} (QN of {donor})")
        netlist = Netlist(netlist_path)

    misses = []
    all_flops = netlist.flops()
    print(f"netlist {netlist_path}: {len(netlist.cells)} instances, {len(all_flops)} SDFH flops")

    # Trace
    chains = []
    owner = {}
    clock_cache = {}
    for chain in range(CHAIN_COUNT):
        flops, parity, start, problem = trace_chain(netlist, chain)
        if problem:
            misses.append(f"chain {chain}: trace from scan_out[{chain}] stops, {problem}")
        elif start != chain:
            misses.append(f"chain {chain}: scan_out[{chain}] traces back to scan_in[{start}]")
        roots = sorted({netlist.clock_root(netlist.cells[flop][1].get("CLK", ""), clock_cache) for flop in flops})
        shared = {}
        for flop in flops:
            if flop in owner:
                shared.setdefault(owner[flop], []).append(flop)
            owner[flop] = chain
        for other, names in shared.items():
            misses.append(f"chain {chain}: {len(names)} flops are also on chain {other}, from {names[0]}")
        chains.append({"flops": flops, "parity": parity, "roots": roots})

    # Structure rules
    if chains[0]["roots"] != ["hclk"]:
        misses.append(f"chain 0: clocked from {', '.join(chains[0]['roots']) or 'nothing'}, not hclk alone")
    for chain in range(1, CHAIN_COUNT):
        if chains[chain]["roots"] != ["pix_clk"]:
            misses.append(f"chain {chain}: clocked from {', '.join(chains[chain]['roots']) or 'nothing'}, not pix_clk alone")
    pixel_lengths = [len(chains[chain]["flops"]) for chain in range(1, CHAIN_COUNT)]
    if max(pixel_lengths) - min(pixel_lengths) > 1:
        misses.append(f"chains 1 to 7: lengths {min(pixel_lengths)} to {max(pixel_lengths)} differ by more than one flop")
    for chain in range(CHAIN_COUNT):
        flops = chains[chain]["flops"]
        if flops and "meta_q" in flops[-1]:
            misses.append(f"chain {chain}: ends on synchronizer first stage {flops[-1]}")
        if not flops:
            misses.append(f"chain {chain}: no flops")
    # Spare flops stay off the chains with every input tied, which make check-spares judges.
    spares = [flop for flop in all_flops if flop not in owner and re.match(r"spares_c\d+_", flop)]
    if spares:
        print(f"scan-sim: {len(spares)} spare flops off the chains")
    unchained = [flop for flop in all_flops if flop not in owner and flop not in spares]
    if unchained:
        shown = ", ".join(unchained[:5]) + (" ..." if len(unchained) > 5 else "")
        misses.append(f"{len(unchained)} SDFH flops are on no chain: {shown}")

    # Shift simulation
    # Every chain gets its own random pattern, so a crossed chain cannot match.
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for _ in range(CHAIN_COUNT)] for _ in range(cycles)]
    model_files = write_models(netlist, args.kit, args.models, args.work)
    samples = simulate(netlist_path, model_files, args.testbench, args.work, patterns)

    results = []
    for chain in range(CHAIN_COUNT):
        length = len(chains[chain]["flops"])
        column = [row[chain] for row in patterns]
        bad = compare(samples[chain], column, max(length, 1), chains[chain]["parity"])
        if bad is None and length > 0:
            results.append("pass")
            continue
        results.append("FAIL")
        where = f"at cycle {bad}" if bad is not None else ""
        misses.append(f"chain {chain}: scan_out[{chain}] does not return the pattern after {length} flops {where}, "
                      f"it {explain(samples[chain], patterns)}")

    # Report
    print()
    print(f"{'chain':>5}  {'clock':<8} {'flops':>6}  {'output':<9} {'last flop':<48} result")
    for chain in range(CHAIN_COUNT):
        flops = chains[chain]["flops"]
        polarity = "inverted" if chains[chain]["parity"] else "true"
        last = flops[-1] if flops else "-"
        print(f"{chain:>5}  {','.join(chains[chain]['roots']) or '-':<8} {len(flops):>6}  {polarity:<9} {last:<48} {results[chain]}")
    print(f"{cycles} shift cycles at 10 ns, {sum(len(chain['flops']) for chain in chains)} flops on chains")
    print()
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"scan-sim: FAIL, {len(misses)} misses")
        return 1
    print("scan-sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
