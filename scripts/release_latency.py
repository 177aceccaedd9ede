#!/usr/bin/env python3

import argparse
import os
import re

from checklist import run
from readers import InputError
from simulation import simulate

LINE = re.compile(r"^RELEASE_LATENCY source (\d+) sequence 0x([0-9a-fA-F]+) cycles (\d+)\s*$", re.M)


def read_file_list(path, root):
    if not os.path.isfile(path):
        raise InputError(f"missing file list: {path}")
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    return [name if os.path.isabs(name) else os.path.join(root, name) for name in names]


def main(checklist):
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="file list of the testbench, RTL and macro models")
    parser.add_argument("--monitor", help="monitor bound into the RTL")
    parser.add_argument("--root", default=os.getcwd(), help="folder that the file list's paths start from")
    parser.add_argument("--top", default="rru_tb")
    parser.add_argument("--test", default="latency")
    parser.add_argument("--period-ns", type=float, default=0.645)
    parser.add_argument("--limit", type=int, default=8, help="core cycles allowed")
    parser.add_argument("--sim-cmd", default=os.environ.get("SIM_CMD", ""))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    files = read_file_list(arguments.files, arguments.root)
    if arguments.monitor:
        if not os.path.isfile(arguments.monitor):
            raise InputError(f"missing monitor: {arguments.monitor}")
        files.append(arguments.monitor)
    plusargs = [f"+test={arguments.test}", f"+period_ns={arguments.period_ns}"]
    code, log, log_path = simulate(arguments.sim_cmd, files, arguments.top, arguments.seed, arguments.out,
                                   arguments.timeout, plusargs)
    checklist.note(f"simulation log: {log_path}")

    passed = re.search(r"^BENCH PASS\s*$", log, re.M) is not None and "BENCH FAIL" not in log
    checklist.rule("simulator exit", code == 0, f"exit code {code}")
    checklist.rule("testbench run", passed, f"+test={arguments.test} "
                   + ("passed" if passed else "did not end with BENCH PASS"))

    latencies = [int(match.group(3)) for match in LINE.finditer(log)]
    checklist.rule("packets measured", len(latencies) > 0, f"{len(latencies)} packets")
    if not latencies:
        return
    worst = max(latencies)
    print(f"FIGURE release_latency_cycles {worst}", flush=True)
    checklist.rule("release latency", worst <= arguments.limit,
                   f"worst {worst} core cycles over {len(latencies)} packets, limit {arguments.limit}")


if __name__ == "__main__":
    run("release latency", main)
