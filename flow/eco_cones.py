#!/usr/bin/env python3
"""Find the registers whose next-state logic a functional patch changes, and write their new fan-in
cones for the layout edit.

The release's synthesized netlist and the patched RTL's are compared register by register. A
register whose D cone differs in structure has its cone copied from the patched netlist into the
edit: its cells, the nets between them, and the start's nets that feed it, named by the register,
macro or port that drives them. The start's old cone cells that then load nothing are listed too. A register that the patch adds is
listed with the cones of its inputs.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# random leaf values in blocks of 256 patterns, each block with its own chance of a one, so that wide
# AND and OR terms are exercised too
BLOCK = 256
BIASES = ((1, "and"), (2, "and"), (4, "and"), (6, "and"), (2, "or"), (4, "or"), (6, "or"))
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


def leaf_value(leaf):
    source = random.Random(repr(leaf))
    value = 0
    for index, (words, kind) in enumerate(BIASES):
        block = source.getrandbits(BLOCK)
        for _ in range(words - 1):
            if kind == "and":
                block &= source.getrandbits(BLOCK)
            else:
                block |= source.getrandbits(BLOCK)
        value |= block << (index * BLOCK)
    return value
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[0-9]+:[0-9]+\]\s+)?([^;]+);", re.M)


class InputError(Exception):
    pass


def read_functions(paths):
    """Output functions of the library's cells, as Python expressions over their input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            start = cell.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    expression = function.group(1)
                    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
                    pins[pin.group(1)] = compile(expression, pin.group(1), "eval")
            if pins:
                functions[cell.group(1)] = pins
    if not functions:
        raise InputError("no cell functions in the libraries")
    return functions


def name_of(text):
    return text[1:] if text.startswith("\\") else text


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def is_standard(master):
    return "_ASAP7_75t_" in master


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = text.find("module ")
        if module < 0:
            raise InputError(f"{path}: no module")
        self.ports = set()
        for match in PORT.finditer(text):
            for port in match.group(3).split(","):
                self.ports.add(name_of(port.strip()))
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = text[module:]
        for match in CELL.finditer(body):
            master, name = match.group(1), name_of(match.group(2))
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = name_of(bit)
                elif net:
                    pins[pin] = name_of(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or not is_standard(master) and "out" in pin:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise InputError(f"{path}: no cells")
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M):
            raise InputError(f"{path}: assign {match.group(1)} = {match.group(2)} is not handled")

    def registers(self):
        return sorted(name for name, (master, _) in self.cells.items() if is_register(master))

    def leaf(self, net):
        """The start of a cone: a register, macro or port output, or a constant."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("constant", net[-1])
        source = self.driver.get(net)
        if source is None:
            if net in self.ports or net.split("[")[0] in self.ports:
                return ("port", net)
            raise InputError(f"net {net} has no driver")
        name, pin = source
        master = self.cells[name][0]
        if is_register(master) or not is_standard(master):
            return ("register", name, pin)
        return None

    def signature(self, net, functions, memo):
        """The net's values on random leaf values, as a bit vector of WIDTH patterns."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "constant":
                    memo[top] = MASK if leaf[1] == "1" else 0
                else:
                    memo[top] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            if master not in functions or pin not in functions[master]:
                raise InputError(f"no function for {master}/{pin}")
            values = {p: memo[n] for p, n in pins.items() if p not in OUTPUT_PINS}
            memo[top] = eval(functions[master][pin], {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return memo[net]

    def support(self, net, memo, limit):
        """The leaves behind net, or None for more than limit of them."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                memo[top] = frozenset() if leaf[0] == "constant" else frozenset([leaf])
                stack.pop()
                continue
            name, _ = self.driver[top]
            inputs = [n for p, n in self.cells[name][1].items() if p not in OUTPUT_PINS]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for n in inputs:
                if memo[n] is None or len(result | memo[n]) > limit:
                    result = None
                    break
                result = result | memo[n]
            memo[top] = result
            stack.pop()
        return memo[net]

    def table(self, net, leaves, functions):
        """The exact truth table of net over its sorted leaves."""
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            values[leaf] = pattern

        def walk(net):
            leaf = self.leaf(net)
            if leaf is not None:
                return (mask if leaf[1] == "1" else 0) if leaf[0] == "constant" else values[leaf]
            if net in memo:
                return memo[net]
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {p: walk(n) for p, n in pins.items() if p not in OUTPUT_PINS}
            memo[net] = eval(functions[master][pin], {"MASK": mask}, {"v": inputs}) & mask
            return memo[net]

        memo = {}
        return walk(net)

    def cone(self, net, cells):
        """Collects the combinational cells behind net into cells and returns a structural key."""
        memo = {}

        def walk(net):
            if net in memo:
                return memo[net]
            leaf = self.leaf(net)
            if leaf is not None:
                memo[net] = leaf
                return leaf
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            cells.add(name)
            key = (master.rsplit("_ASAP7", 1)[0], pin,
                   tuple((p, walk(n)) for p, n in sorted(pins.items()) if p not in OUTPUT_PINS))
            memo[net] = key
            return key

        return walk(net)


SUPPORT = 10


def input_pins(pins):
    """A register's inputs other than its clock and scan pins."""
    return sorted(pin for pin in pins if pin not in OUTPUT_PINS and pin not in ("CLK", "SE", "SI"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--start", required=True, help="the start database's netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that give the cells' functions")
    parser.add_argument("--out", required=True, help="the cone description for the edit")
    arguments = parser.parse_args()
    try:
        release = Netlist(arguments.release)
        patched = Netlist(arguments.patched)
        start = Netlist(arguments.start)
        old_registers = set(release.registers())
        new_registers = set(patched.registers())
        added_registers = sorted(new_registers - old_registers)
        if old_registers - new_registers:
            gone = sorted(old_registers - new_registers)
            raise InputError(f"the patch removes {len(gone)} and adds {len(added_registers)} of the release's "
                             f"{len(old_registers)} registers, such as {gone[:4]}, which this edit does not do")
        functions = read_functions(arguments.liberty)
        # A change shows as other values on random leaves, or as other leaves. A change that random
        # values never reach and that reads the same leaves is left to the equivalence proof.
        old_values = {}
        new_values = {}
        old_full = {}
        new_full = {}
        changed = []
        for register in sorted(new_registers & old_registers):
            old_pins = release.cells[register][1]
            new_pins = patched.cells[register][1]
            if input_pins(old_pins) != input_pins(new_pins):
                raise InputError(f"{register} has other pins in the patched netlist")
            for pin in input_pins(new_pins):
                if release.signature(old_pins[pin], functions, old_values) \
                        != patched.signature(new_pins[pin], functions, new_values) \
                        or release.support(old_pins[pin], old_full, float("inf")) \
                        != patched.support(new_pins[pin], new_full, float("inf")):
                    changed.append((register, pin))
        if not changed and not added_registers:
            raise InputError("no register's next-state logic changed")

        # Every function of at most SUPPORT leaves that the start already computes is taken from the
        # start's net, matched by its exact truth table, and the rest is copied from the patched netlist.
        # A wider function is matched on random values and on the exact set of leaves behind it.
        start_support = {}
        start_values = {}
        start_full = {}
        known = {}
        by_signature = defaultdict(list)
        for net, (name, pin) in sorted(start.driver.items()):
            master = start.cells[name][0]
            if is_standard(master) and not is_register(master):
                support = start.support(net, start_support, SUPPORT)
                if support:
                    leaves_sorted = tuple(sorted(support))
                    known.setdefault((leaves_sorted, start.table(net, leaves_sorted, functions)), net)
                else:
                    by_signature[start.signature(net, functions, start_values)].append(net)
        new_support = {}

        def wide_match(net):
            candidates = by_signature.get(patched.signature(net, functions, new_values), [])
            if not candidates:
                return None
            leaves_needed = patched.support(net, new_full, float("inf"))
            for candidate in candidates:
                if start.support(candidate, start_full, float("inf")) == leaves_needed:
                    return candidate
            return None
        nets = {}
        leaves = {}
        reused = set()
        cone_cells = []

        def key(net):
            support = patched.support(net, new_support, SUPPORT)
            if not support:
                return None
            leaves_sorted = tuple(sorted(support))
            return (leaves_sorted, patched.table(net, leaves_sorted, functions))

        group = 0

        def walk(net):
            if net in nets:
                return nets[net]
            leaf = patched.leaf(net)
            nets[net] = f"eco_n{len(nets)}"
            if leaf is not None:
                leaves[nets[net]] = leaf
            elif key(net) in known:
                leaves[nets[net]] = ("net", known[key(net)])
                reused.add(known[key(net)])
            elif key(net) is None and wide_match(net) is not None:
                leaves[nets[net]] = ("net", wide_match(net))
                reused.add(wide_match(net))
            else:
                name, _ = patched.driver[net]
                master, pins = patched.cells[name]
                index = len(cone_cells)
                cone_cells.append(None)
                connections = " ".join(f"{pin} {walk(n)}" for pin, n in sorted(pins.items()))
                cone_cells[index] = f"cell eco_g{index} {master} {group} {{{connections}}}"
            return nets[net]

        lines = []
        sinks = []
        # each cell is placed first beside the register whose cone reaches it first
        for group, (register, pin) in enumerate(changed):
            sinks.append(f"sink {{{register}}} {pin} {walk(patched.cells[register][1][pin])}")
        # a register that the patch adds is a cell of the edit, with the cones of its inputs
        for register in added_registers:
            group += 1
            master, pins = patched.cells[register]
            connections = " ".join(f"{pin} {walk(net)}" for pin, net in sorted(pins.items())
                                   if pin in input_pins(pins))
            lines.append(f"register {{{register}}} {master} {group} {{{connections}}}")
        lines.extend(cone_cells)
        lines.extend(sinks)
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "register" and leaf[1] not in start.cells and leaf[1] not in added_registers:
                raise InputError(f"cone leaf {leaf[1]} is not in the start database")
            lines.append(f"leaf {net} {leaf[0]} " + " ".join(f"{{{part}}}" for part in leaf[1:]))

        # the start's cells that load nothing once the sinks leave their old nets
        removed = set()
        detached = set(changed)
        candidates = [start.driver[start.cells[register][1][pin]][0] for register, pin in changed
                      if start.cells[register][1][pin] in start.driver]
        while candidates:
            name = candidates.pop()
            master, pins = start.cells[name]
            if name in removed or is_register(master) or not is_standard(master):
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if all(net not in start.ports and net not in reused and all(load in detached or load[0] in removed for load in start.loads[net])
                   for net in outputs):
                removed.add(name)
                candidates.extend(start.driver[net][0] for pin, net in pins.items()
                                  if pin not in OUTPUT_PINS and net in start.driver)
        for name in sorted(removed):
            lines.append(f"remove {{{name}}}")
    except (InputError, OSError, KeyError) as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(changed)} register inputs changed: " + ", ".join(f"{r}/{p}" for r, p in changed))
    if added_registers:
        print(f"eco cones: {len(added_registers)} registers added: " + ", ".join(added_registers))
    print(f"eco cones: {len(cone_cells)} cells in their new cones, {len(leaves)} start nets read "
          f"({len(reused)} of them computed by start logic), "
          f"{len(removed)} start cells left without load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
