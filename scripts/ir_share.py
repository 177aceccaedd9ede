#!/usr/bin/env python3
"""Static IR drop of the block's own grid against its share of the IR limit."""

import argparse
import csv
import gzip
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_config(path, seen=None):
    """The sign-off configuration with its included files, later keys over earlier ones."""
    seen = seen or set()
    if path in seen:
        raise InputError(f"{path} includes itself")
    seen.add(path)
    if not os.path.isfile(path):
        raise InputError(f"missing file: {path}")
    with open(path, "rb") as handle:
        try:
            table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from error
    includes = table.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for include in includes:
        merge(merged, read_config(include, seen))
    merge(merged, table)
    return merged


def merge(base, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        else:
            base[key] = value


def feed_points(config):
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            raise InputError(f"the sign-off configuration has no [power] sources.{net}")
        points[net] = []
        for entry in entries:
            if len(entry) != 3 or entry[0] != "M7" or not all(isinstance(v, (int, float)) for v in entry[1:]):
                raise InputError(f"sources.{net}: cannot read {entry!r}")
            points[net].append((float(entry[1]), float(entry[2])))
    return points


def macro_figures(config):
    figures = config.get("power", {}).get("macro_mw", {})
    if not figures:
        raise InputError("the sign-off configuration has no [power] macro_mw")
    return {master: float(mw) for master, mw in figures.items()}


def read_power(path, figures, add_view_power):
    """Per-instance watts, with each macro at its figure, and the masters of the macros."""
    if not os.path.isfile(path):
        raise InputError(f"missing file: {path}")
    watts = {}
    masters = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: header is not 'instance cell ... total_w'")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(header)}")
            name, cell = fields[0], fields[1]
            try:
                value = float(fields[column])
            except ValueError:
                raise InputError(f"{path} line {number}: total_w is {fields[column]!r}") from None
            if not math.isfinite(value) or value < 0 or not name or name in watts:
                raise InputError(f"{path} line {number}: cannot use {line.strip()!r}")
            if cell in figures:
                masters[name] = cell
                value = figures[cell] / 1000 + (value if add_view_power else 0.0)
            watts[name] = value
    if not watts:
        raise InputError(f"{path}: no instances")
    missing = sorted(set(figures) - set(masters.values()))
    if missing:
        raise InputError(f"{path}: no instance of {', '.join(missing)}")
    return watts, masters


def read_resistance(path):
    """Wire resistance per micron and via resistance of the platform's RC settings."""
    if not os.path.isfile(path):
        raise InputError(f"missing file: {path}")
    values = []
    pattern = re.compile(r"^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line.strip())
            if found:
                kind, layer, value = found.groups()
                values.append((layer, "wire" if kind == "layer" else "via", float(value)))
    if not values:
        raise InputError(f"{path}: no set_layer_rc line with a resistance")
    return values


def supply_volts(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file: {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if found:
                return float(found.group(1))
    raise InputError(f"{path}: no nom_voltage")


def read_report(log_path, net, code):
    if not os.path.isfile(log_path):
        raise InputError(f"the layout tool stopped with {code} and wrote no {log_path}")
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("IR ERROR") or "[ERROR" in line or line.startswith("Error"):
            raise InputError(f"{log_path}: {line.strip()}")
    if code != 0:
        raise InputError(f"the layout tool stopped with {code}, see {log_path}")
    if f"IR DONE {net}" not in text:
        raise InputError(f"{log_path}: the analysis of {net} did not finish")
    report = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"),
                       ("worst_v", "Worstcase IR drop"), ("percent", "Percentage drop")):
        found = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)", text, re.M)
        if not found:
            raise InputError(f"{log_path}: no '{label}' line")
        report[key] = float(found.group(1))
    found = re.search(r"^IR POWER (\d+) instances ([0-9.eE+-]+) W", text, re.M)
    if not found or int(found.group(1)) == 0:
        raise InputError(f"{log_path}: no instance power was set")
    report["instances"] = int(found.group(1))
    return report


def read_pins(voltage_path, reference):
    """Drop, instance, layer and place of every pin on the net."""
    if not os.path.isfile(voltage_path):
        raise InputError(f"missing file: {voltage_path}")
    pins = []
    with open(voltage_path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage" or len(header) != 6:
            raise InputError(f"{voltage_path}: header is not 'Instance,Terminal,Layer,X,Y,Voltage'")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != len(header):
                    raise ValueError
                pins.append((abs(float(fields[5]) - reference), fields[0].replace("\\", ""), fields[2],
                             float(fields[3]), float(fields[4])))
            except ValueError:
                raise InputError(f"{voltage_path} line {number}: cannot read {fields!r}") from None
    if not pins:
        raise InputError(f"{voltage_path}: no pins")
    return pins


def describe(pin, masters):
    drop, instance, layer, x, y = pin
    return f"at ({x:.3f}, {y:.3f}) um on {layer}, {instance} ({masters.get(instance, 'standard cell')})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="routed ODB, or DEF with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off run (TSV)")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--rc", required=True, help="the platform's RC settings")
    parser.add_argument("--liberty", required=True, help="a library of the power corner, for its voltage")
    parser.add_argument("--limit", type=float, default=2.0, help="worst drop allowed, percent of supply")
    parser.add_argument("--add-view-power", action="store_true",
                        help="add the macro views' own power to their figures, as the sign-off does")
    parser.add_argument("--spice", action="store_true", help="also write each net's grid as a SPICE deck")
    parser.add_argument("--layout-run", required=True, help="command with {script} and {log}")
    parser.add_argument("--script", default="flow/ir_share.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.database):
            raise InputError(f"missing file: {arguments.database}")
        for path in arguments.lef + [arguments.script]:
            if not os.path.isfile(path):
                raise InputError(f"missing file: {path}")
        if arguments.database.endswith(".def") and not arguments.lef:
            raise InputError("a DEF needs --lef")
        config = read_config(arguments.config)
        points = feed_points(config)
        figures = macro_figures(config)
        watts, masters = read_power(arguments.power, figures, arguments.add_view_power)
        resistance = read_resistance(arguments.rc)
        volts = supply_volts(arguments.liberty)
    except (InputError, OSError) as error:
        print(f"FAIL  ir share: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    power_path = os.path.join(arguments.out, "instances.tsv")
    with open(power_path, "w") as handle:
        for name, value in watts.items():
            handle.write(f"{name}\t{value!r}\n")
    resistance_path = os.path.join(arguments.out, "resistance.txt")
    with open(resistance_path, "w") as handle:
        for layer, kind, value in resistance:
            handle.write(f"{layer} {kind} {value!r}\n")

    macro_w = sum(watts[name] for name in masters)
    cells_w = sum(watts.values()) - macro_w
    by_master = {}
    for name, master in masters.items():
        by_master.setdefault(master, []).append(watts[name])
    print(f"ir share: {len(watts)} instances on {os.path.basename(arguments.power)}, "
          f"standard cells {cells_w * 1e3:.2f} mW, macros {macro_w * 1e3:.2f} mW "
          f"({'view power plus figures' if arguments.add_view_power else 'figures alone'})")
    for master in sorted(by_master):
        values = by_master[master]
        print(f"  {len(values)} x {master}: {min(values) * 1e3:.3f} to {max(values) * 1e3:.3f} mW each, "
              f"{sum(values) * 1e3:.2f} mW")
    print(f"  supply {volts} V, feed points {len(points['VDD'])} VDD and {len(points['VSS'])} VSS, "
          f"database {arguments.database}")

    status = 0
    figures_out = []
    for net in NETS:
        sources_path = os.path.join(arguments.out, f"{net}.sources")
        with open(sources_path, "w") as handle:
            for x, y in points[net]:
                handle.write(f"{x} {y}\n")
        log_path = os.path.join(arguments.out, f"{net}.log")
        for stale in (log_path, *(os.path.join(arguments.out, f"{net}.{kind}") for kind in ("voltage.csv", "sp"))):
            if os.path.exists(stale):
                os.remove(stale)
        environment = dict(os.environ, IR_DATABASE=arguments.database, IR_LEFS=" ".join(arguments.lef),
                           IR_NET=net, IR_VOLTS=str(volts), IR_POWER=power_path, IR_SOURCES=sources_path,
                           IR_RESISTANCE=resistance_path, IR_OUT=arguments.out,
                           IR_THREADS=str(arguments.threads), IR_SPICE="1" if arguments.spice else "")
        command = arguments.layout_run.format(script=shlex.quote(arguments.script), log=shlex.quote(log_path))
        run = subprocess.run(command, shell=True, env=environment, executable="/bin/bash")
        try:
            report = read_report(log_path, net, run.returncode)
            reference = volts if net == "VDD" else 0.0
            pins = read_pins(os.path.join(arguments.out, f"{net}.voltage.csv"), reference)
            if report["instances"] != len(watts):
                raise InputError(f"{log_path}: power set on {report['instances']} of {len(watts)} instances")
            if abs(report["power_w"] - sum(watts.values())) > 0.005 * sum(watts.values()):
                raise InputError(f"{log_path}: total power {report['power_w']} W, not {sum(watts.values()):.4g} W")
            worst = max(pins)
            percent = 100 * worst[0] / volts
            if abs(percent - report["percent"]) > 0.01:
                raise InputError(f"{log_path}: reports {report['percent']}%, its pins {percent:.3f}%")
        except (InputError, OSError) as error:
            print(f"FAIL  ir share {net}: {error}")
            status = 1
            continue
        over = sum(1 for pin in pins if 100 * pin[0] / volts > arguments.limit)
        verdict = "PASS" if percent <= arguments.limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict}  ir share {net}: worst drop {percent:.2f}% of {volts} V ({worst[0] * 1e3:.1f} mV) "
              f"against {arguments.limit}%, {describe(worst, masters)}; {over} of {len(pins)} pins over it")
        macro_pins = [pin for pin in pins if pin[1] in masters]
        if macro_pins:
            print(f"  worst macro {100 * max(macro_pins)[0] / volts:.2f}%, {describe(max(macro_pins), masters)}")
        figures_out.append(f"FIGURE ir_share_{net.lower()}_pct {percent:.3f}")
    for line in figures_out:
        print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
