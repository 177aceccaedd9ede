#!/usr/bin/env python3

import argparse
import re

from checklist import run
from readers import Design, read_library

LIMIT_PCT = 7.0
# the PDK's delay cells, which the flow frees for hold repair alone
DELAY_CELLS = "HB"


def main(checklist):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", nargs="+", required=True)
    arguments = parser.parse_args()

    library = read_library(arguments.lef)
    design = Design(arguments.layout, library, want_nets=False)

    # the repair names each buffer that it inserts for hold by its prefix and a number, in the flow
    # and in the ECO round alike
    repair_name = re.compile("(" + "|".join(re.escape(prefix) for prefix in arguments.prefix) + r")\d+")
    cell_area = 0.0
    cell_count = 0
    hold_area = 0.0
    hold_masters = {}
    other_names = []
    delay_area = 0.0
    delay_names = {}
    for component in design.components.values():
        master = library.master(component.master)
        if master.is_block or master.is_physical:
            continue
        cell_area += master.area
        cell_count += 1
        if repair_name.fullmatch(component.name):
            hold_area += master.area
            hold_masters[master.name] = hold_masters.get(master.name, 0) + 1
            continue
        if component.name.startswith(tuple(arguments.prefix)):
            other_names.append(component.name)
        if master.name.startswith(DELAY_CELLS):
            delay_area += master.area
            group = re.sub(r"[\d_].*$", "", component.name) or component.name
            delay_names[group] = delay_names.get(group, 0) + 1
    if cell_count == 0:
        checklist.rule("standard cells", False, f"{design.path} holds no standard cells")
        return

    hold_count = sum(hold_masters.values())
    checklist.note(f"{cell_count} standard cells of {cell_area:.1f} um2, without macros, taps and fill")
    checklist.note("hold buffers by cell: " + ", ".join(f"{count} {name}" for name, count in
                                                       sorted(hold_masters.items(), key=lambda item: -item[1])))
    if other_names:
        checklist.note(f"{len(other_names)} other instances start with the prefix and are not counted "
                       f"(first {other_names[0]})")

    # a name prefix that misses the flow's buffers would read as a clean zero
    checklist.rule("hold buffers found", hold_count > 0,
                   f"{hold_count} instances named {' or '.join(p + 'N' for p in arguments.prefix)}")
    not_buffers = [name for name in hold_masters
                   if len(library.master(name).inputs()) != 1 or len(library.master(name).outputs()) != 1
                   or name.startswith(("INV", "CKINV"))]
    checklist.rule("hold buffer cells", not not_buffers,
                   f"{len(not_buffers)} kinds of cell with that name are not buffers"
                   + (f" ({', '.join(not_buffers[:4])})" if not_buffers else ""))

    share = 100.0 * hold_area / cell_area
    checklist.rule("hold buffer share", share < LIMIT_PCT,
                   f"{share:.2f}% ({hold_area:.1f} of {cell_area:.1f} um2, limit under {LIMIT_PCT:g}%)")

    # Hold repair also turns buffers that other steps inserted into delay cells, which keep their
    # names, so those are counted as well for a bound on what hold took.
    bound = 100.0 * (hold_area + delay_area) / cell_area
    groups = ", ".join(f"{count} {name}" for name, count in sorted(delay_names.items(), key=lambda item: -item[1]))
    checklist.rule("hold share with delay cells", bound < LIMIT_PCT,
                   f"{bound:.2f}% with {sum(delay_names.values())} delay cells of other names, {delay_area:.1f} um2"
                   + (f" ({groups})" if groups else ""))
    print(f"FIGURE hold_buffer_area_pct {share:.2f}")
    print(f"FIGURE hold_and_delay_cell_area_pct {bound:.2f}")


if __name__ == "__main__":
    run("hold share", main)
