#!/usr/bin/env python3
"""Pass or fail a stage of the layout flow from its own reports."""

import argparse
import os
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error.strerror}")


def figures(path):
    """Slack by check, corner and group, and the counted findings, from a figures report."""
    text = read(path)
    slacks = {}
    for check, corner, group, wns in re.findall(r"^(setup|hold) (\w+) (\S+): wns (-?[\d.]+) ps", text, re.M):
        slacks[(check, corner, group)] = float(wns)
    counts = {}
    for name, count in re.findall(r"^(unconstrained endpoints|illegal macros|unconnected supply pins|unrouted nets) (\d+)",
                                  text, re.M):
        counts[name] = int(count)
    if not slacks or "unconstrained endpoints" not in counts:
        sys.exit(f"FAIL  {path} holds no slack or constraint figures")
    return slacks, counts, text


def overflow(path):
    """Whether global routing gave up for want of tracks, and the total of the last congestion
    table, which counts tracks over the capacity that is left after each layer's reserve."""
    text = read(path)
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M)
    if not totals:
        sys.exit(f"FAIL  {path} holds no congestion table")
    return bool(re.search(r"GRT-0116|finished with congestion", text)), int(totals[-1])


def pending_keys(path):
    """Keys of the project's own rows, those without a colon."""
    if not os.path.exists(path):
        return set()
    keys = set()
    for line in read(path).splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def unmatched_constraints(path):
    """Warnings of the timer about SDC objects or exceptions that match nothing."""
    return re.findall(r"^\[WARNING STA-\d+\] .*(?:not found|does nothing|is empty).*$", read(path), re.M)


def router_markers(path):
    return len(re.findall(r"^\s*violation type:", read(path), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gate", choices=["route", "ci"])
    parser.add_argument("--figures", required=True)
    parser.add_argument("--grt-log")
    parser.add_argument("--sdc-log", help="log of a session that read the SDC")
    parser.add_argument("--drc", nargs="+", default=[], help="the router's violation reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--setup-reach", type=float, default=-35.0,
                        help="worst setup slack, ps, from which detailed routing may start")
    arguments = parser.parse_args()

    slacks, counts, _ = figures(arguments.figures)
    results = []

    if arguments.gate == "route":
        failed, total = overflow(arguments.grt_log)
        results.append(("global route within the tracks", not failed,
                        f"{total} tracks over the reserved capacity"))
        worst = min(value for (check, _, _), value in slacks.items() if check == "setup")
        results.append(("setup within reach", worst >= arguments.setup_reach,
                        f"worst {worst:.1f} ps, from {arguments.setup_reach:g} ps on"))
    else:
        allowed = pending_keys(arguments.pending)
        for name in ("unconstrained endpoints", "illegal macros", "unconnected supply pins", "unrouted nets"):
            if name not in counts:
                sys.exit(f"FAIL  {arguments.figures} has no count of {name}")
            results.append((name, counts[name] == 0, f"{counts[name]}"))
        unmatched = unmatched_constraints(arguments.sdc_log)
        results.append(("constraints that match nothing", not unmatched,
                        f"{len(unmatched)}" + (f" ({unmatched[0]})" if unmatched else "")))
        markers = sum(router_markers(path) for path in arguments.drc)
        results.append(("router violations", markers == 0, f"{markers}"))
        for (check, corner, group), value in sorted(slacks.items()):
            key = f"flow_{check}_{group}"
            listed = key in allowed or f"flow_{check}" in allowed
            passed = value >= 0 or listed
            note = " (listed in signoff/pending)" if value < 0 and listed else ""
            results.append((f"{check} {corner} {group}", passed, f"{value:.1f} ps{note}"))

    failed = 0
    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        failed += not passed
    print(f"{arguments.gate} gate: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
