#!/usr/bin/env python3
"""Scan shift simulation of a Kingcup-CLU netlist with stitched chains."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SRAM_MODELS = sorted((REPO / "tb" / "models").glob("*.sv"))
NON_INVERTING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")
CONSTANT = re.compile(r"^\d*'[bh]")


class CheckError(Exception):
    pass


# Netlist

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.instances = {}
        self.parent = {}

        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(module|endmodule|input|output|inout|wire|reg)\b", statement):
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                self.join(self.net_name(assign.group(1)), self.net_name(assign.group(2)))
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"{path}: cannot parse statement '{statement[:80]}'")
            cell, name, body = instance.groups()
            pins = {pin: self.net_name(net)
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
            self.instances[name.lstrip("\\")] = (cell, pins)

    @staticmethod
    def net_name(text):
        return text.strip().lstrip("\\")

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        if CONSTANT.match(first) or CONSTANT.match(second):
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, pins, pin):
        return self.find(pins[pin]) if pins.get(pin) else None

    def cells(self):
        return {cell for cell, _ in self.instances.values()}


# Chain trace
# Each chain is followed from scan_in through SI and QN pins, buffers and
# inverters to its scan_out, independently of the stitching script.

def trace_chains(netlist, count):
    si_loads = defaultdict(list)
    passes = defaultdict(list)
    driver = {}
    flops = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith("SDFH"):
            flops[name] = pins
            if netlist.net(pins, "SI"):
                si_loads[netlist.net(pins, "SI")].append(name)
            if netlist.net(pins, "QN"):
                driver[netlist.net(pins, "QN")] = ("flop", name)
        elif NON_INVERTING.match(cell) or INVERTING.match(cell):
            source, output = netlist.net(pins, "A"), netlist.net(pins, "Y")
            if source and output:
                passes[source].append((output, 1 if INVERTING.match(cell) else 0))
                driver[output] = ("buffer", source)

    # A register clone counts as its register, since the clone stage gives
    # it the same D, clock, SE and SI. Clones of a driving register then
    # feed clones of the driven one, and their D nets differ only by that.
    def root(net):
        while True:
            while net in driver and driver[net][0] == "buffer":
                net = driver[net][1]
            if net in driver and driver[net][0] == "flop":
                register = re.match(r"(.+)_clone\d+$", driver[net][1])
                if register and register.group(1) in flops:
                    original = netlist.net(flops[register.group(1)], "QN")
                    if original and original != net:
                        net = original
                        continue
            return net

    chains = []
    problems = []
    owner = {}
    for chain in range(count):
        start = netlist.find(f"scan_in[{chain}]")
        goal = netlist.find(f"scan_out[{chain}]")

        # Forward from scan_in: flops and inversions to every net
        reach = {start: (0, 0)}
        position = {}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            depth, inversions = reach[net]
            steps = [(output, depth, inversions + inverting) for output, inverting in passes[net]]
            for flop in si_loads[net]:
                position[flop] = depth + 1
                output = netlist.net(flops[flop], "QN")
                if output:
                    steps.append((output, depth + 1, inversions + 1))
            for output, step_depth, step_inversions in steps:
                if output not in reach:
                    reach[output] = (step_depth, step_inversions)
                    queue.append(output)
                elif reach[output][0] != step_depth:
                    problems.append(f"chain {chain}: net {output} is reached after {reach[output][0]} "
                                    f"and after {step_depth} flops")

        if goal not in reach or reach[goal][0] == 0:
            deepest = max(position, key=position.get, default=None)
            where = f", last flop reached {deepest} at {position[deepest]}" if deepest else ""
            problems.append(f"chain {chain}: scan_out[{chain}] is not reached from scan_in[{chain}]{where}")
            chains.append(None)
            continue
        length, inversions = reach[goal]

        # Backward from scan_out: flops that lead to it
        leading = set()
        queue = deque([goal])
        seen = {goal}
        while queue:
            net = queue.popleft()
            if net not in driver:
                continue
            kind, item = driver[net]
            if kind == "flop":
                if item not in position:
                    continue
                leading.add(item)
                net = netlist.net(flops[item], "SI")
            else:
                net = item
            if net and net not in seen:
                seen.add(net)
                queue.append(net)

        # A flop off the path is accepted only as the twin of one on it, with
        # the same D and clock behind buffers and the same position. Register
        # clones are such twins.
        twins = {(root(netlist.net(flops[flop], "D")), root(netlist.net(flops[flop], "CLK")), position[flop])
                 for flop in leading}
        for flop in sorted(set(position) - leading):
            key = (root(netlist.net(flops[flop], "D")), root(netlist.net(flops[flop], "CLK")), position[flop])
            if key not in twins:
                problems.append(f"chain {chain}: flop {flop} at position {position[flop]} leads to no scan_out")
        for flop in position:
            if flop in owner:
                problems.append(f"flop {flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        last = driver.get(root(goal), ("", ""))[1]
        chains.append({"length": length, "invert": inversions % 2, "flops": len(position), "last": last})

    missing = sorted(set(flops) - set(owner))
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {', '.join(missing[:4])}")
    return chains, problems


# Cell models

def cell_models(netlist, platform, folder):
    """Run-time copies of the kit's RVT models, renamed to every flavour in the netlist."""
    kit = Path(platform) / "verilog" / "stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        raise CheckError(f"cell models missing in {kit}")
    flavours = sorted({match.group(1) for cell in netlist.cells()
                       if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))})
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    modules = set()
    for flavour in flavours:
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
            if "_SEQ_" in source.name:
                # The kit models have no delays, and a flop behind a clock gate
                # gets its edge a few deltas after an ungated one. Every flop
                # and latch output is delayed by 10 ps, so the gated flop still
                # samples the old value.
                cells = len(re.findall(r"^module\s+(?!ICG)", text, re.M))
                text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                        r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
                if delayed != cells:
                    raise CheckError(f"{source.name}: {delayed} outputs delayed for {cells} storage cells")
            target = folder / source.name.replace("_RVT_", f"_{flavour}_").replace("empty.v", f"empty_{flavour}.v")
            target.write_text(text)
            files.append(target)
            modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for model in SRAM_MODELS:
        modules.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    unknown = sorted(netlist.cells() - modules)
    if unknown:
        raise CheckError(f"no model for {len(unknown)} cells, first {', '.join(unknown[:6])}")
    return files + SRAM_MODELS


def compile_bench(files, top, output, log):
    command = ["iverilog", "-g2012", "-s", top, "-o", str(output)] + [str(file) for file in files]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    unsupported = [line for line in lines if "ifnone with an edge-sensitive path" in line]
    others = [line for line in lines if line not in unsupported]
    # Icarus skips the kit's edge-sensitive ifnone paths, which carry zero delay anyway.
    print(f"compile: {len(unsupported)} ifnone timing paths skipped, {len(others)} other messages")
    for line in others[:20]:
        print(f"  {line}")
    if result.returncode != 0:
        raise CheckError(f"iverilog failed with status {result.returncode}, see {log}")


def simulate(image, plusargs, log):
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True, cwd=REPO)
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode, lines


def default_platform():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return str(Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()
    started = time.monotonic()

    try:
        netlist = Netlist(args.netlist)
        chains, problems = trace_chains(netlist, args.chains)
        print(f"{'chain':<6} {'length':>7} {'invert':>7} {'flops':>6}  last")
        for index, chain in enumerate(chains):
            if chain:
                print(f"{index:<6} {chain['length']:>7} {chain['invert']:>7} {chain['flops']:>6}  {chain['last']}")
            else:
                print(f"{index:<6} {'broken':>7}")
        for problem in problems[:20]:
            print(f"trace: {problem}")
        if problems:
            raise CheckError(f"{len(problems)} problems in the chain trace of {args.netlist}")

        args.build.mkdir(parents=True, exist_ok=True)
        files = cell_models(netlist, args.platform, args.build / "models")
        image = args.build / "scan_shift.vvp"
        compile_bench(files + [args.netlist, REPO / "tb" / "scan_shift_tb.sv"], "scan_shift_tb",
                      image, args.build / "scan_shift_compile.log")
        compiled = time.monotonic()

        plusargs = [f"+length{index}={chain['length']}" for index, chain in enumerate(chains)]
        plusargs.append(f"+invert={sum(chain['invert'] << index for index, chain in enumerate(chains)):x}")
        status, lines = simulate(image, plusargs, args.build / "scan_shift_sim.log")
        for line in lines[-12:]:
            print(line)
        print(f"run time: compile {compiled - started:.0f} s, simulation {time.monotonic() - compiled:.0f} s")
        if status != 0 or not lines or lines[-1] != "SCAN PASS":
            raise CheckError(f"simulation did not end with SCAN PASS, see {args.build / 'scan_shift_sim.log'}")
    except (CheckError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
