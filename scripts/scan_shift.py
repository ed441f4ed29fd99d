#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = {"fakeram_256x64": "kit", "fakeram7_256x32": "kit",
                "fakeram7_64x256": "tb/models/fakeram7_64x256.sv"}
CHAIN_COUNT = {"sort_slice": 4, "bvh_sort": 20}


class Failure(Exception):
    pass


def norm(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_names(text):
    return [norm(part) for part in text.split(",") if part.strip()]


# netlist reading
def read_modules(path):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = match.group(3)
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def parse_module(name, body):
    ports = {}
    insts = []
    aliases = []
    for statement in body.split(";"):
        text = statement.strip()
        if not text:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", text, re.S)
        if match:
            for port in split_names(match.group(4)):
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                ports[port] = (match.group(1), width)
            continue
        if re.match(r"(wire|tri|supply[01])\b", text):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", text, re.S)
        if match:
            aliases.append((norm(match.group(1)), norm(match.group(2))))
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", text, re.S)
        if not match:
            raise Failure(f"module {name}: cannot read '{text[:80]}'")
        pins = {}
        for pin in re.finditer(r"\.([\w$]+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", match.group(3), re.S):
            expression = pin.group(2)
            if expression.startswith("{"):
                pins[pin.group(1)] = split_names(expression[1:-1])
            elif expression:
                pins[pin.group(1)] = [norm(expression)]
        insts.append((match.group(1), norm(match.group(2)), pins))
    return {"ports": ports, "insts": insts, "aliases": aliases}


class Nets:
    """Net names joined by assign statements, and the chain-relevant loads of each net."""

    def __init__(self, module, block_ports):
        self.parent = {}
        for left, right in module["aliases"]:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.flops = 0
        for cell, inst, pins in module["insts"]:
            if cell.startswith("SDF"):
                self.flops += 1
            if cell in block_ports:
                width = block_ports[cell]
                for pin in ("scan_in", "scan_out"):
                    nets = pins.get(pin, [])
                    if len(nets) != len(width):
                        raise Failure(f"{inst}: {pin} connects {len(nets)} nets for {len(width)} bits")
                    for net, bit in zip(nets, width):
                        pins[f"{pin}[{bit}]"] = [net]
            for pin, nets in pins.items():
                if len(nets) == 1:
                    self.loads.setdefault(self.find(nets[0]), []).append((cell, inst, pin, pins))

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    # next chain element after a net, searched through buffers
    def next_hop(self, net, end, block_cells):
        queue = [self.find(net)]
        seen = set(queue)
        while queue:
            current = queue.pop(0)
            if current == end:
                return ("port", None, None)
            for cell, inst, pin, pins in self.loads.get(current, []):
                if cell.startswith("SDF") and pin == "SI":
                    return ("flop", inst, pins.get("QN", [None])[0])
                if cell.startswith("DLL") and pin == "D":
                    return ("latch", inst, pins.get("Q", [None])[0])
                if cell in block_cells and pin.startswith("scan_in["):
                    bit = pin[len("scan_in"):]
                    return ("block", (inst, int(bit.strip("[]"))), pins.get(f"scan_out{bit}", [None])[0])
                if re.match(r"(BUF|HB)", cell) and pin == "A":
                    output = pins.get("Y", [None])[0]
                    if output is not None and self.find(output) not in seen:
                        seen.add(self.find(output))
                        queue.append(self.find(output))
        return ("none", None, None)


def trace_chains(module, chains, block_lengths, block_ports):
    nets = Nets(module, block_ports)
    lengths = {}
    blocks = {}
    own = 0
    for chain in range(chains):
        end = nets.find(f"scan_out[{chain}]")
        net = f"scan_in[{chain}]"
        count = 0
        crossed = []
        for _ in range(200000):
            kind, item, net = nets.next_hop(net, end, block_ports)
            if kind == "port":
                break
            if kind == "flop":
                count += 1
                own += 1
            elif kind == "block":
                count += block_lengths[item[1]]
                crossed.append(f"{item[0]}[{item[1]}]")
            elif kind == "none" or net is None:
                raise Failure(f"chain {chain} is broken after {count} flops")
        else:
            raise Failure(f"chain {chain} does not end")
        lengths[chain] = count
        blocks[chain] = crossed
    if own != nets.flops:
        raise Failure(f"the chains hold {own} of the {nets.flops} scan flops")
    return lengths, blocks, nets.flops


# models
def prepare_models(work, netlists):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog")
    files = []
    cells = os.path.join(work, "cells")
    os.makedirs(cells, exist_ok=True)
    used = set()
    for netlist in netlists:
        with open(netlist) as file:
            used.update(re.findall(r"_ASAP7_75t_([A-Z]+)\b", file.read()))
    sources = [os.path.join(kit, "stdcell", name) for name in KIT_MODELS]
    sources.append("scripts/scan_cells.v")
    for source in sources:
        if not os.path.isfile(source):
            raise Failure(f"no cell model {source}")
    for vt in sorted(used):
        for source in sources:
            target = os.path.join(cells, f"{vt}_{os.path.basename(source)}")
            with open(source) as file:
                text = file.read()
            if source.endswith("empty.v") and vt != "R":
                continue
            if vt != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            with open(target, "w") as file:
                file.write(text)
            files.append(target)
    return files


# Icarus cannot read the kit's SRAM timing blocks, and the shift needs none, so they are left out.
def macro_models(work, modules_used):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog")
    files = []
    for macro, source in MACRO_MODELS.items():
        if macro not in modules_used:
            continue
        path = os.path.join(kit, f"{macro}.v") if source == "kit" else source
        if not os.path.isfile(path):
            raise Failure(f"no model for {macro} ({path})")
        with open(path) as file:
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", file.read(), flags=re.S)
        target = os.path.join(work, "cells", os.path.basename(path))
        with open(target, "w") as file:
            file.write(text)
        files.append(target)
    return files


# testbench
def write_testbench(path, top, ports, chains, flush, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, width) in ports.items():
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"  reg {range_text}{port} = 0;")
        else:
            lines.append(f"  wire {range_text}{port};")
        connections.append(f".{port}({port})")
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            raise Failure(f"{top} has no port {needed}")
    clocks = [name for name in ("clk", "apb_clk") if name in ports]
    held = [name for name in ("scan_en", "test_mode", "rst_n", "apb_rst_n") if name in ports]
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer cycle, chain;")
    lines.append("  initial begin")
    lines += [f"    {name} = 1'b1;" for name in held]
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {chains}; chain = chain + 1)")
    lines.append(f"        scan_in[chain] = cycle >= {flush} + 3 * chain"
                 f" ? ((cycle - {flush} - 3 * chain) >> 1) & 1 : 1'b0;")
    lines.append("      #4;")
    lines.append('      $display("shift %0d %b", cycle, scan_out);')
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append("      #5;")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines.append("      #1;")
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def build_and_run(args, work, files, top):
    log = os.path.join(work, "build.log")
    if args.simulator == "verilator":
        if not shutil.which("verilator"):
            raise Failure("verilator is not on PATH")
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-j", str(args.threads),
                   "+define+SCAN_CELL_DELAY=", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--top-module", "scan_shift_tb", "--Mdir", os.path.join(work, "obj"),
                   "-o", "shift"] + files
        binary = [os.path.join(work, "obj", "shift"), "+verilator+seed+1", "+verilator+rand+reset+2"]
    else:
        if not shutil.which("iverilog"):
            raise Failure("iverilog is not on PATH")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(work, "shift.vvp")] + files
        binary = ["vvp", "-n", os.path.join(work, "shift.vvp")]
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    build_seconds = time.time() - start
    if status != 0:
        with open(log) as file:
            errors = [line.rstrip() for line in file if "rror" in line][:10]
        raise Failure(f"{args.simulator} build failed, see {log}: " + " | ".join(errors))
    start = time.time()
    run_log = os.path.join(work, "shift.log")
    with open(run_log, "w") as out:
        status = subprocess.run(binary, stdout=out, stderr=subprocess.STDOUT).returncode
    run_seconds = time.time() - start
    if status != 0:
        raise Failure(f"simulation exited with {status}, see {run_log}")
    print(f"{args.simulator}: build {build_seconds:.0f} s, shift {run_seconds:.0f} s")
    return run_log


def measure(run_log, chains, flush, cycles):
    samples = []
    finished = False
    with open(run_log) as file:
        for line in file:
            if line.startswith("shift done"):
                finished = True
                continue
            match = re.match(r"shift (\d+) ([01xzXZ]+)\s*$", line)
            if not match:
                continue
            if int(match.group(1)) != len(samples) or len(match.group(2)) != chains:
                raise Failure(f"cannot read simulation line '{line.strip()}'")
            samples.append(match.group(2)[::-1])
    if not finished or len(samples) != cycles:
        raise Failure(f"simulation ended after {len(samples)} of {cycles} cycles")
    results = {}
    for chain in range(chains):
        start = flush + 3 * chain
        stimulus = [0 if t < start else ((t - start) >> 1) & 1 for t in range(cycles)]
        output = [sample[chain] for sample in samples]

        # The flush of zeros leaves the chain's last run of three or more equal values, which ends
        # one cycle before the first 1 of the pattern comes out.
        end = None
        for t in range(cycles - 1, 1, -1):
            if output[t] == output[t - 1] == output[t - 2] and output[t] in "01":
                end = t
                break
        if end is None:
            results[chain] = (None, None, "no flush seen at scan_out")
            continue
        length = end - start - 1
        if length < 1:
            results[chain] = (None, None, "pattern appears before it was shifted in")
            continue
        inversion = length % 2
        seen = cycles - (start + 2 + length)
        bad = [t for t in range(length, cycles) if output[t] != str(stimulus[t - length] ^ inversion)]
        if bad:
            results[chain] = (length, seen, f"{len(bad)} cycles differ, first at cycle {bad[0]}")
        elif seen <= length:
            results[chain] = (length, seen, f"only {seen} pattern cycles seen, not longer than the chain")
        else:
            results[chain] = (length, seen, "")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAIN_COUNT))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    chains = CHAIN_COUNT[args.level]
    try:
        os.makedirs(args.work, exist_ok=True)
        modules = read_modules(args.netlist)
        if args.level not in modules:
            raise Failure(f"{args.netlist} has no module {args.level}")
        netlists = [args.netlist]
        block_lengths = {}
        block_ports = {}
        if args.level == "bvh_sort":
            if not args.slice_netlist:
                raise Failure("the top needs the slice's netlist")
            slice_modules = read_modules(args.slice_netlist)
            if "sort_slice" not in slice_modules:
                raise Failure(f"{args.slice_netlist} has no module sort_slice")
            slice_module = parse_module("sort_slice", slice_modules["sort_slice"])
            block_lengths, _, slice_flops = trace_chains(slice_module, CHAIN_COUNT["sort_slice"], {}, {})
            print(f"sort_slice netlist {args.slice_netlist}: {slice_flops} scan flops, chains "
                  + ", ".join(f"{chain}: {length}" for chain, length in block_lengths.items()))
            width = slice_module["ports"]["scan_in"][1]
            block_ports["sort_slice"] = list(range(width[0], width[1] - 1, -1))
            modules.pop("sort_slice", None)
            netlists.append(args.slice_netlist)
        module = parse_module(args.level, modules[args.level])
        expected, crossed, flops = trace_chains(module, chains, block_lengths, block_ports)
        print(f"{args.level} netlist {args.netlist}: {flops} scan flops of its own")

        used = set()
        for path in netlists:
            with open(path) as file:
                used.update(re.findall(r"^\s*(fakeram\w+)\s", file.read(), re.M))
        files = prepare_models(args.work, netlists) + macro_models(args.work, used) + netlists
        longest = max(expected.values())
        flush = longest + 16
        cycles = flush + 3 * (chains - 1) + 2 * longest + 16
        testbench = os.path.join(args.work, "scan_shift_tb.sv")
        write_testbench(testbench, args.level, module["ports"], chains, flush, cycles)
        run_log = build_and_run(args, args.work, [testbench] + files, args.level)
        results = measure(run_log, chains, flush, cycles)
    except (Failure, OSError) as error:
        print(f"SCAN SHIFT FAIL: {args.level}: {error}")
        return 1

    failed = 0
    print(f"{'chain':>5} {'traced':>7} {'measured':>8} {'inverts':>7} {'pattern':>7}  path")
    for chain in range(chains):
        length, seen, problem = results[chain]
        path = "through " + ", ".join(crossed[chain]) if crossed[chain] else "own flops"
        if not problem and length != expected[chain]:
            problem = f"measured {length} cycles, the netlist holds {expected[chain]} flops"
        inverts = "yes" if length is not None and length % 2 else "no"
        print(f"{chain:>5} {expected[chain]:>7} {length if length is not None else '-':>8} {inverts:>7} "
              f"{seen if seen is not None else '-':>7}  {path}{'  ' + problem if problem else ''}")
        if problem:
            failed += 1
    if failed:
        print(f"SCAN SHIFT FAIL: {args.level}: {failed} of {chains} chains")
        return 1
    print(f"SCAN SHIFT PASS: {args.level}: {chains} chains, {sum(expected.values())} flops in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
