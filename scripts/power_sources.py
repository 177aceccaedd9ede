#!/usr/bin/env python3
"""Supply feed points of the static IR analysis, from the M7 straps of the final DEF."""

import argparse
import re
import sys

# one chip M8 strap of each supply every 21.6 um up the block (integration notes, Power)
M8_PITCH_UM = 21.6
M8_FIRST_UM = {"VDD": 5.4, "VSS": 16.2}
LAYER = "M7"
PER_LINE = 5


class InputError(Exception):
    pass


def read_straps(path):
    """The M7 straps of each supply net: {net: [(x, y_low, y_high)]} in um, and the die's top."""
    units = None
    die_top = None
    straps = {}
    section = False
    net = None
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    wire = re.compile(rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+{point}\s+{point}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die_top = int(match.group(4))
    if units is None or die_top is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SPECIALNETS":
            section = True
            continue
        if words[:2] == ["END", "SPECIALNETS"]:
            break
        if not section:
            continue
        if words[0] == "-":
            net = words[1]
            continue
        for found in wire.finditer(line):
            width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    if not section:
        raise InputError(f"{path}: no SPECIALNETS")
    return straps, die_top / units


def feed_points(straps, die_top):
    points = {}
    for net, first in M8_FIRST_UM.items():
        if not straps.get(net):
            raise InputError(f"no {LAYER} strap of {net}")
        rows = []
        y = first
        while y <= die_top:
            rows.append(round(y, 3))
            y += M8_PITCH_UM
        points[net] = [(round(x, 3), y) for x, low, high in sorted(set(straps[net]))
                       for y in rows if low <= y <= high]
        if not points[net]:
            raise InputError(f"no {LAYER} strap of {net} reaches an M8 strap")
    return points


def block_lines(points):
    lines = []
    for start in range(0, len(points), PER_LINE):
        chunk = points[start:start + PER_LINE]
        lines.append("  " + ", ".join(f'["{LAYER}", {x:.3f}, {y}]' for x, y in chunk) + ",")
    return lines


def replace_blocks(config_lines, points):
    out = []
    index = 0
    seen = set()
    while index < len(config_lines):
        line = config_lines[index]
        match = re.match(r"^sources\.(\w+) = \[$", line)
        if match and match.group(1) in points:
            net = match.group(1)
            seen.add(net)
            out.append(line)
            out.extend(block_lines(points[net]))
            index += 1
            while index < len(config_lines) and config_lines[index] != "]":
                index += 1
            if index == len(config_lines):
                raise InputError(f"sources.{net} has no closing ']' line")
            out.append("]")
            index += 1
            continue
        out.append(line)
        index += 1
    missing = set(points) - seen
    if missing:
        raise InputError("no 'sources.NET = [' line for " + ", ".join(sorted(missing)))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    try:
        straps, die_top = read_straps(arguments.layout)
        points = feed_points(straps, die_top)
        with open(arguments.config) as handle:
            config_lines = handle.read().splitlines()
        new_lines = replace_blocks(config_lines, points)
    except (InputError, OSError) as error:
        print(f"FAIL  power sources: {error}")
        return 1
    counts = ", ".join(f"{len(points[net])} on {net}" for net in sorted(points))
    if arguments.write:
        with open(arguments.config, "w") as handle:
            handle.write("\n".join(new_lines) + "\n")
        print(f"power sources: wrote {counts} into {arguments.config}")
        return 0
    if new_lines != config_lines:
        print(f"FAIL  power sources: {arguments.config} does not hold the feed points of "
              f"{arguments.layout} ({counts}); run with --write")
        return 1
    print(f"PASS  power sources: {arguments.config} holds the feed points of {arguments.layout} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
