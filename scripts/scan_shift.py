#!/usr/bin/env python3

import argparse
import os
import random
import re

from checklist import run
from readers import InputError, Netlist, read_chains
from simulation import cell_models, simulate

CLOCKS = ("core_clk", "fab_clk", "mgmt_clk")
RESETS = ("core_rst_n", "fab_rst_n", "mgmt_rst_n")
CHAINS = 16
EXTRA_BITS = 32
HALF_PERIOD_NS = 2.5


def testbench(netlist, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in netlist.ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    for index, bits in sorted(patterns.items()):
        count = len(bits)
        lines.append(f"  logic [0:{count - 1}] pattern_{index} = {count}'b{bits};")
        lines.append(f"  logic [0:{count - 1}] sampled_{index};")
    lines.append(f"  rru dut ({', '.join(connections)});")
    lines.append("")

    inputs = [name for direction, name, _ in netlist.ports if direction == "input"]
    lines.append("  initial begin")
    for name in inputs:
        if name in RESETS or name == "scan_en":
            lines.append(f"    {name} = '1;")
        else:
            lines.append(f"    {name} = '0;")

    # one domain at a time, with the other clocks stopped
    for clock in CLOCKS:
        members = [index for index, chain in sorted(chains.items()) if chain["clock"] == clock]
        if not members:
            continue
        count = cycles[clock]
        lines.append(f"    // {clock}: chains {', '.join(map(str, members))}")
        lines.append(f"    for (int cycle = 0; cycle < {count}; cycle++) begin")
        for index in members:
            lines.append(f"      scan_in[{index}] = pattern_{index}[cycle];")
        lines.append(f"      #{HALF_PERIOD_NS} {clock} = 1'b1;")
        lines.append(f"      #{HALF_PERIOD_NS} {clock} = 1'b0;")
        for index in members:
            lines.append(f"      sampled_{index}[cycle] = scan_out[{index}];")
        lines.append("    end")
        for index in members:
            lines.append(f'    $display("SCANOUT {index} %b", sampled_{index});')
    lines.append('    $display("SCAN SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def judge(checklist, chains, patterns, log):
    sampled = {}
    for line in log.splitlines():
        match = re.match(r"^\s*SCANOUT (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            sampled[int(match.group(1))] = match.group(2).lower()
    if "SCAN SHIFT DONE" not in log:
        checklist.rule("simulation finished", False, "the testbench did not reach its end")
    for index, chain in sorted(chains.items()):
        length = len(chain["cells"])
        if index not in sampled:
            checklist.rule(f"chain {index}", False, "no output sampled")
            continue
        bits = patterns[index]
        # sample number k holds scan_out after edge k + 1, so bit t arrives in sample t + length - 1
        arrived = sampled[index][length - 1:]
        expected = bits[:len(arrived)]
        inverse = expected.translate(str.maketrans("01", "10"))
        if arrived == expected:
            polarity = "true"
        elif arrived == inverse:
            polarity = "inverted"
        else:
            polarity = None
        unknown = sum(1 for bit in arrived if bit in "xz")
        detail = f"{length} flops on {chain['clock']}, {len(arrived)} bits"
        if polarity:
            checklist.rule(f"chain {index}", True, f"{detail} arrived {polarity} after {length} cycles")
        else:
            first = next((k for k, bit in enumerate(arrived) if bit not in (expected[k], inverse[k]) or bit in "xz"),
                         None)
            checklist.rule(f"chain {index}", False,
                           f"{detail}, {unknown} unknown, pattern not seen after {length} cycles"
                           + (f" (first difference at bit {first})" if first is not None else ""))


def main(checklist):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rru")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--sim-cmd", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains, CLOCKS)
    checklist.rule("chain count", sorted(chains) == list(range(CHAINS)),
                   f"{len(chains)} chains listed (target {CHAINS})")
    netlist = Netlist(arguments.netlist, arguments.top)
    ports = {name: width for _, name, width in netlist.ports}
    for name, width in (("scan_in", CHAINS), ("scan_out", CHAINS), ("scan_en", 1)):
        if ports.get(name) != width:
            raise InputError(f"{arguments.netlist}: port {name} is {ports.get(name, 'missing')}, not {width} bits")
    missing = [chain["clock"] for chain in chains.values() if chain["clock"] not in ports]
    if missing:
        raise InputError(f"{arguments.netlist}: no clock port {missing[0]}")
    absent = [cell for chain in chains.values() for cell in chain["cells"] if cell not in netlist.instances]
    checklist.rule("listed flops in the netlist", not absent,
                   f"{len(absent)} listed flops missing" + (f" (first {absent[0]})" if absent else ""))

    generator = random.Random(arguments.seed)
    cycles = {}
    patterns = {}
    for clock in CLOCKS:
        lengths = [len(chain["cells"]) for chain in chains.values() if chain["clock"] == clock]
        if lengths:
            cycles[clock] = max(lengths) + EXTRA_BITS
    for index, chain in chains.items():
        patterns[index] = "".join(generator.choice("01") for _ in range(cycles[chain["clock"]]))

    os.makedirs(arguments.out, exist_ok=True)
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(netlist, chains, patterns, cycles))
    models = cell_models(arguments.platform_dir, os.path.join(arguments.out, "cells"))
    code, log, log_path = simulate(arguments.sim_cmd, models + arguments.models + [arguments.netlist, bench],
                                   "scan_shift_tb", arguments.seed, arguments.out, arguments.timeout)
    checklist.note(f"simulation log: {log_path}")
    checklist.rule("simulator exit", code == 0, f"exit code {code}")
    judge(checklist, chains, patterns, log)


if __name__ == "__main__":
    run("scan shift", main)
