#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import hashlib
import os
import re
import tomllib

from check_floorplan import CELL_BITS, DOMAIN_SIDES, SIDES, bit_index, side_of
from checklist import run
from readers import Design, InputError, Library, Netlist, open_text, read_liberty

TOP_LAYER = "M7"
EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
SUPPLIES = ("POWER", "GROUND")
CLOCKS = ("core_clk", "fab_clk", "mgmt_clk")
PORT_CLOCKS = {"pl_": "fab_clk", "eg_": "core_clk", "cfg_": "mgmt_clk"}
INSERTION_LIMIT_PS = 380.0
# layers above M7 in the PDK's GDS map: V7, M8, V8, M9, V9
GDS_ABOVE_TOP = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_sense", "set_ideal_network", "set_logic_zero", "set_logic_one"}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
               "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
FILE_SUFFIXES = (".sdc", ".tcl", ".lib", ".lef", ".v", ".spef", ".gds", ".db", ".odb", ".def")


def first(items):
    return f" (first {items[0]})" if items else ""


def design_ports(path):
    design = Design(path, want_nets=False)
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in SUPPLIES}
    if not signal:
        raise InputError(f"{path}: no signal pins")
    return design, signal


# abstract

def lef_side(box, width, height, tolerance):
    _, x1, y1, x2, y2 = box
    sides = []
    if y2 >= height - tolerance:
        sides.append("north")
    if y1 <= tolerance:
        sides.append("south")
    if x1 <= tolerance:
        sides.append("west")
    if x2 >= width - tolerance:
        sides.append("east")
    return sides


def check_lef(checklist, arguments):
    technology = Library()
    technology.read(arguments.tech_lef)
    if TOP_LAYER not in technology.routing_layers:
        raise InputError(f"{arguments.tech_lef}: no routing layer {TOP_LAYER}")
    allowed = technology.routing_layers[:technology.routing_layers.index(TOP_LAYER) + 1]
    above = set(technology.routing_layers) - set(allowed)

    abstract = Library()
    abstract.read(arguments.lef)
    design, ports = design_ports(arguments.layout)
    width = design.microns(design.die[2] - design.die[0])
    height = design.microns(design.die[3] - design.die[1])
    master = abstract.masters.get("rru")
    checklist.rule("abstract", master is not None and master.is_block and len(abstract.masters) == 1
                   and abs(master.width - width) < 1e-3 and abs(master.height - height) < 1e-3,
                   f"{len(abstract.masters)} macros, rru of class {master.kind if master else 'none'}, "
                   f"{master.width if master else 0:g} x {master.height if master else 0:g} um "
                   f"(layout {width:g} x {height:g} um)")
    if master is None:
        return

    pins = {name: direction for name, (direction, use) in master.pins.items() if use not in SUPPLIES}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    checklist.rule("pins", not missing and not extra,
                   f"{len(pins)} signal pins, layout {len(ports)}; {len(missing)} missing{first(missing)}, "
                   f"{len(extra)} not in the layout{first(extra)}")
    wrong = [name for name in pins if name in ports and ports[name].direction != pins[name]]
    checklist.rule("pin directions", not wrong, f"{len(wrong)} differ from the layout{first(wrong)}")

    supplies = {name: use for name, (_, use) in master.pins.items() if use in SUPPLIES}
    bad_supply = [name for name in supplies
                  if not master.shapes.get(name) or any(box[0] not in allowed for box in master.shapes[name])]
    checklist.rule("supply pins", sorted(supplies.values()) == ["GROUND", "POWER"] and not bad_supply,
                   ", ".join(f"{name} {use} on {', '.join(sorted({b[0] for b in master.shapes.get(name, [])}))}"
                             for name, use in sorted(supplies.items())) + first(bad_supply))

    sides = {}
    shapeless = []
    layers = []
    for name in pins:
        boxes = master.shapes.get(name, [])
        if not boxes:
            shapeless.append(name)
            continue
        touched = {side for box in boxes for side in lef_side(box, master.width, master.height, 1e-3)}
        sides[name] = touched.pop() if len(touched) == 1 else None
        if sides[name] and any(box[0] != EDGE_LAYERS[sides[name]] for box in boxes):
            layers.append(f"{name} on {', '.join(sorted({box[0] for box in boxes}))}")
    off_edge = [name for name, side in sides.items() if side is None]
    checklist.rule("pins on the edge", not shapeless and not off_edge,
                   f"{len(sides) - len(off_edge)} of {len(pins)} on exactly one edge; {len(shapeless)} without "
                   f"a shape{first(shapeless)}, {len(off_edge)} off the edge or on two{first(off_edge)}")
    checklist.rule("pin layers", not layers,
                   f"{len(layers)} pins off their edge's layer (north and south M5, west and east M4)"
                   + first(layers))

    moved = [f"{name} {sides[name]}, laid out {side_of(design, ports[name])}" for name in sides
             if sides[name] and ports[name].status in ("PLACED", "FIXED")
             and side_of(design, ports[name]) != sides[name]]
    checklist.rule("pin sides as laid out", not moved, f"{len(moved)} pins on another edge{first(moved)}")
    for prefix, side in SIDES.items():
        group = [name for name in sides if name.startswith(prefix)]
        wrong = [f"{name} {sides[name]}" for name in group if sides[name] != side]
        checklist.rule(f"{prefix}* on the {side} edge", group and not wrong,
                       f"{len(group) - len(wrong)} of {len(group)}{first(wrong)}")
    wrong = [f"{name} on the {sides.get(name) or 'no'} edge" for name, side in DOMAIN_SIDES.items()
             if sides.get(name) != side]
    checklist.rule("clocks and resets beside their interface", not wrong,
                   f"{len(DOMAIN_SIDES) - len(wrong)} of {len(DOMAIN_SIDES)}{first(wrong)}")

    extents = {}
    for name in sides:
        if name.startswith("pl_"):
            plane = bit_index(name) // CELL_BITS if name.startswith("pl_cell") else bit_index(name)
            centre = (master.shapes[name][0][1] + master.shapes[name][0][3]) / 2
            low, high = extents.get(plane, (centre, centre))
            extents[plane] = (min(low, centre), max(high, centre))
    planes = sorted(extents)
    ordered = bool(planes) and planes == list(range(len(planes))) and \
        all(extents[p][1] < extents[p + 1][0] for p in planes[:-1])
    checklist.rule("plane order west to east", ordered,
                   "; ".join(f"plane {p} x {extents[p][0]:.1f} to {extents[p][1]:.1f} um" for p in planes)
                   or "no plane pins")

    high = sorted({box[0] for boxes in master.shapes.values() for box in boxes} & above)
    blocked = {}
    for layer, x1, y1, x2, y2 in master.obstructions:
        low = blocked.get(layer, (x1, y1, x2, y2))
        blocked[layer] = (min(low[0], x1), min(low[1], y1), max(low[2], x2), max(low[3], y2))
    open_layers = [layer for layer in allowed
                   if layer not in blocked or blocked[layer][0] > 1e-3 or blocked[layer][1] > 1e-3
                   or blocked[layer][2] < master.width - 1e-3 or blocked[layer][3] < master.height - 1e-3]
    high += sorted(set(blocked) & above)
    checklist.rule(f"obstructions up to {TOP_LAYER}", not open_layers and not high,
                   f"{', '.join(layer for layer in allowed if layer not in open_layers)} blocked over the outline; "
                   f"{len(open_layers)} routing layers up to {TOP_LAYER} open{first(open_layers)}, "
                   f"{len(high)} layers above it in use{first(high)}")


# timing model

class Tables:
    def __init__(self, library):
        self.templates = {group.name: group for group in library.children("lu_table_template")}

    @staticmethod
    def numbers(rows):
        return [[float(value) for value in row.split(",") if value.strip()] for row in rows]

    def value(self, table, at):
        # linear interpolation at the given value of each variable
        if table.name == "scalar":
            return float(table.complex["values"][0][0])
        template = self.templates.get(table.name)
        if template is None:
            raise InputError(f"table template {table.name} is not defined")
        axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            if variable not in at:
                raise InputError(f"template {template.name}: no value given for {variable}")
            index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            axes.append((self.numbers(index[0])[0], at[variable]))
        values = self.numbers(table.complex["values"][0])
        if len(axes) == 1:
            row = values[0] if len(values) == 1 else [row[0] for row in values]
            return interpolate(axes[0][0], row, axes[0][1])
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], column, axes[0][1])


def interpolate(points, values, x):
    if len(points) != len(values):
        raise InputError(f"table of {len(values)} values on an index of {len(points)}")
    if len(points) == 1:
        return values[0]
    for i in range(len(points) - 1):
        if x <= points[i + 1] or i == len(points) - 2:
            span = points[i + 1] - points[i]
            return values[i] + (values[i + 1] - values[i]) * (x - points[i]) / span
    return values[-1]


def limits_for(limits, kind, name, mode):
    for entry in limits.get("timing", {}).get(kind, []):
        if fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry
    raise InputError(f"the limits give no {kind} entry for {name} in mode {mode}")


def liberty_pins(cell):
    pins = {pin.name: pin for pin in cell.children("pin")}
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction", ""))
            pins[pin.name] = pin
    return pins


def driver_tables(paths, name):
    for path in paths:
        library = read_liberty(path)
        units = (library.attributes.get("time_unit"), library.complex.get("capacitive_load_unit", [[]])[0])
        if units[0] != "1ps" or [word.lower() for word in units[1]] != ["1", "ff"]:
            raise InputError(f"{path}: units {units}, expected ps and fF")
        for cell in library.children("cell"):
            if cell.name == name:
                outputs = [pin for pin in cell.children("pin") if pin.attributes.get("direction") == "output"]
                timings = [timing for pin in outputs for timing in pin.children("timing")]
                if len(timings) != 1:
                    raise InputError(f"{path}: {name} has {len(timings)} arcs, expected one")
                return Tables(library), {table.kind: table for table in timings[0].groups}
    raise InputError(f"no library among {', '.join(paths)} has the port driver {name}")


def read_config(path):
    """A sign-off configuration with the files that it includes, whose tables and lists add up."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for include in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(os.path.join(root, include)))
    return config


def merge(config, included):
    for key, value in included.items():
        if isinstance(value, dict) and isinstance(config.get(key), dict):
            merge(config[key], value)
        elif isinstance(value, list) and isinstance(config.get(key), list):
            config[key].extend(value)
        else:
            config.setdefault(key, value)


def check_liberty(checklist, arguments):
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    config = read_config(arguments.config)
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry.get("names", [])}
    port_entry = limits_for(config, "port", "*", "func")
    if "load_ff" not in port_entry or "driver" not in port_entry:
        raise InputError(f"{arguments.config}: no driver and load_ff for the ports")
    load = float(port_entry["load_ff"])
    driver_library, driver = driver_tables(arguments.driver_lib, port_entry["driver"])

    # The model's delay arcs carry no on-chip variation, which the chip's timer adds as it adds it to
    # every cell, while its checks already hold it. The derates are the constraints' own.
    derates = {}
    for _, line in sdc_statements(arguments.sdc):
        match = re.match(r"set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise InputError(f"{arguments.sdc}: no early and late derate for every cell and net")

    library = read_liberty(arguments.liberty)
    units = (library.attributes.get("time_unit"), library.complex.get("capacitive_load_unit", [[]])[0])
    checklist.rule("units", units[0] == "1ps" and [word.lower() for word in units[1]] == ["1", "ff"],
                   f"time {units[0]}, capacitance {' '.join(units[1])}")
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name != "rru":
        raise InputError(f"{arguments.liberty}: cells {[cell.name for cell in cells]}, expected rru alone")
    pins = liberty_pins(cells[0])
    tables = Tables(library)
    _, ports = design_ports(arguments.layout)
    checklist.note(f"{arguments.liberty}: library {library.name}, {len(pins)} pins; arcs read at a sharp clock "
                   f"edge, inputs driven by {port_entry['driver']}, outputs loaded with {load:g} fF, delays derated "
                   f"by {derates['early']:g} and {derates['late']:g}")

    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = [name for name in set(ports) & set(pins)
             if pins[name].attributes.get("direction", "").upper() != ports[name].direction]
    checklist.rule("pins", not missing and not extra and not wrong,
                   f"{len(pins)} pins, layout {len(ports)}; {len(missing)} missing{first(missing)}, {len(extra)} "
                   f"not in the layout{first(extra)}, {len(wrong)} of another direction{first(wrong)}")

    def arcs(pin, kind, clock=None):
        return [timing for timing in pin.children("timing") if timing.attributes.get("timing_type") == kind
                and (clock is None or timing.attributes.get("related_pin") == clock)]

    def values(timings, kinds, at):
        return [tables.value(table, at) for timing in timings for table in timing.groups if table.kind in kinds]

    # The timer adds only the driver's delay at the pin's load less its delay at no load, since the
    # input delay holds the rest, and derates that part as a net.
    def drive(edge, capacitance):
        at = {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
        unloaded = dict(at, total_output_net_capacitance=0.0)
        delay = driver_library.value(driver[f"cell_{edge}"], at)
        intrinsic = driver_library.value(driver[f"cell_{edge}"], unloaded)
        return delay - intrinsic, driver_library.value(driver[f"{edge}_transition"], at)

    sharp = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "total_output_net_capacitance": load}
    insertion = {}
    for clock in CLOCKS:
        entry = limits_for(limits, "clock", clock, "func")
        period = entry["period_ns"] * 1000
        pin = pins.get(clock)
        if pin is None:
            checklist.rule(f"{clock} pin", False, "not in the model")
            continue
        late = [value * derates["late"] for value in values(arcs(pin, "max_clock_tree_path"), ("cell_rise",), sharp)]
        early = [value * derates["early"] for value in values(arcs(pin, "min_clock_tree_path"), ("cell_rise",), sharp)]
        minimum = values(arcs(pin, "minimum_period"), ("rise_constraint",), sharp)
        if pin.attributes.get("clock") != "true" or not late or not early or not minimum \
                or not arcs(pin, "min_pulse_width"):
            checklist.rule(f"{clock} pin", False, "needs clock : true, clock tree paths, a minimum period "
                                                   "and a minimum pulse width")
            continue
        insertion[clock] = (min(early), max(late))
        checklist.rule(f"{clock} pin", max(minimum) <= period and max(late) <= INSERTION_LIMIT_PS,
                       f"insertion {min(early):.1f} to {max(late):.1f} ps (limit {INSERTION_LIMIT_PS:g}), "
                       f"minimum period {max(minimum):.1f} ps of {period:g}")

    arrivals = {}
    with open_text(arguments.arrivals) as handle:
        for row in csv.DictReader(handle):
            try:
                arrivals[row["clock"]] = (float(row["early_ps"]), float(row["late_ps"]))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{arguments.arrivals}: cannot read {row}")
    slacks = read_slacks(arguments.layout_slack) if arguments.layout_slack else {}

    # Budgets count from the mean clock arrival at the registers, which the model does not carry. It
    # is taken from the reference register that the constraints chose in the session that wrote the
    # model, so the margins below mirror the sign-off run's port timing, without its credit for the
    # clock path that a port register shares with the reference.
    for prefix, clock in PORT_CLOCKS.items():
        if clock not in insertion:
            continue
        if clock not in arrivals:
            raise InputError(f"{arguments.arrivals}: no reference arrival of {clock}")
        entry = limits_for(limits, "clock", clock, "func")
        period = entry["period_ns"] * 1000
        hold_uncertainty, setup_uncertainty = (value * 1000 for value in entry["uncertainty_ns"])
        early, late = arrivals[clock]
        for direction in ("input", "output"):
            group = sorted(name for name, pin in pins.items() if name.startswith(prefix)
                           and pin.attributes.get("direction") == direction)
            if not group:
                continue
            budget = limits_for(limits, "port", group[0], "func")[f"{direction}_ns"]
            low, high = budget[0] * 1000, budget[1] * 1000
            gaps = []
            foreign = []
            margins = {}
            skipped = []
            for name in group:
                pin = pins[name]
                timings = [timing for timing in pin.children("timing")
                           if not timing.attributes.get("timing_type", "").endswith("clock_tree_path")]
                foreign += [f"{name} to {timing.attributes.get('related_pin')}" for timing in timings
                            if timing.attributes.get("related_pin") != clock]
                if direction == "input":
                    setups = arcs(pin, "setup_rising", clock)
                    holds = arcs(pin, "hold_rising", clock)
                    if not setups and not holds and name in unread:
                        skipped.append(name)
                        continue
                    if not setups or not holds:
                        gaps.append(name)
                        continue
                    setup = hold = None
                    for edge in ("rise", "fall"):
                        capacitance = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes["capacitance"]))
                        # the timer loads the driver with the top of the pin's range for setup, the bottom for hold
                        extent = [float(value) for value in
                                  pin.complex.get(f"{edge}_capacitance_range", [[capacitance]])[0]]
                        delay, slew = drive(edge, max(extent))
                        data = {"related_pin_transition": 0.0, "constrained_pin_transition": slew}
                        required = max(values(setups, (f"{edge}_constraint",), data))
                        edge_setup = period - setup_uncertainty - (high + late + delay * derates["late"] + required)
                        delay, slew = drive(edge, min(extent))
                        data = {"related_pin_transition": 0.0, "constrained_pin_transition": slew}
                        held = max(values(holds, (f"{edge}_constraint",), data))
                        edge_hold = low + early + delay * derates["early"] - (held + hold_uncertainty)
                        setup = edge_setup if setup is None else min(setup, edge_setup)
                        hold = edge_hold if hold is None else min(hold, edge_hold)
                else:
                    # the tables count the pin's own capacitance into the load
                    own = float(pin.attributes.get("capacitance", 0.0))
                    at = dict(sharp, total_output_net_capacitance=own + load)
                    delays = values(arcs(pin, "rising_edge", clock), ("cell_rise", "cell_fall"), at)
                    if not delays:
                        gaps.append(name)
                        continue
                    setup = period - setup_uncertainty + early - (max(delays) * derates["late"] + high)
                    hold = min(delays) * derates["early"] - (late + hold_uncertainty - low)
                margins[name] = (setup, hold)
            label = f"{prefix}* {direction}s"
            if skipped:
                checklist.note(f"{label}: {len(skipped)} unread inputs without arcs ({', '.join(skipped[:4])})")
            kinds = "setup and hold arcs" if direction == "input" else "clock-to-output arcs"
            checklist.rule(f"{label} on {clock}", not gaps and not foreign and margins,
                           f"{len(margins)} of {len(group)} with {kinds}; {len(gaps)} without{first(gaps)}, "
                           f"{len(foreign)} arcs to another clock{first(foreign)}")
            if not margins:
                continue
            setup = min((value[0], name) for name, value in margins.items())
            hold = min((value[1], name) for name, value in margins.items())
            side = "in" if direction == "input" else "out"
            checklist.rule(f"{label} budget", setup[0] >= 0 and hold[0] >= 0,
                           f"{side} {low:g} to {high:g} ps of {period:g}: setup margin {setup[0]:.1f} ps at "
                           f"{setup[1]}, hold margin {hold[0]:.1f} ps at {hold[1]}")
            compared = [(abs(margins[name][index] - slacks[name][index]), name, side)
                        for name in margins if name in slacks
                        for index, side in enumerate(("setup", "hold")) if finite(slacks[name][index])]
            if compared:
                gap, name, side = max(compared)
                checklist.note(f"{label}: the layout's port slack differs from these margins by {gap:.1f} ps at "
                               f"most ({name} {side})")


# hand-off constraints

def sdc_statements(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\r?\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def without_quoted(line):
    return re.sub(r'\{[^{}]*\}|"[^"]*"', "{}", line)


def check_sdc(checklist, arguments):
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    for path in arguments.sdc:
        match = re.match(r"rru_(\w+?)_(ss|tt|ff)\.sdc$", os.path.basename(path))
        if not match:
            raise InputError(f"{path}: the name must be rru_MODE_CORNER.sdc")
        mode, corner = match.groups()
        label = f"{mode} {corner.upper()}"
        commands = set()
        foreign = []
        paths = []
        variables = []
        periods = {}
        case = {}
        references = 0
        count = 0
        for number, line in sdc_statements(path):
            count += 1
            bare = without_quoted(line)
            command = bare.split()[0]
            commands.add(command)
            nested = re.findall(r"\[\s*(\S+)", bare)
            foreign += [f"{number}: {word}" for word in [command] if word not in SDC_COMMANDS]
            foreign += [f"{number}: {word}" for word in nested if word not in SDC_QUERIES]
            if "$" in bare:
                variables.append(f"{number}: {line[:60]}")
            for token in re.split(r"[\s{}\[\]\"]+", line):
                if token.startswith(("/", "~")) or "../" in token or token.endswith(FILE_SUFFIXES):
                    paths.append(f"{number}: {token}")
            if "-reference_pin" in bare:
                references += 1
            if command == "create_clock":
                name = re.search(r"-name\s+(\S+)", line)
                period = re.search(r"-period\s+([-0-9.]+)", line)
                if name and period:
                    periods[name.group(1)] = float(period.group(1))
            if command == "set_case_analysis":
                words = line.split()
                case[words[-1].strip("{}[]")] = words[1]
        if count == 0:
            raise InputError(f"{path}: no constraints")
        checklist.rule(f"{label} names no file", not paths, f"{len(paths)} paths or file names{first(paths)}")
        checklist.rule(f"{label} SDC commands only", not foreign and not variables,
                       f"{count} statements of {len(commands)} commands; {len(foreign)} other commands"
                       f"{first(foreign)}, {len(variables)} Tcl variables{first(variables)}")
        checklist.rule(f"{label} delays as numbers", references == 0,
                       f"{references} port delays still count from a reference pin")
        expected = {}
        for clock in CLOCKS:
            expected[clock] = limits_for(limits, "clock", clock, mode)["period_ns"] * 1000
        wrong = [f"{clock} {periods.get(clock)} ps" for clock in CLOCKS
                 if periods.get(clock) is None or abs(periods[clock] - expected[clock]) > 0.01]
        enable = case.get("scan_en")
        checklist.rule(f"{label} mode", not wrong and enable == ("1" if mode == "shift" else "0"),
                       f"periods {', '.join(f'{c} {periods.get(c, 0):g}' for c in CLOCKS)} ps, "
                       f"scan_en held at {enable}{first(wrong)}")


def read_slacks(path):
    slacks = {}
    with open_text(path) as handle:
        for row in csv.DictReader(handle):
            try:
                slacks[row["port"]] = (float(row["setup_ps"]), float(row["hold_ps"]))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path}: cannot read {row}")
    if not slacks:
        raise InputError(f"{path}: no ports")
    return slacks


def finite(value):
    return abs(value) < 1e20


def check_timing(checklist, arguments):
    for folder in arguments.readback:
        name = os.path.basename(folder.rstrip("/"))
        match = re.match(r"(\w+)_(ss|tt|ff)$", name)
        if not match:
            raise InputError(f"{folder}: the folder must be named MODE_CORNER")
        mode, corner = match.groups()
        label = f"{mode} {corner.upper()}"
        summary = {}
        with open_text(os.path.join(folder, "summary.txt")) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                summary.setdefault(key, []).append(value)
        if "done" not in summary:
            raise InputError(f"{folder}: the timer session did not finish")
        with open_text(os.path.join(folder, "session.log")) as handle:
            log = handle.read()
        if "VIEWS SDC BEGIN" not in log or "VIEWS SDC END" not in log:
            raise InputError(f"{folder}/session.log: the constraints were not read")
        reading = log.split("VIEWS SDC BEGIN", 1)[1].split("VIEWS SDC END", 1)[0]
        messages = [line.strip() for line in reading.splitlines()
                    if re.search(r"warning|error", line, re.I)]
        checklist.rule(f"{label} reads cleanly", not messages,
                       f"{len(messages)} messages while the constraints were read{first(messages)}")
        unannotated = int(summary["unannotated"][0])
        checklist.rule(f"{label} parasitics", unannotated == 0,
                       f"{unannotated} loaded nets without parasitics{first(summary.get('unannotated_driver', []))}, "
                       f"{summary['unloaded'][0]} drivers without a load")

        reference = read_slacks(os.path.join(arguments.work, f"ports_{mode}_{corner.upper()}.csv"))
        handed = read_slacks(os.path.join(folder, "ports.csv"))
        spread = 0.0
        with open_text(os.path.join(arguments.work, f"references_{mode}_{corner.upper()}.csv")) as handle:
            for row in csv.DictReader(handle):
                spread = max(spread, float(row["late_ps"]) - float(row["early_ps"]))
        different = []
        better = []
        losses = []
        for port in sorted(set(reference) | set(handed)):
            before = reference.get(port)
            after = handed.get(port)
            if before is None or after is None:
                different.append(port)
                continue
            for side, old, new in zip(("setup", "hold"), before, after):
                if finite(old) != finite(new):
                    different.append(f"{port} {side}")
                elif finite(old):
                    if new > old + 0.01:
                        better.append(f"{port} {side} {old:.1f} to {new:.1f} ps")
                    losses.append((old - new, f"{port} {side}"))
        timed = sum(1 for values in handed.values() for value in values if finite(value))
        checklist.rule(f"{label} same ports timed", not different,
                       f"{timed} port checks timed; {len(different)} timed in only one of the two{first(different)}")
        checklist.rule(f"{label} never easier", not better,
                       f"{len(better)} port checks with more slack than signed off{first(better)}")
        worst = max(losses) if losses else (0.0, "none")
        checklist.rule(f"{label} loss within the clock spread", worst[0] <= spread + 0.01,
                       f"largest loss {worst[0]:.1f} ps at {worst[1]} (early to late spread of the reference "
                       f"registers {spread:.1f} ps)")
        for side, index in (("setup", 0), ("hold", 1)):
            values = [(values[index], port) for port, values in handed.items() if finite(values[index])]
            if values:
                slack, port = min(values)
                checklist.note(f"{label}: worst {side} slack at a port {slack:.1f} ps ({port})")


# netlist, parasitics and GDS

def check_files(checklist, arguments):
    design, ports = design_ports(arguments.layout)

    netlist = Netlist(arguments.netlist, "rru")
    bits = {}
    for direction, name, width in netlist.ports:
        for index in range(width):
            bits[f"{name}[{index}]" if width > 1 or f"{name}[0]" in ports else name] = direction.upper()
    bits = {name: direction for name, direction in bits.items() if name not in ("VDD", "VSS")}
    missing = sorted(set(ports) - set(bits))
    extra = sorted(set(bits) - set(ports))
    wrong = sorted(name for name in set(bits) & set(ports) if bits[name] != ports[name].direction)
    checklist.rule("netlist ports", not missing and not extra and not wrong,
                   f"{len(bits)} port bits and {len(netlist.instances)} instances; {len(missing)} missing"
                   f"{first(missing)}, {len(extra)} not in the layout{first(extra)}, {len(wrong)} of another "
                   f"direction{first(wrong)}")

    digests = {}
    for path in arguments.spef:
        header = {}
        names = {}
        listed = set()
        section = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    section = None
                    continue
                key = words[0]
                if key == "*D_NET":
                    break
                if key in ("*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
                    header[key] = " ".join(words[1:]).strip('"')
                elif key in ("*NAME_MAP", "*PORTS"):
                    section = key
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[key] = words[1]
                elif section == "*PORTS":
                    listed.add(names.get(key, key).replace("\\", ""))
        digest = hashlib.sha256()
        nets = 0
        with open(path, "rb") as handle:
            tail = b""
            while True:
                chunk = handle.read(1 << 22)
                if not chunk:
                    break
                digest.update(chunk)
                nets += (tail + chunk).count(b"\n*D_NET ") - tail.count(b"\n*D_NET ")
                tail = chunk[-16:]
        digests[path] = digest.hexdigest()
        missing = sorted(set(ports) - listed)
        checklist.rule(os.path.basename(path), header.get("*DESIGN") == "rru" and nets > 0 and not missing
                       and all(key in header for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT")),
                       f"design {header.get('*DESIGN')}, {nets} nets, {len(listed)} ports listed, {len(missing)} "
                       f"ports missing{first(missing)}, units {header.get('*T_UNIT')}, {header.get('*C_UNIT')}, "
                       f"{header.get('*R_UNIT')}")
    if len(digests) > 1 and len(set(digests.values())) == 1:
        checklist.note(f"the {len(digests)} parasitics files are one extraction, since the PDK has one set of "
                       f"extraction rules")

    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the klayout Python module is not installed, so the GDS cannot be read")
    if not os.path.isfile(arguments.gds):
        raise InputError(f"missing file: {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_ghost_cell())
    abstract = Library()
    abstract.read(arguments.lef)
    master = abstract.masters.get("rru")
    size = (master.width, master.height) if master else (0, 0)
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    high = []
    for info in layout.layer_infos():
        if info.layer in GDS_ABOVE_TOP:
            index = layout.layer(info)
            if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
                high.append(f"{GDS_ABOVE_TOP[info.layer]} ({info.layer}/{info.datatype})")
    outline = box is not None and box.left >= -1e-3 and box.bottom >= -1e-3 and \
        box.right <= size[0] + 1e-3 and box.top <= size[1] + 1e-3
    # the PDK's SRAM macros have an abstract and no layout, so the merge leaves them as references
    unknown = [name for name in ghosts + empty if not name.startswith("fake")]
    checklist.rule("GDS", tops == ["rru"] and not unknown and outline and not high,
                   f"top cells {', '.join(tops)}, {layout.cells()} cells, {len(unknown)} besides the SRAM macros "
                   f"without a layout{first(unknown)}, extent {box.width() if box else 0:.2f} x "
                   f"{box.height() if box else 0:.2f} um within the abstract's {size[0]:g} x {size[1]:g}, "
                   f"{len(high)} layers above {TOP_LAYER} in use{first(high)}")
    if ghosts or empty:
        checklist.note(f"macros without a layout: {', '.join(sorted(ghosts + empty))}")


def main(checklist):
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--def", dest="layout", required=True)
    liberty = views.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--def", dest="layout", required=True)
    liberty.add_argument("--limits", required=True)
    liberty.add_argument("--config", required=True)
    liberty.add_argument("--arrivals", required=True, help="reference clock arrivals of the model's session")
    liberty.add_argument("--driver-lib", nargs="+", required=True, help="the libraries that hold the port driver")
    liberty.add_argument("--layout-slack", help="the port slack of the layout, to compare against")
    liberty.add_argument("--sdc", required=True, help="the functional constraints at this corner, for the derates")
    sdc = views.add_parser("sdc")
    sdc.add_argument("--sdc", nargs="+", required=True)
    sdc.add_argument("--limits", required=True)
    timing = views.add_parser("timing")
    timing.add_argument("--readback", nargs="+", required=True, help="one folder a session, named MODE_CORNER")
    timing.add_argument("--work", required=True, help="the view sessions' record of the signed-off timing")
    files = views.add_parser("files")
    files.add_argument("--def", dest="layout", required=True)
    files.add_argument("--netlist", required=True)
    files.add_argument("--spef", nargs="+", required=True)
    files.add_argument("--gds", required=True)
    files.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    checklist.name = f"views {arguments.view}"
    {"lef": check_lef, "liberty": check_liberty, "sdc": check_sdc, "timing": check_timing,
     "files": check_files}[arguments.view](checklist, arguments)


if __name__ == "__main__":
    run("views", main)
