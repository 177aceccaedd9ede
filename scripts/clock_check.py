#!/usr/bin/env python3

import argparse
import csv
import hashlib
import math
import os
import statistics

from checklist import run
from readers import InputError, open_text

INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0
OFFSET_LIMIT_PS = 120.0
CORNERS = ("ss", "ff")
SIDES = ("setup_launch_ps", "setup_capture_ps", "hold_launch_ps", "hold_capture_ps")
NO_OFFSET = "# no flop or macro clock pin has a scheduled offset"


def read_schedule(path):
    schedule = {}
    with open_text(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != ["pin", "offset_ps"]:
        raise InputError(f"{path}: first line must be pin,offset_ps")
    for number, row in enumerate(rows[1:], 2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 2:
            raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'")
        pin = row[0].strip()
        try:
            offset = float(row[1])
        except ValueError:
            raise InputError(f"{path}:{number}: offset '{row[1].strip()}' is not a number")
        if pin in schedule:
            raise InputError(f"{path}:{number}: {pin} is scheduled twice")
        schedule[pin] = offset
    return schedule


def read_corner(folder, corner):
    summary_path = os.path.join(folder, corner, "summary.txt")
    summary = {"unclocked": [], "unannotated": [], "missing": []}
    with open_text(summary_path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key in summary:
                summary[key].append(value)
            elif key:
                summary[key] = value
    if summary.get("done") is None or summary.get("corner") != corner:
        raise InputError(f"{summary_path}: the {corner} session did not finish")

    arrivals = {}
    with open_text(os.path.join(folder, corner, "arrivals.csv")) as handle:
        for row in csv.DictReader(handle):
            try:
                arrivals.setdefault(row["pin"], []).append(
                    (row["clock"], float(row["early_ps"]), float(row["late_ps"])))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{folder}/{corner}/arrivals.csv: cannot read {row}")
    slacks = {}
    with open_text(os.path.join(folder, corner, "slacks.csv")) as handle:
        for row in csv.DictReader(handle):
            try:
                slacks[row["pin"]] = {side: float(row[side]) for side in SIDES}
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{folder}/{corner}/slacks.csv: cannot read {row}")
    macro_paths = []
    with open_text(os.path.join(folder, corner, "macro_paths.csv")) as handle:
        for row in csv.DictReader(handle):
            try:
                macro_paths.append((row["check"], row["side"], float(row["slack_ps"]), row["macro"],
                                    row["clock_pins"], row["start"], row["end"]))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{folder}/{corner}/macro_paths.csv: cannot read {row}")
    return summary, arrivals, slacks, macro_paths


def check_corner(checklist, corner, schedule, summary, arrivals):
    label = corner.upper()
    checklist.rule(f"{label} sinks", len(arrivals) > 0 and not summary["unclocked"],
                   f"{len(arrivals)} register and macro clock pins timed, "
                   f"{len(summary['unclocked'])} without a rising clock edge"
                   + (f" (first {summary['unclocked'][0]})" if summary["unclocked"] else ""))
    checklist.rule(f"{label} clock parasitics", not summary["unannotated"],
                   f"{summary.get('clock_nets', '?')} clock nets, "
                   f"{len(summary['unannotated'])} drivers without parasitics"
                   + (f" (first {summary['unannotated'][0]})" if summary["unannotated"] else ""))
    checklist.rule(f"{label} scheduled pins found", not summary["missing"],
                   f"{len(schedule) - len(summary['missing'])} of {len(schedule)}"
                   + (f"; missing {summary['missing'][0]}" if summary["missing"] else ""))
    multiple = [pin for pin, entries in arrivals.items() if len(entries) > 1]
    checklist.rule(f"{label} one clock per pin", not multiple,
                   f"{len(multiple)} pins reached by more than one clock"
                   + (f" (first {multiple[0]})" if multiple else ""))
    unknown = [pin for pin in schedule if pin not in arrivals]
    checklist.rule(f"{label} scheduled pins are sinks", not unknown,
                   f"{len(unknown)} scheduled pins are not register or macro clock pins"
                   + (f" (first {unknown[0]})" if unknown else ""))
    if not arrivals:
        return {}

    nominal = {}
    clocks = sorted({entries[0][0] for entries in arrivals.values()})
    for clock in clocks:
        sinks = [pin for pin, entries in arrivals.items() if entries[0][0] == clock]
        worst = max(sinks, key=lambda pin: arrivals[pin][0][2])
        latest = arrivals[worst][0][2]
        checklist.rule(f"{label} {clock} insertion delay", latest <= INSERTION_LIMIT_PS,
                       f"{latest:.1f} ps at {worst}, earliest {min(arrivals[pin][0][1] for pin in sinks):.1f} ps "
                       f"(limit {INSERTION_LIMIT_PS:g})")
        free = {pin: entries[0] for pin, entries in arrivals.items()
                if entries[0][0] == clock and pin not in schedule}
        if not free:
            checklist.rule(f"{label} {clock} skew", False, "no flop without a scheduled offset")
            continue
        late = [entry[2] for entry in free.values()]
        early = [entry[1] for entry in free.values()]
        skew = max(max(late) - min(late), max(early) - min(early))
        nominal[clock] = statistics.mean(late)
        first = min(free, key=lambda pin: free[pin][2])
        last = max(free, key=lambda pin: free[pin][2])
        checklist.rule(f"{label} {clock} skew", skew <= SKEW_LIMIT_PS,
                       f"{skew:.1f} ps over {len(free)} pins without an offset, "
                       f"{free[first][2]:.1f} ps at {first} to {free[last][2]:.1f} ps at {last}, "
                       f"nominal {nominal[clock]:.1f} ps (limit {SKEW_LIMIT_PS:g})")

    offsets = {}
    for pin in schedule:
        if pin in arrivals and arrivals[pin][0][0] in nominal:
            clock, _, late = arrivals[pin][0]
            offsets[pin] = (clock, late - nominal[clock])
    outside = {pin: value for pin, (_, value) in offsets.items() if abs(value) > OFFSET_LIMIT_PS}
    if offsets:
        widest = max(offsets, key=lambda pin: abs(offsets[pin][1]))
        figure = f"widest {offsets[widest][1]:+.1f} ps at {widest}"
    else:
        figure = "no scheduled pin was timed"
    checklist.rule(f"{label} offsets", not outside and len(offsets) == len(schedule),
                   f"{len(offsets) - len(outside)} of {len(schedule)} within {OFFSET_LIMIT_PS:g} ps of nominal, "
                   f"{figure}")
    return offsets


def check_macros(checklist, corner, macro_paths):
    # the worst path on each side of the macros, which shows whether any bank needs an offset
    label = corner.upper()
    macros = {entry[3] for entry in macro_paths}
    timed = {entry[3] for entry in macro_paths if math.isfinite(entry[2])}
    checklist.rule(f"{label} macro paths", len(timed) > 0,
                   f"{len(timed)} of {len(macros)} macros with timed paths")
    for check in ("setup", "hold"):
        for side in ("launch", "capture"):
            entries = [entry for entry in macro_paths if entry[:2] == (check, side) and math.isfinite(entry[2])]
            if not entries:
                checklist.note(f"{label} {check} {side}: no timed path at a macro")
                continue
            _, _, slack, macro, pins, start, end = min(entries, key=lambda entry: entry[2])
            checklist.note(f"{label} worst {check} path on the {side} side of a macro: {slack:.1f} ps at {macro} "
                           f"({pins}), from {start} to {end}")


def provenance(sources, commit):
    parts = []
    for path in sources:
        if not os.path.isfile(path):
            raise InputError(f"missing file: {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                digest.update(chunk)
        parts.append(f"{path} (sha256 {digest.hexdigest()[:16]})")
    return (f"# written by scripts/clock_check.py (make check-clocks) at commit {commit}, from "
            + ", ".join(parts))


def write_table(path, schedule, offsets, slacks, first_line):
    columns = ["pin", "clock", "scheduled_ps"]
    for corner in CORNERS:
        columns.append(f"offset_{corner}_ps")
        columns += [f"{side[:-3]}_{corner}_ps" for side in SIDES]
    rows = []
    for pin, scheduled in sorted(schedule.items()):
        clock = next((offsets[c][pin][0] for c in CORNERS if pin in offsets[c]), "")
        row = [pin, clock, f"{scheduled:g}"]
        for corner in CORNERS:
            row.append(f"{offsets[corner][pin][1]:.1f}" if pin in offsets[corner] else "")
            values = slacks[corner].get(pin, {})
            row += [f"{values[side]:.1f}" if side in values else "" for side in SIDES]
        rows.append(row)
    with open(path, "w", newline="") as handle:
        handle.write(first_line + "\n")
        writer = csv.writer(handle)
        writer.writerow(columns)
        writer.writerows(rows)
        if not rows:
            handle.write(NO_OFFSET + "\n")
    return columns, rows


def main(checklist):
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder with one subfolder per corner")
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", nargs="+", required=True, help="the layout files that the sessions read")
    parser.add_argument("--commit", required=True, help="the checkout's commit")
    arguments = parser.parse_args()
    first_line = provenance(arguments.source, arguments.commit)

    schedule = read_schedule(arguments.schedule)
    checklist.note(f"{len(schedule)} scheduled pins in {arguments.schedule}")
    bounds = [pin for pin, offset in schedule.items() if abs(offset) > OFFSET_LIMIT_PS]
    checklist.rule("scheduled offsets", not bounds,
                   f"{len(bounds)} planned beyond {OFFSET_LIMIT_PS:g} ps" + (f" (first {bounds[0]})" if bounds else ""))

    offsets = {}
    slacks = {}
    for corner in CORNERS:
        summary, arrivals, slacks[corner], macro_paths = read_corner(arguments.sessions, corner)
        offsets[corner] = check_corner(checklist, corner, schedule, summary, arrivals)
        check_macros(checklist, corner, macro_paths)

    columns, rows = write_table(arguments.table, schedule, offsets, slacks, first_line)
    checklist.note(f"skew table: {arguments.table} ({len(rows)} pins)")
    checklist.note(first_line)
    for row in rows[:20]:
        checklist.note("  ".join(f"{column}={value}" for column, value in zip(columns, row)))
    if not rows:
        checklist.note(NO_OFFSET[2:])
    unmeasured = [row[0] for row in rows if "" in row[3:]]
    checklist.rule("skew table complete", not unmeasured,
                   f"{len(rows) - len(unmeasured)} of {len(rows)} rows with every offset and slack"
                   + (f" (first gap at {unmeasured[0]})" if unmeasured else ""))


if __name__ == "__main__":
    run("clocks", main)
