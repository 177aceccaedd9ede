#!/usr/bin/env python3
"""Write the design description with core_clk at another period, for the sign-off of a speed bin.

Every testbench run gets the new +period_ns, and the core clock's period and target change with it.
The result is built, never committed.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--core-period", required=True, type=float, help="ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        print("design for period: no single core_clk in the design description", file=sys.stderr)
        return 1
    core[0]["period_ns"] = core[0]["target_ns"] = arguments.core_period
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = [word for word in entry.split() if not word.startswith("+period_ns=")]
        if len(words) == len(entry.split()):
            print(f"design for period: run '{entry}' sets no period", file=sys.stderr)
            return 1
        runs.append(" ".join(words + [f"+period_ns={arguments.core_period:g}"]))
    design["bench"]["plusargs"] = runs
    with open(arguments.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
