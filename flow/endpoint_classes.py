#!/usr/bin/env python3
"""Count the endpoints of a grade_start.tcl report by class of start and end register."""
import argparse
import collections
import re
import sys


def register(name):
    name = re.sub(r"\\", "", name)
    name = re.sub(r"/[A-Za-z_0-9\[\]]+$", "", name) if "$" in name else name
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    arguments = parser.parse_args()

    classes = collections.OrderedDict()
    rows = 0
    with open(arguments.report) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{arguments.report}:{number}: expected 5 fields, found {len(fields)}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{arguments.report}:{number}: slack '{fields[0]}' is not a number")
            key = f"{register(fields[3])} -> {register(fields[4])}"
            count, failing, worst = classes.get(key, (0, 0, slack))
            classes[key] = (count + 1, failing + (slack < 0), min(worst, slack))
            rows += 1
    if rows == 0:
        sys.exit(f"{arguments.report}: no endpoint rows")

    print(f"{'endpoints':>9}  {'failing':>7}  {'worst ps':>8}  class")
    for key, (count, failing, worst) in sorted(classes.items(), key=lambda item: item[1][2]):
        print(f"{count:>9}  {failing:>7}  {worst:>8.1f}  {key}")
    total_failing = sum(failing for _, failing, _ in classes.values())
    print(f"{rows:>9}  {total_failing:>7}  {'':>8}  in all")


if __name__ == "__main__":
    main()
