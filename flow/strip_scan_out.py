#!/usr/bin/env python3
"""Copy a netlist with the scan outputs turned into inner wires, for a functional comparison."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header = re.search(r"module\s+rru\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module rru")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: rru has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of scan_out")

open(target, "w").write(text)
