import gzip
import os
import re
import subprocess


class InputError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file: {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


# lef

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}
        self.shapes = {}
        self.obstructions = []

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind is not None and self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        # taps, fillers, decaps and end caps carry no logic
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or \
            (self.kind or "").startswith("ENDCAP")

    def inputs(self):
        return [p for p, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [p for p, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.routing_layers = []
        self.via_layers = {}

    def read(self, path):
        with open_text(path) as handle:
            lines = list(handle)
        block = []
        master = None
        pin = None
        layer = None
        quoted = False
        for number, raw in enumerate(lines, 1):
            # multi-line property strings hold rule text that is not LEF syntax
            if raw.count('"') % 2:
                quoted = not quoted
                continue
            if quoted:
                continue
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0]
            if key == "END":
                if not block:
                    if len(words) > 1 and words[1] == "LIBRARY":
                        break
                    raise InputError(f"{path}:{number}: END without a block")
                kind, name = block.pop()
                if kind == "MACRO":
                    master = None
                elif kind == "PIN":
                    pin = None
                continue
            if not block:
                if key in ("MACRO", "LAYER", "VIA", "SITE", "VIARULE", "PROPERTYDEFINITIONS",
                           "SPACING", "UNITS", "NONDEFAULTRULE"):
                    name = words[1] if len(words) > 1 else ""
                    block.append((key, name))
                    if key == "MACRO":
                        master = Master(name)
                        self.masters[name] = master
                    elif key == "SITE":
                        self.sites[name] = None
                    elif key == "VIA":
                        self.via_layers[name] = set()
                continue
            kind, name = block[-1]
            if kind == "LAYER" and len(block) == 1 and key == "TYPE" and words[1] == "ROUTING":
                if name not in self.routing_layers:
                    self.routing_layers.append(name)
            elif kind == "VIA" and key == "LAYER":
                self.via_layers[name].add(words[1])
            elif kind == "SITE" and key == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
            elif kind == "MACRO":
                if key == "CLASS":
                    master.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INOUT", "SIGNAL"]
                    block.append(("PIN", pin))
                elif key in ("OBS", "PORT"):
                    block.append((key, ""))
            elif kind == "PIN":
                if key == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif key == "USE":
                    master.pins[pin][1] = words[1]
                elif key == "PORT":
                    block.append(("PORT", ""))
            elif kind in ("PORT", "OBS") and master is not None:
                # shapes of pins and obstructions, each as its layer and bounding box
                if key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    values = [w for w in words[1:] if w != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        xs = [float(v) for v in values[0::2]]
                        ys = [float(v) for v in values[1::2]]
                    except ValueError:
                        raise InputError(f"{path}:{number}: cannot read '{line}'")
                    if len(xs) < 2 or len(xs) != len(ys):
                        raise InputError(f"{path}:{number}: cannot read '{line}'")
                    box = (layer, min(xs), min(ys), max(xs), max(ys))
                    if kind == "PORT":
                        master.shapes.setdefault(pin, []).append(box)
                    else:
                        master.obstructions.append(box)
            elif key in ("PORT", "OBS") and kind in ("PIN", "MACRO"):
                block.append((key, ""))
        if block:
            open_blocks = ", ".join(f"{k} {n}" for k, n in block)
            raise InputError(f"{path}: unterminated {open_blocks}")

    def master(self, name):
        if name not in self.masters:
            raise InputError(f"no LEF view of cell {name}")
        return self.masters[name]

    def layer_index(self, layer):
        if layer not in self.routing_layers:
            raise InputError(f"unknown routing layer {layer}")
        return self.routing_layers.index(layer)


def read_library(paths):
    library = Library()
    if not paths:
        raise InputError("no LEF files given")
    for path in paths:
        library.read(path)
    return library


# def

def statements(path):
    current = []
    start = 0
    with open_text(path) as handle:
        for number, raw in enumerate(handle, 1):
            if "#" in raw and '"' not in raw:
                raw = raw.split("#", 1)[0]
            for token in raw.split():
                if not current:
                    start = number
                if token == ";":
                    yield start, current
                    current = []
                    continue
                if token.endswith(";") and not token.startswith('"'):
                    current.append(token[:-1])
                    yield start, current
                    current = []
                    continue
                current.append(token)
                if current[0] == "END" and len(current) == 2:
                    yield start, current
                    current = []
    if current:
        raise InputError(f"{path}:{start}: statement not ended by ';'")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None


class Pin:
    __slots__ = ("name", "net", "direction", "use", "layers", "status", "x", "y")

    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.layers = set()
        self.status = "UNPLACED"
        self.x = self.y = None


class Net:
    __slots__ = ("name", "connections", "layers", "use")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.layers = set()
        self.use = "SIGNAL"


def points(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError("point expected")
    return (tokens[index + 1], tokens[index + 2]), index + 4


class Design:
    def __init__(self, path, library=None, want_nets=True):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.via_layers = dict(library.via_layers) if library else {}
        self.placement_blockages = []
        self.want_nets = want_nets
        self.read()

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def read(self):
        section = None
        skipped = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                   "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "EXTENSION")
        for number, words in statements(self.path):
            if not words:
                continue
            key = words[0]
            if key == "END":
                if words[1] == "DESIGN":
                    section = "DONE"
                    break
                if words[1] != section:
                    self.fail(number, f"END {words[1]} inside {section}")
                section = None
                continue
            if section in skipped:
                continue
            try:
                if section == "COMPONENTS":
                    self.read_component(words)
                elif section == "PINS":
                    self.read_pin(words)
                elif section == "NETS":
                    self.read_net(words)
                elif section == "SPECIALNETS":
                    self.read_special_net(words)
                elif section == "VIAS":
                    self.read_via(words)
                elif section == "BLOCKAGES":
                    self.read_blockage(words)
                elif section is None:
                    section = self.read_header(number, words, skipped)
                    if section == "NETS" and not self.want_nets:
                        break
                else:
                    self.fail(number, f"unknown section {section}")
            except (IndexError, ValueError) as error:
                self.fail(number, f"cannot read '{' '.join(words[:12])}' ({error})")
        if self.units is None or self.die is None:
            raise InputError(f"{self.path}: no UNITS or DIEAREA")
        if section != "DONE" and self.want_nets:
            raise InputError(f"{self.path}: no END DESIGN")

    def read_header(self, number, words, skipped):
        key = words[0]
        if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS",
                   "GCELLGRID", "NAMESCASESENSITIVE"):
            return None
        if key == "DESIGN":
            self.name = words[1]
        elif key == "UNITS":
            self.units = int(words[3])
        elif key == "DIEAREA":
            xs, ys = [], []
            index = 1
            while index < len(words):
                (x, y), index = points(words, index)
                xs.append(int(x))
                ys.append(int(y))
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            row = {"site": words[2], "x": int(words[3]), "y": int(words[4]),
                   "orient": words[5], "nx": 1, "ny": 1, "sx": 0, "sy": 0}
            if len(words) > 6 and words[6] == "DO":
                row["nx"], row["ny"] = int(words[7]), int(words[9])
                if len(words) > 10 and words[10] == "STEP":
                    row["sx"], row["sy"] = int(words[11]), int(words[12])
            self.rows.append(row)
        elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
            return key
        elif key in skipped:
            return key
        else:
            self.fail(number, f"unknown statement {key}")
        return None

    def read_component(self, words):
        if words[0] != "-":
            raise ValueError("component entry must start with '-'")
        component = Component(unescape(words[1]), words[2])
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("PLACED", "FIXED", "COVER"):
                (x, y), index = points(words, index)
                component.status = option
                component.x, component.y = int(x), int(y)
                component.orient = words[index]
                index += 1
            elif option == "UNPLACED":
                component.status = option
            elif option == "HALO":
                if words[index] == "SOFT":
                    index += 1
                component.halo = tuple(int(v) for v in words[index:index + 4])
                index += 4
            elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 1
            elif option == "ROUTEHALO":
                index += 3
            elif option == "PROPERTY":
                index += 2
            else:
                raise ValueError(f"unknown component option {option}")
        self.components[component.name] = component

    def read_pin(self, words):
        if words[0] != "-":
            raise ValueError("pin entry must start with '-'")
        pin = Pin(unescape(words[1]))
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option == "NET":
                pin.net = unescape(words[index])
                index += 1
            elif option == "DIRECTION":
                pin.direction = words[index]
                index += 1
            elif option == "USE":
                pin.use = words[index]
                index += 1
            elif option in ("LAYER", "POLYGON"):
                pin.layers.add(words[index])
                index += 1
                while index < len(words) and words[index] != "+":
                    index += 1
            elif option == "VIA":
                pin.layers.update(self.via_layers.get(words[index], {words[index]}))
                index += 1
                while index < len(words) and words[index] != "+":
                    index += 1
            elif option in ("PLACED", "FIXED", "COVER"):
                (x, y), index = points(words, index)
                pin.status = option
                pin.x, pin.y = int(x), int(y)
                index += 1
            elif option in ("PORT", "SPECIAL"):
                pass
            elif option.startswith("ANTENNA") or option in ("SUPPLYSENSITIVITY",
                                                            "GROUNDSENSITIVITY", "NETEXPR"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise ValueError(f"unknown pin option {option}")
        self.pins[pin.name] = pin

    def wiring_layers(self, words, index, layers):
        expect_layer = True
        while index < len(words):
            token = words[index]
            if token == "+":
                option = words[index + 1] if index + 1 < len(words) else ""
                if option in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index += 2
                    expect_layer = True
                    continue
                return index
            if token == "NEW":
                expect_layer = True
            elif expect_layer and token not in ("(", ")"):
                layers.add(token)
                expect_layer = False
            elif token in self.via_layers:
                layers.update(self.via_layers[token])
            elif token in ("RECT", "VIRTUAL"):
                pass
            index += 1
        return index

    def read_net(self, words):
        if words[0] != "-":
            raise ValueError("net entry must start with '-'")
        net = Net(unescape(words[1]))
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                # MUSTJOIN and synthesized flags sit before the closing bracket
                end = words.index(")", index)
                net.connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index = end + 1
                continue
            net.connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring_layers(words, index, net.layers)
            elif option == "USE":
                net.use = words[index]
                index += 1
            elif option in ("SOURCE", "PATTERN", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL",
                            "ESTCAP", "XTALK", "FREQUENCY", "SHIELDNET", "STYLE", "FIXEDBUMP"):
                index += 1
            elif option == "PROPERTY":
                index += 2
            elif option in ("VPIN", "SUBNET"):
                raise ValueError(f"net option {option} is not handled")
            else:
                raise ValueError(f"unknown net option {option}")
        self.nets[net.name] = net

    def read_special_net(self, words):
        if words[0] != "-":
            raise ValueError("special net entry must start with '-'")
        name = unescape(words[1])
        layers = self.special_layers.setdefault(name, set())
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]}")
            option = words[index + 1]
            index += 2
            if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if option == "SHIELD":
                    index += 1
                index = self.wiring_layers(words, index, layers)
            elif option in ("RECT", "POLYGON"):
                if words[index] == "+":
                    index += 2
                layers.add(words[index])
                index += 1
                while index < len(words) and words[index] != "+":
                    index += 1
            elif option in ("USE", "SOURCE", "PATTERN", "WEIGHT", "ORIGINAL", "ESTCAP",
                            "VOLTAGE", "FIXEDBUMP"):
                index += 1
            elif option == "PROPERTY":
                index += 2
            else:
                raise ValueError(f"unknown special net option {option}")

    def read_via(self, words):
        if words[0] != "-":
            raise ValueError("via entry must start with '-'")
        layers = set()
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYERS":
                layers.update(words[index + 2:index + 5])
                index += 5
            elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
                layers.add(words[index + 2])
                index += 3
            else:
                index += 1
        self.via_layers[words[1]] = layers

    def read_blockage(self, words):
        if words[0] != "-":
            raise ValueError("blockage entry must start with '-'")
        if words[1] != "PLACEMENT":
            return
        index = words.index("RECT")
        (x1, y1), index = points(words, index + 1)
        (x2, y2), index = points(words, index)
        box = (int(x1), int(y1), int(x2), int(y2))
        self.placement_blockages.append((min(box[0], box[2]), min(box[1], box[3]),
                                         max(box[0], box[2]), max(box[1], box[3])))

    def microns(self, value):
        return value / self.units

    def core(self, library):
        if not self.rows:
            raise InputError(f"{self.path}: no ROW statements, so the core is unknown")
        boxes = []
        for row in self.rows:
            site = library.sites.get(row["site"])
            if site is None:
                raise InputError(f"no LEF SITE {row['site']}")
            width = round(site[0] * self.units)
            height = round(site[1] * self.units)
            step_x = row["sx"] or width
            step_y = row["sy"] or height
            boxes.append((row["x"], row["y"],
                          row["x"] + (row["nx"] - 1) * step_x + width,
                          row["y"] + (row["ny"] - 1) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def box(self, component, library):
        master = library.master(component.master)
        width = round(master.width * self.units)
        height = round(master.height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


# verilog netlists

def netlist_statements(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if statement:
            yield statement


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|assign|module|supply0|supply1|tri)\b")


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = []
        self.instances = {}
        self.read()

    def read(self):
        module = None
        found = False
        for statement in netlist_statements(self.path):
            if statement.startswith("module"):
                module = statement.split()[1].split("(")[0]
                if module == self.top:
                    found = True
                continue
            if module != self.top:
                continue
            match = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?"
                             r"\s*(.*)$", statement, re.S)
            if match:
                for name in match.group(5).split(","):
                    width = 1
                    if match.group(2):
                        width = abs(int(match.group(3)) - int(match.group(4))) + 1
                    self.ports.append((match.group(1), name.strip(), width))
                continue
            if DECLARATION.match(statement) or statement.startswith("`"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise InputError(f"{self.path}: cannot read statement '{statement[:80]}'")
            name = match.group(2).strip()
            if name.startswith("\\"):
                name = name[1:]
            self.instances[name] = match.group(1)
        if not found:
            raise InputError(f"{self.path}: no module {self.top}")


# flow settings

def flow_settings(config, platform_config=None):
    # make expands the settings itself, so includes, conditionals and the platform's defaults count
    if not os.path.isfile(config):
        raise InputError(f"missing file: {config}")
    files = ["-f", os.path.abspath(config)]
    environment = dict(os.environ)
    if platform_config:
        if not os.path.isfile(platform_config):
            raise InputError(f"missing file: {platform_config}")
        files += ["-f", os.path.abspath(platform_config)]
        environment.setdefault("PLATFORM_DIR", os.path.dirname(platform_config))
    listing = ("print-settings: ; $(foreach v,$(sort $(.VARIABLES)),"
               "$(if $(filter file override,$(origin $(v))),$(info $(v)=$($(v)))))@:")
    result = subprocess.run(["make", "-s", "--no-print-directory", *files, "--eval", listing,
                             "print-settings"], capture_output=True, text=True, env=environment,
                            cwd=os.path.dirname(os.path.abspath(config)))
    if result.returncode != 0:
        raise InputError(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


# scan chain listing

CHAIN_HEADER = ["chain", "clock", "position", "instance"]


def read_chains(path, clocks):
    chains = {}
    seen = set()
    with open_text(path) as handle:
        rows = [line.rstrip("\n") for line in handle]
    if not rows or rows[0].replace(" ", "").split(",") != CHAIN_HEADER:
        raise InputError(f"{path}: first line must be {','.join(CHAIN_HEADER)}")
    for number, line in enumerate(rows[1:], 2):
        if not line.strip():
            continue
        fields = [f.strip() for f in line.split(",")]
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if clock not in clocks:
            raise InputError(f"{path}:{number}: unknown clock {clock}")
        entry = chains.setdefault(chain, {"clock": clock, "cells": {}})
        if entry["clock"] != clock:
            raise InputError(f"{path}:{number}: chain {chain} lists clocks {entry['clock']} and {clock}")
        if position in entry["cells"]:
            raise InputError(f"{path}:{number}: chain {chain} position {position} given twice")
        if instance in seen:
            raise InputError(f"{path}:{number}: {instance} is listed twice")
        seen.add(instance)
        entry["cells"][position] = unescape(instance)
    for chain, entry in chains.items():
        positions = sorted(entry["cells"])
        if positions != list(range(len(positions))):
            raise InputError(f"{path}: chain {chain} has gaps in its positions")
        entry["cells"] = [entry["cells"][p] for p in positions]
    if not chains:
        raise InputError(f"{path}: no chains listed")
    return chains


# liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(path))
    position = 0

    def fail(message):
        near = " ".join(tokens[max(0, position - 4):position + 4])
        raise InputError(f"{path}: {message} near '{near}'")

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if position >= len(tokens):
            fail("file ends inside a statement")
        if tokens[position] == ":":
            # a simple attribute has one value, and some files leave out its semicolon
            if position + 1 >= len(tokens):
                fail(f"no value for {name}")
            parent.attributes[name] = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return
        if tokens[position] != "(":
            fail(f"'(' or ':' expected after {name}")
        position += 1
        arguments = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while position < len(tokens) and tokens[position] != "}":
                statement(group)
            if position >= len(tokens):
                fail(f"group {name} is not closed")
            position += 1
            parent.groups.append(group)
            return
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        parent.complex.setdefault(name, []).append(arguments)

    root = Group("", [])
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]
