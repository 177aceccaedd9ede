#!/usr/bin/env python3
"""Static IR drop of a supply net split by layer, from the SPICE deck of the grid analysis."""

import argparse
import csv
import os
import re
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy  # noqa: E402

NODE = re.compile(r"^(?:ITerm)?Node_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
# resistors below this are joins of one point, merged before the solve
MERGE_OHMS = 0.01


class InputError(Exception):
    pass


def read_deck(path):
    """Resistors, sinks and fixed nodes of a deck written by write_pg_spice."""
    if not os.path.isfile(path):
        raise InputError(f"missing file: {path}")
    names = {}
    first, second, ohms = [], [], []
    sinks = {}
    owners = {}
    owner = None
    fixed = set()

    def index(name):
        if name not in names:
            if not NODE.match(name):
                raise InputError(f"{path}: cannot read node {name!r}")
            names[name] = len(names)
        return names[name]

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("* Sink for "):
                owner = line[len("* Sink for "):].strip().rsplit("/", 1)[0].replace("\\", "")
            if not line.strip() or line.startswith("*") or line.startswith("."):
                continue
            words = line.split()
            kind = words[0][0]
            try:
                if kind == "R":
                    first.append(index(words[1]))
                    second.append(index(words[2]))
                    ohms.append(float(words[3].split("=")[1]))
                elif kind == "I":
                    node = words[2] if words[1] == "0" else words[1]
                    sinks[index(node)] = sinks.get(index(node), 0.0) + abs(float(words[4]))
                    owners.setdefault(index(node), owner)
                elif kind == "V":
                    fixed.add(index(words[1] if words[2] == "0" else words[2]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}") from None
    if not first or not sinks or not fixed:
        raise InputError(f"{path}: {len(first)} resistors, {len(sinks)} sinks, {len(fixed)} sources")
    labels = [None] * len(names)
    for name, number in names.items():
        layer, x, y = NODE.match(name).groups()
        labels[number] = (layer, int(x), int(y), name.startswith("ITerm"))
    return labels, numpy.array(first), numpy.array(second), numpy.array(ohms), sinks, owners, fixed


def merge_short(count, first, second, ohms):
    """Representative of every node, with the nodes of near-zero resistors joined."""
    parent = numpy.arange(count)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first[ohms < MERGE_OHMS], second[ohms < MERGE_OHMS]):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)
    return numpy.array([root(node) for node in range(count)])


def solve(count, first, second, ohms, sinks, fixed, tolerance, limit):
    """Drop of every node from the sources, by preconditioned conjugate gradients."""
    representative = merge_short(count, first, second, ohms)
    keep = representative[first] != representative[second]
    a, b = representative[first[keep]], representative[second[keep]]
    conductance = 1.0 / ohms[keep]
    held = numpy.zeros(count, bool)
    held[representative[list(fixed)]] = True
    load = numpy.zeros(count)
    for node, amps in sinks.items():
        load[representative[node]] += amps
    load[held] = 0.0
    diagonal = numpy.bincount(a, conductance, count) + numpy.bincount(b, conductance, count)
    free = ~held & (diagonal > 0)
    if load[~free].any():
        raise InputError("a sink has no path into the grid")
    joined = free[a] & free[b]
    ja, jb, jg = a[joined], b[joined], conductance[joined]

    def product(vector):
        result = diagonal * vector
        result -= numpy.bincount(ja, jg * vector[jb], count)
        result -= numpy.bincount(jb, jg * vector[ja], count)
        result[~free] = 0.0
        return result

    inverse = numpy.where(free, 1.0 / numpy.where(diagonal > 0, diagonal, 1.0), 0.0)
    drop = numpy.zeros(count)
    residual = load.copy()
    step = inverse * residual
    direction = step.copy()
    rho = residual @ step
    target = tolerance * numpy.linalg.norm(load)
    for iteration in range(limit):
        applied = product(direction)
        alpha = rho / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        if numpy.linalg.norm(residual) < target:
            break
        step = inverse * residual
        rho, previous = residual @ step, rho
        direction = step + (rho / previous) * direction
    else:
        raise InputError(f"the solve did not converge in {limit} iterations")
    return drop[representative], representative, iteration + 1


def kind_of(labels, a, b):
    la, lb = labels[a][0], labels[b][0]
    if la == lb:
        return la
    low, high = sorted((la, lb), key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    return f"{low}-{high}"


def trace(node, drop, labels, neighbours):
    """Steps from a node to a source along the largest current, each (kind, volts, a, b), where the
    nodes are those of the merged network and the kind is the layer or via of the resistor taken."""
    steps = []
    seen = {node}
    while drop[node] > 0:
        best = None
        for other, ohms, start, end in neighbours[node]:
            amps = (drop[node] - drop[other]) / ohms
            if amps > 0 and other not in seen and (best is None or amps > best[0]):
                best = (amps, other, start, end)
        if best is None:
            raise InputError(f"no way down from {labels[node]}")
        other = best[1]
        steps.append((kind_of(labels, best[2], best[3]), drop[node] - drop[other], node, other))
        seen.add(other)
        node = other
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of an ir-share run with its SPICE decks")
    parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--worst", type=int, default=5, help="worst pins to trace")
    parser.add_argument("--at", nargs="*", default=[], help="more pins to trace, as x,y in um")
    parser.add_argument("--tolerance", type=float, default=1e-9)
    parser.add_argument("--iterations", type=int, default=40000)
    arguments = parser.parse_args()

    status = 0
    for net in arguments.nets:
        try:
            labels, first, second, ohms, sinks, owners, fixed = read_deck(os.path.join(arguments.out, f"{net}.sp"))
            drop, representative, iterations = solve(len(labels), first, second, ohms, sinks, fixed,
                                     arguments.tolerance, arguments.iterations)
            pins = {}
            worst_pin = 0.0
            with open(os.path.join(arguments.out, f"{net}.voltage.csv")) as handle:
                reader = csv.reader(handle)
                next(reader)
                for fields in reader:
                    key = (round(float(fields[3]) * 1000), round(float(fields[4]) * 1000))
                    value = abs(float(fields[5]) - (arguments.volts if net == "VDD" else 0.0))
                    pins[key] = None if key in pins else value
                    worst_pin = max(worst_pin, value)
        except (InputError, OSError, StopIteration, ValueError, IndexError) as error:
            print(f"FAIL  ir layers {net}: {error}")
            status = 1
            continue

        # the solve against the layout tool's own pin voltages: its worst pin, and nearly every pin
        terminals = [n for n, label in enumerate(labels) if label[3]]
        differences = []
        for node in terminals:
            # two pins at one place share a node of the deck, so only pins alone at their place count
            found = pins.get((labels[node][1], labels[node][2]))
            if found is not None:
                differences.append(abs(drop[node] - found))
        worst_sink = max(drop[node] for node in sinks)
        spread = numpy.percentile(differences, 99.9) if differences else float("nan")
        if not differences or not spread < 5e-5 or abs(worst_pin - worst_sink) > 5e-5:
            print(f"FAIL  ir layers {net}: the solve's worst sink {worst_sink * 1e3:.3f} mV, the layout tool's "
                  f"worst pin {worst_pin * 1e3:.3f} mV, 99.9% of {len(differences)} pins within "
                  f"{spread * 1e3:.3f} mV")
            status = 1
            continue
        print(f"ir layers {net}: {len(labels)} nodes, {len(ohms)} resistors, {len(sinks)} sinks, "
              f"{len(fixed)} source nodes, {iterations} iterations, worst {100 * worst_sink / arguments.volts:.3f}% "
              f"against the layout tool's {100 * worst_pin / arguments.volts:.3f}%, 99.9% of pins within "
              f"{spread * 1e6:.1f} uV")

        neighbours = [[] for _ in labels]
        for a, b, r in zip(first.tolist(), second.tolist(), ohms.tolist()):
            if representative[a] != representative[b]:
                neighbours[representative[a]].append((representative[b], r, a, b))
                neighbours[representative[b]].append((representative[a], r, b, a))
        chosen = sorted(sinks, key=lambda node: -drop[node])
        picked = []
        for node in chosen:
            x, y = labels[node][1], labels[node][2]
            if all(abs(x - labels[p][1]) + abs(y - labels[p][2]) > 3000 for p in picked):
                picked.append(node)
            if len(picked) >= arguments.worst:
                break
        for place in arguments.at:
            x, y = (round(float(value) * 1000) for value in place.split(","))
            picked.append(min(sinks, key=lambda n: abs(labels[n][1] - x) + abs(labels[n][2] - y)))

        for node in picked:
            layer, x, y, _ = labels[node]
            owner = owners.get(node)
            steps = trace(representative[node], drop, labels, neighbours)
            shares = {}
            for kind, volts, _, _ in steps:
                shares[kind] = shares.get(kind, 0.0) + volts
            print(f"  pin ({x / 1000:.3f}, {y / 1000:.3f}) {owner}: {100 * drop[node] / arguments.volts:.3f}%")
            order = sorted(shares, key=lambda kind: [int(part[1:]) if part[1:].isdigit() else 99
                                                      for part in kind.split("-")])
            print("    " + ", ".join(f"{kind} {100 * shares[kind] / arguments.volts:.3f}" for kind in order))
            # where the path leaves each layer, so the feeding strap can be found
            legs = []
            for kind, volts, a, b in steps:
                if "-" in kind and (not legs or legs[-1][0] != kind):
                    legs.append((kind, labels[b][1] / 1000, labels[b][2] / 1000,
                                 100 * drop[b] / arguments.volts))
            print("    " + "; ".join(f"{kind} at ({x:.2f}, {y:.2f}) {pct:.3f}%" for kind, x, y, pct in legs))
    return status


if __name__ == "__main__":
    sys.exit(main())
