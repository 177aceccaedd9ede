#!/usr/bin/env python3

import argparse
import re

from checklist import run
from readers import Design, InputError, Netlist, read_library

LIMIT_PCT = 32.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main(checklist):
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="rru")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    library = read_library(arguments.lef)
    if arguments.layout:
        design = Design(arguments.layout, library, want_nets=False)
        masters = [component.master for component in design.components.values()]
        path = arguments.layout
    else:
        masters = list(Netlist(arguments.netlist, arguments.top).instances.values())
        path = arguments.netlist

    flavors = {}
    unknown = []
    for name in masters:
        master = library.master(name)
        if master.is_block or master.is_physical:
            continue
        match = FLAVOR.search(name)
        if not match:
            unknown.append(name)
            continue
        flavors[match.group(1)] = flavors.get(match.group(1), 0) + 1
    if unknown:
        raise InputError(f"{path}: {len(unknown)} cells of no known threshold voltage (first {unknown[0]})")
    total = sum(flavors.values())
    if total == 0:
        checklist.rule("standard cells", False, f"{path} holds no standard cells")
        return

    checklist.note(", ".join(f"{count} {flavor}" for flavor, count in sorted(flavors.items()))
                   + " (macros, taps and fill left out)")
    share = 100.0 * flavors.get("SL", 0) / total
    checklist.rule("SLVT share", share <= LIMIT_PCT,
                   f"{share:.2f}% ({flavors.get('SL', 0)} of {total} cells, limit {LIMIT_PCT:g}%)")
    print(f"FIGURE slvt_cell_pct {share:.2f}")


if __name__ == "__main__":
    run("SLVT share", main)
