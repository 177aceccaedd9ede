#!/usr/bin/env python3

import argparse
import re

from checklist import run
from readers import InputError, Design, Netlist, flow_settings, read_chains, read_library

ASPECT = (3.6, 4.4)
UTILIZATION = 62.0
SETTING_TOLERANCE = 0.5
STARTING_TOLERANCE = 1.0
STARTING_KEY = "floorplan-starting-utilization"
# rows and sites round the core down, and placement repair and the scan swap add cells
PLACED_BELOW = 3.0
PLACED_ABOVE = 10.0
ORIENTATIONS = {"N", "FN"}
TOP_LAYER = "M7"
CELL_BITS = 296
CHAINS = 16
CLOCKS = ("core_clk", "fab_clk", "mgmt_clk")
SIDES = {"pl_": "north", "eg_": "south", "cfg_": "west"}
DOMAIN_SIDES = {"fab_clk": "north", "fab_rst_n": "north", "core_clk": "south", "core_rst_n": "south",
                "mgmt_clk": "west", "mgmt_rst_n": "west"}
EDGE_TOLERANCE_UM = 1.0


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pending_row(path, key):
    if not path:
        return None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split(None, 1)
        if words and words[0] == key:
            text = words[1] if len(words) > 1 else "no reason given"
            return text if len(text) <= 80 else text[:77] + "..."
    return None


def scan_twin(master, library):
    twin = re.sub(r"^DFFHQN", "SDFH", master)
    return twin if twin != master and twin in library.masters else master


def check_starting(checklist, netlist, library, core_area, pending):
    # The synthesized netlist in the fixed outline, before repair and the clock tree add cells. Flops
    # count at their scan twin's size, since the swap follows the floorplan.
    cell_area = 0.0
    unknown = sorted({master for master in netlist.instances.values() if master not in library.masters})
    if unknown:
        raise InputError(f"{netlist.path}: no LEF macro for {', '.join(unknown[:4])}")
    for master in netlist.instances.values():
        cell_area += library.master(scan_twin(master, library)).area
    starting = 100.0 * cell_area / core_area
    checklist.listed_rule("starting utilization", abs(starting - UTILIZATION) <= STARTING_TOLERANCE,
                          f"{starting:.1f}% ({len(netlist.instances)} synthesized cells and macros, {cell_area:.0f} "
                          f"of {core_area:.0f} um2 core; target {UTILIZATION:g} +/- {STARTING_TOLERANCE:g})",
                          pending_row(pending, STARTING_KEY))


def check_outline(checklist, design, library, settings):
    die = design.die
    width = design.microns(die[2] - die[0])
    height = design.microns(die[3] - die[1])
    aspect = width / height
    checklist.rule("outline aspect", ASPECT[0] <= aspect <= ASPECT[1],
                   f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1 (target {ASPECT[0]} to {ASPECT[1]})")

    setting = settings.get("CORE_UTILIZATION", "")
    if setting:
        value = float(setting)
        checklist.rule("utilization setting", abs(value - UTILIZATION) <= SETTING_TOLERANCE,
                       f"CORE_UTILIZATION {value:g}% (target {UTILIZATION:g} +/- {SETTING_TOLERANCE:g})")
    else:
        checklist.note("CORE_UTILIZATION is not set, so only the placed figure is judged")

    core = design.core(library)
    core_area = design.microns(core[2] - core[0]) * design.microns(core[3] - core[1])
    cell_area = 0.0
    for component in design.components.values():
        master = library.master(component.master)
        if not master.is_physical:
            cell_area += master.area
    placed = 100.0 * cell_area / core_area
    low, high = UTILIZATION - PLACED_BELOW, UTILIZATION + PLACED_ABOVE
    checklist.rule("placed utilization", low <= placed <= high,
                   f"{placed:.1f}% ({cell_area:.0f} of {core_area:.0f} um2 core, "
                   f"cells and macros without taps or fill; allowed {low:g} to {high:g})")
    return core, core_area


def expected_macros(planes):
    banks = planes + 2
    return {"fakeram7_256x256": banks, "fakeram7_256x32": banks + 2, "fakeregfile_32x46": planes}


def check_macros(checklist, design, library, settings, core, planes):
    expected = expected_macros(planes)
    macros = [c for c in design.components.values() if library.master(c.master).is_block]
    counts = {}
    for macro in macros:
        counts[macro.master] = counts.get(macro.master, 0) + 1
    text = ", ".join(f"{counts.get(name, 0)} {name}" for name in expected)
    extra = sorted(set(counts) - set(expected))
    if extra:
        text += ", unexpected: " + ", ".join(f"{counts[name]} {name}" for name in extra)
    checklist.rule("macro count", counts == expected, f"{len(macros)} macros ({text})")

    unplaced = [m.name for m in macros if m.status not in ("PLACED", "FIXED")]
    checklist.rule("macros placed", not unplaced,
                   f"{len(unplaced)} unplaced" + (f" ({', '.join(unplaced[:4])})" if unplaced else ""))

    wrong = [f"{m.name} {m.orient}" for m in macros if m.orient not in ORIENTATIONS]
    checklist.rule("macro orientation", not wrong,
                   f"{len(macros) - len(wrong)} of {len(macros)} in N or FN"
                   + (f"; {', '.join(wrong[:4])}" if wrong else ""))

    boxes = {m.name: design.box(m, library) for m in macros}
    outside = [name for name, box in boxes.items() if not inside(box, core)]
    checklist.rule("macros inside core", not outside,
                   f"{len(outside)} outside" + (f" ({', '.join(outside[:4])})" if outside else ""))

    names = sorted(boxes)
    pairs = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    checklist.rule("macro overlap", not pairs,
                   f"{len(pairs)} overlapping pairs" + (f" ({pairs[0][0]} and {pairs[0][1]})" if pairs else ""))

    halo_setting = settings.get("MACRO_PLACE_HALO", "").split()
    if len(halo_setting) != 2:
        raise InputError(f"MACRO_PLACE_HALO is '{settings.get('MACRO_PLACE_HALO', '')}', not 'x y'")
    halo_x = round(float(halo_setting[0]) * design.units)
    halo_y = round(float(halo_setting[1]) * design.units)
    zones = {name: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for name, b in boxes.items()}
    intruders = []
    for component in design.components.values():
        master = library.master(component.master)
        if master.is_block or master.is_physical or component.status == "UNPLACED":
            continue
        box = design.box(component, library)
        for name, zone in zones.items():
            if overlap(box, zone):
                intruders.append((component.name, name))
    blocked = len(design.placement_blockages) + sum(1 for m in macros if m.halo)
    checklist.rule("macro keep-out", not intruders,
                   f"{len(intruders)} standard cells within {halo_setting[0]} x {halo_setting[1]} um "
                   f"of a macro ({blocked} blockages or instance halos in the layout)"
                   + (f"; first {intruders[0][0]} beside {intruders[0][1]}" if intruders else ""))


def side_of(design, pin):
    tolerance = EDGE_TOLERANCE_UM * design.units
    die = design.die
    sides = []
    if abs(pin.y - die[3]) <= tolerance:
        sides.append("north")
    if abs(pin.y - die[1]) <= tolerance:
        sides.append("south")
    if abs(pin.x - die[0]) <= tolerance:
        sides.append("west")
    if abs(pin.x - die[2]) <= tolerance:
        sides.append("east")
    return sides[0] if len(sides) == 1 else None


def check_pins(checklist, design, library):
    signal_pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    if not signal_pins:
        raise InputError(f"{design.path}: no signal pins")
    unplaced = [name for name, pin in signal_pins.items() if pin.status not in ("PLACED", "FIXED")]
    checklist.rule("pins placed", not unplaced,
                   f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)} placed"
                   + (f"; first unplaced {unplaced[0]}" if unplaced else ""))
    sides = {name: side_of(design, pin) for name, pin in signal_pins.items() if name not in unplaced}
    off_edge = [name for name, side in sides.items() if side is None]
    checklist.rule("pins on the edge", not off_edge,
                   f"{len(off_edge)} pins not on one die edge" + (f" ({', '.join(off_edge[:4])})" if off_edge else ""))

    for prefix, side in SIDES.items():
        group = [name for name in sides if name.startswith(prefix)]
        wrong = [name for name in group if sides[name] != side]
        checklist.rule(f"{prefix}* on the {side} edge", group and not wrong,
                       f"{len(group) - len(wrong)} of {len(group)}"
                       + (f"; {wrong[0]} is on the {sides[wrong[0]]} edge" if wrong else ""))

    planes = sorted(bit_index(name) for name in sides if name.startswith("pl_valid"))
    extents = {}
    for name in sides:
        if not name.startswith("pl_"):
            continue
        plane = bit_index(name) // CELL_BITS if name.startswith("pl_cell") else bit_index(name)
        x = design.microns(design.pins[name].x)
        low, high = extents.get(plane, (x, x))
        extents[plane] = (min(low, x), max(high, x))
    ordered = planes == list(range(len(planes))) and len(planes) > 0 and sorted(extents) == planes
    if ordered:
        ordered = all(extents[p][1] < extents[p + 1][0] for p in planes[:-1])
    checklist.rule("plane order west to east", ordered,
                   "; ".join(f"plane {p} x {extents[p][0]:.1f} to {extents[p][1]:.1f} um" for p in sorted(extents))
                   or "no plane pins")

    # each clock and its reset enter beside the interface of their domain
    wrong = []
    for name, side in DOMAIN_SIDES.items():
        if sides.get(name) != side:
            wrong.append(f"{name} on the {sides.get(name) or 'no'} edge")
    checklist.rule("clocks and resets beside their interface", not wrong,
                   f"{len(DOMAIN_SIDES) - len(wrong)} of {len(DOMAIN_SIDES)}" + (f"; {', '.join(wrong)}" if wrong else ""))
    scan = sorted({sides[name] for name in sides if name.startswith("scan_")})
    checklist.note(f"scan pins on the {' and '.join(scan) or 'no'} edge")

    top = library.layer_index(TOP_LAYER)
    high = [f"{name} on {layer}" for name, pin in signal_pins.items() for layer in pin.layers
            if layer in library.routing_layers and library.layer_index(layer) > top]
    checklist.rule(f"pin layers up to {TOP_LAYER}", not high,
                   f"{len(high)} pins above {TOP_LAYER}" + (f" ({', '.join(high[:4])})" if high else ""))


def check_layers(checklist, design, library, settings):
    top = library.layer_index(TOP_LAYER)
    setting = settings.get("MAX_ROUTING_LAYER", "")
    checklist.rule("MAX_ROUTING_LAYER", setting == TOP_LAYER, f"{setting or 'not set'} (target {TOP_LAYER})")

    above = set(library.routing_layers[top + 1:])
    named = [f"{name} = {value}" for name, value in settings.items()
             if above & set(re.split(r"[\s,{}]+", value))]
    checklist.rule(f"settings up to {TOP_LAYER}", not named,
                   f"{len(named)} settings name a layer above {TOP_LAYER}" + (f" ({named[0]})" if named else ""))

    signal = [f"{net.name} on {', '.join(sorted(net.layers & above))}"
              for net in design.nets.values() if net.layers & above]
    special = [f"{name} on {', '.join(sorted(layers & above))}"
               for name, layers in design.special_layers.items() if layers & above]
    routed = sum(1 for net in design.nets.values() if net.layers)
    checklist.rule(f"wiring up to {TOP_LAYER}", not signal and not special,
                   f"{routed} routed signal nets, {len(signal)} signal and {len(special)} supply nets above {TOP_LAYER}"
                   + (f" ({(signal + special)[0]})" if signal or special else ""))


class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.driver = {}
        for net in design.nets.values():
            for instance, pin in net.connections:
                self.net_of[(instance, pin)] = net.name
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise InputError(f"net {net.name} names a missing instance {instance}")
                direction = library.master(component.master).pins.get(pin, ["", ""])[0]
                if direction == "OUTPUT":
                    self.driver[net.name] = (instance, pin)

    def source(self, instance, pin):
        return self.net_source(self.net_of.get((instance, pin)))

    def net_source(self, net):
        # back through buffers, inverters and clock gates to a port or a cell output
        for _ in range(200):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.library.master(self.design.components[driver[0]].master)
            inputs = master.inputs()
            if "GCLK" in master.pins and "CLK" in master.pins:
                net = self.net_of.get((driver[0], "CLK"))
            elif len(inputs) == 1 and len(master.outputs()) == 1:
                net = self.net_of.get((driver[0], inputs[0]))
            else:
                return driver
        return None


def check_scan(checklist, design, library, chains_path):
    for base in ("scan_in", "scan_out"):
        ports = sorted(bit_index(name) for name in design.pins if name.startswith(base + "["))
        checklist.rule(f"{base} ports", ports == list(range(CHAINS)), f"{len(ports)} ports (target {CHAINS})")

    if chains_path is None:
        raise InputError("no chain listing given, so the chains cannot be checked")
    chains = read_chains(chains_path, CLOCKS)
    checklist.rule("chain count", sorted(chains) == list(range(CHAINS)),
                   f"{len(chains)} chains listed (target {CHAINS})")
    connectivity = Connectivity(design, library)

    listed = {cell for chain in chains.values() for cell in chain["cells"]}
    broken = []
    mixed = []
    for index, chain in sorted(chains.items()):
        previous = ("PIN", f"scan_in[{index}]")
        for instance in chain["cells"] + [None]:
            if instance is None:
                source = connectivity.net_source(connectivity.net_of.get(("PIN", f"scan_out[{index}]")))
                place = f"scan_out[{index}]"
            else:
                component = design.components.get(instance)
                if component is None:
                    broken.append(f"chain {index}: {instance} is not in the layout")
                    break
                if "SI" not in library.master(component.master).pins:
                    broken.append(f"chain {index}: {instance} ({component.master}) has no scan input")
                    break
                source = connectivity.source(instance, "SI")
                place = f"{instance}/SI"
                clock = connectivity.source(instance, "CLK")
                if clock != ("PIN", chain["clock"]):
                    mixed.append(f"chain {index}: {instance} is clocked from {clock}, not {chain['clock']}")
            if source is None or source[0] != previous[0] or (source[0] == "PIN" and source != previous):
                expected = previous[1] if previous[0] == "PIN" else previous[0]
                broken.append(f"chain {index}: {place} is driven by {source}, not by {expected}")
                break
            previous = (instance, None)
    lengths = [len(chain["cells"]) for chain in chains.values()]
    checklist.rule("chains stitched", not broken,
                   f"{len(broken)} broken, lengths {min(lengths)} to {max(lengths)}"
                   + (f"; {broken[0]}" if broken else ""))
    checklist.rule("one clock per chain", not mixed,
                   f"{len(mixed)} flops off their chain's clock" + (f"; {mixed[0]}" if mixed else ""))

    loose = [c.name for c in design.components.values()
             if "SI" in library.master(c.master).pins and c.name not in listed]
    checklist.rule("scan flops on a chain", not loose,
                   f"{len(loose)} scan flops outside the listing" + (f" (first {loose[0]})" if loose else ""))


def main(checklist):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform-config")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--planes", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    library = read_library(arguments.lef)
    settings = flow_settings(arguments.config, arguments.platform_config)
    design = Design(arguments.layout, library)
    checklist.note(f"{design.path}: {len(design.components)} instances, {len(design.pins)} pins, "
                   f"{len(design.nets)} nets")

    core, core_area = check_outline(checklist, design, library, settings)
    check_starting(checklist, Netlist(arguments.netlist, "rru"), library, core_area, arguments.pending)
    check_macros(checklist, design, library, settings, core, arguments.planes)
    check_pins(checklist, design, library)
    check_layers(checklist, design, library, settings)
    check_scan(checklist, design, library, arguments.chains)


if __name__ == "__main__":
    run("floorplan", main)
