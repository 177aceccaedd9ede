import os

UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
CORE_ORIGIN = 1080
PLANES = 4
CELL_BITS = 296
CHAINS = 16
CHAIN_CLOCKS = ["mgmt_clk"] + ["fab_clk"] * 6 + ["core_clk"] * 9


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]") if name != "PIN" else name


def um(value):
    return round(value * UNITS)


# The slice's outline, macros and pin sides, with a few bits of each bus and a few flops on each
# scan chain. A test changes one thing and writes the layout out.
class Layout:
    def __init__(self):
        self.die = [0, 0, um(370), um(90)]
        self.macros = {}
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.special = {"VDD": [("M1", 0, 1080, 360000, 1080), ("M6", 0, 45000, 360000, 45000),
                                ("M7", 205000, 0, 205000, 90000)]}
        self.routes = {}
        self.chains = []
        self.settings = {"DESIGN_NAME": "rru", "PLATFORM": "asap7", "CORE_UTILIZATION": "62",
                         "MACRO_PLACE_HALO": "10 10", "MAX_ROUTING_LAYER": "M7",
                         "IO_PLACER_H": "M4", "IO_PLACER_V": "M5"}
        self.extra_lines = []
        self.unannotated = set()
        self.schedule = {}
        self.place_macros()
        self.place_pins()
        self.build_chains()

    def place_macros(self):
        # cell banks along the south edge, the spine of link, reorder and context macros between
        for index, x in enumerate([2, 36, 70, 250, 284, 318]):
            orient = "N" if index % 2 == 0 else "FN"
            self.macros[f"u_buffer.bank{index}.u_cell"] = ["fakeram7_256x256", um(x), um(2), orient]
        for index in range(8):
            x = 110 + (index % 4) * 10
            y = 2 if index < 4 else 45
            self.macros[f"u_spine.link{index}"] = ["fakeram7_256x32", um(x), um(y), "N"]
        for index in range(4):
            self.macros[f"gen_plane[{index}].u_context"] = ["fakeregfile_32x46", um(160 + 10 * index), um(2), "FN"]

    def pin(self, name, side, position, direction="INPUT"):
        layer = "M5" if side in ("north", "south") else "M4"
        x, y = {"north": (um(position), self.die[3]), "south": (um(position), self.die[1]),
                "west": (self.die[0], um(position)), "east": (self.die[2], um(position))}[side]
        self.pins[name] = {"net": name, "direction": direction, "layer": layer, "x": x, "y": y}

    def place_pins(self):
        for plane in range(PLANES):
            base = 20 + 80 * plane
            self.pin(f"pl_valid[{plane}]", "north", base)
            self.pin(f"pl_credit[{plane}]", "north", base + 2, "OUTPUT")
            for bit in range(3):
                self.pin(f"pl_cell[{CELL_BITS * plane + bit}]", "north", base + 4 + 2 * bit)
        for offset, name in enumerate(["eg_valid", "eg_first", "eg_last", "eg_data[0]", "eg_desc[0]"]):
            self.pin(name, "south", 200 + 2 * offset, "OUTPUT")
        self.pin("eg_ready", "south", 212)
        for offset, name in enumerate(["cfg_req", "cfg_write", "cfg_addr[0]", "cfg_wdata[0]"]):
            self.pin(name, "west", 20 + 4 * offset)
        self.pin("cfg_ack", "west", 40, "OUTPUT")
        self.pin("cfg_rdata[0]", "west", 44, "OUTPUT")
        self.pin("mgmt_clk", "west", 60)
        self.pin("mgmt_rst_n", "west", 64)
        self.pin("fab_clk", "north", 344)
        self.pin("fab_rst_n", "north", 348)
        self.pin("core_clk", "south", 230)
        self.pin("core_rst_n", "south", 234)
        self.pin("scan_en", "east", 4)
        for chain in range(CHAINS):
            self.pin(f"scan_in[{chain}]", "east", 10 + 4 * chain)
            self.pin(f"scan_out[{chain}]", "east", 12 + 4 * chain, "OUTPUT")

    def cell(self, name, master, row, column):
        self.cells[name] = [master, CORE_ORIGIN + column * SITE_WIDTH, CORE_ORIGIN + row * ROW_HEIGHT,
                            "N" if row % 2 == 0 else "FS"]

    def connect(self, net, *terminals):
        self.nets.setdefault(net, []).extend(terminals)

    def build_chains(self):
        # standard cells sit between the context macros and the east banks, clear of every halo
        column = (212000 - CORE_ORIGIN) // SITE_WIDTH
        self.cell("clkbuf_core", "BUFx4_ASAP7_75t_R", 100, column)
        self.cell("mgmt_gate", "ICGx1_ASAP7_75t_R", 102, column)
        self.connect("core_clk", ("PIN", "core_clk"), ("clkbuf_core", "A"))
        self.connect("core_clk_leaf", ("clkbuf_core", "Y"))
        self.connect("fab_clk", ("PIN", "fab_clk"))
        self.connect("mgmt_clk", ("PIN", "mgmt_clk"), ("mgmt_gate", "CLK"))
        self.connect("mgmt_clk_gated", ("mgmt_gate", "GCLK"))
        self.connect("scan_en", ("PIN", "scan_en"), ("mgmt_gate", "SE"))
        leaf = {"core_clk": "core_clk_leaf", "fab_clk": "fab_clk", "mgmt_clk": "mgmt_clk_gated"}
        for chain in range(CHAINS):
            clock = CHAIN_CLOCKS[chain]
            cells = [f"chain{chain}_reg{position}" for position in range(1 + chain % 3)]
            flavors = ["R", "L", "SL"]
            previous = ("PIN", f"scan_in[{chain}]")
            for position, name in enumerate(cells):
                master = f"SDFHx1_ASAP7_75t_{flavors[(chain + position) % 3]}"
                self.cell(name, master, 110 + 3 * chain + position, column)
                self.connect(leaf[clock], (name, "CLK"))
                self.connect("scan_en", (name, "SE"))
                if chain == 5 and position == 1:
                    # an inverter inside a chain, as a stitcher may leave
                    self.cell("scan_inv5", "INVx1_ASAP7_75t_R", 110 + 3 * chain, column + 30)
                    self.connect("scan_net_5_inv", previous, ("scan_inv5", "A"))
                    previous = ("scan_inv5", "Y")
                self.connect(f"scan_net_{chain}_{position}", previous, (name, "SI"))
                previous = (name, "QN")
            buffer = f"scan_out_buf{chain}"
            self.cell(buffer, "BUFx2_ASAP7_75t_SL", 110 + 3 * chain, column + 40)
            self.connect(f"scan_net_{chain}_end", previous, (buffer, "A"))
            self.connect(f"scan_out[{chain}]", (buffer, "Y"), ("PIN", f"scan_out[{chain}]"))
            self.chains.append((chain, clock, cells))
        for index in range(3):
            self.cell(f"hold{index}", "BUFx2_ASAP7_75t_R", 170 + index, column)
            self.connect(f"hold_net{index}", (f"hold{index}", "A"))
        self.build_paths(column + 60)

    def build_paths(self, column):
        for index in range(6):
            self.cell(f"core_reg{index}", "DFFHQNx1_ASAP7_75t_R", 110 + 2 * index, column)
            self.connect("core_clk_leaf", (f"core_reg{index}", "CLK"))
        self.connect("eg_ready", ("PIN", "eg_ready"), ("core_reg0", "D"))
        self.connect("core_data0", ("core_reg0", "QN"), ("core_reg1", "D"))
        self.cell("core_inv", "INVx1_ASAP7_75t_R", 112, column + 30)
        self.connect("core_data1", ("core_reg1", "QN"), ("core_inv", "A"))
        self.connect("core_data2", ("core_inv", "Y"), ("core_reg2", "D"))
        self.connect("core_data3", ("core_reg2", "QN"), ("u_spine.link0", "addr_in[0]"),
                     ("u_spine.link1", "addr_in[0]"))
        self.connect("core_data4", ("u_spine.link0", "rd_out[0]"), ("core_reg3", "D"))
        self.connect("core_data5", ("core_reg3", "QN"), ("core_reg4", "D"))
        self.connect("core_data6", ("core_reg4", "QN"), ("core_reg5", "D"))
        self.connect("eg_valid", ("core_reg5", "QN"), ("PIN", "eg_valid"))
        for index, (name, (master, *_)) in enumerate(self.macros.items()):
            pins = ["rclk", "wclk"] if master == "fakeregfile_32x46" else ["clk"]
            if name == "u_spine.link1":
                continue
            driver = "BUFx6f_ASAP7_75t_R" if master == "fakeregfile_32x46" else "BUFx4_ASAP7_75t_R"
            self.cell(f"clkbuf_macro{index}", driver, 180 + index, column)
            self.connect("core_clk", (f"clkbuf_macro{index}", "A"))
            self.connect(f"core_clk_macro{index}", (f"clkbuf_macro{index}", "Y"), *[(name, pin) for pin in pins])
        # the second link macro is scheduled early: it takes the clock ahead of the root buffer
        self.connect("core_clk", ("u_spine.link1", "clk"))
        self.schedule = {"u_spine.link1/clk": -70, "core_reg5/CLK": 60}
        for index in range(2):
            self.cell(f"fab_reg{index}", "DFFHQNx1_ASAP7_75t_R", 130 + 2 * index, column)
            self.connect("fab_clk", (f"fab_reg{index}", "CLK"))
        self.connect("pl_valid[0]", ("PIN", "pl_valid[0]"), ("fab_reg0", "D"))
        self.connect("fab_data0", ("fab_reg0", "QN"), ("fab_reg1", "D"))
        self.connect("pl_credit[0]", ("fab_reg1", "QN"), ("PIN", "pl_credit[0]"))
        self.cell("mgmt_reg0", "DFFHQNx1_ASAP7_75t_R", 140, column)
        self.connect("mgmt_clk_gated", ("mgmt_reg0", "CLK"))
        self.connect("cfg_req", ("PIN", "cfg_req"), ("mgmt_reg0", "D"))
        self.connect("cfg_ack", ("mgmt_reg0", "QN"), ("PIN", "cfg_ack"))
        self.delay_terminal(("core_reg5", "CLK"), 2)

    def delay_source(self, port, count, master="HB4xp67_ASAP7_75t_R"):
        loads = [t for t in self.nets[port] if t[0] != "PIN"]
        self.nets[port] = [("PIN", port)]
        column = (212000 - CORE_ORIGIN) // SITE_WIDTH + 150
        previous = port
        for index in range(count):
            name = f"delay_{port}_{index}"
            self.cell(name, master, 200, column + 10 * index)
            self.connect(previous, (name, "A"))
            previous = f"{name}_out"
            self.connect(previous, (name, "Y"))
        self.nets[previous].extend(loads)

    def delay_terminal(self, terminal, count, master="BUFx2_ASAP7_75t_R"):
        net = next(name for name, terminals in self.nets.items() if terminal in terminals)
        self.nets[net].remove(terminal)
        row = 200 + len(self.cells) % 200
        column = (212000 - CORE_ORIGIN) // SITE_WIDTH + 100
        for index in range(count):
            name = f"delay_{terminal[0]}_{index}"
            self.cell(name, master, row, column + 10 * index)
            self.connect(net, (name, "A"))
            net = f"{name}_out"
            self.connect(net, (name, "Y"))
        self.connect(net, terminal)

    def move_terminal(self, terminal, net):
        for terminals in self.nets.values():
            if terminal in terminals:
                terminals.remove(terminal)
        self.connect(net, terminal)

    @staticmethod
    def net_name(net, terminals):
        # a net on a port takes the port's name, as a netlist writer does
        return next((pin for instance, pin in terminals if instance == "PIN"), net)

    def def_text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rru ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( {self.die[0]} {self.die[1]} ) ( {self.die[2]} {self.die[3]} ) ;"]
        sites = (self.die[2] - 2 * CORE_ORIGIN) // SITE_WIDTH
        rows = (self.die[3] - 2 * CORE_ORIGIN) // ROW_HEIGHT
        for row in range(rows):
            orient = "N" if row % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE_ORIGIN} {CORE_ORIGIN + row * ROW_HEIGHT} {orient} "
                         f"DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")
        lines += self.extra_lines
        lines.append(f"COMPONENTS {len(self.macros) + len(self.cells)} ;")
        for name, (master, x, y, orient) in {**self.macros, **self.cells}.items():
            status = "FIXED" if name in self.macros else "PLACED"
            lines.append(f"- {escape(name)} {master} "
                         f"+ {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, pin in self.pins.items():
            lines.append(f"- {name} + NET {pin['net']} + DIRECTION {pin['direction']} + USE SIGNAL")
            lines.append(f"  + PORT + LAYER {pin['layer']} ( -12 -12 ) ( 12 12 ) "
                         f"+ PLACED ( {pin['x']} {pin['y']} ) N ;")
        lines.append("END PINS")
        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for name, stripes in self.special.items():
            wiring = "\n    NEW ".join(f"{layer} 100 + SHAPE STRIPE ( {x1} {y1} ) ( {x2} {y2} )"
                                       for layer, x1, y1, x2, y2 in stripes)
            lines.append(f"- {name} + USE POWER\n  + ROUTED {wiring} ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, terminals in self.nets.items():
            text = " ".join(f"( {escape(a)} {b} )" for a, b in terminals)
            route = ""
            if name in self.routes:
                route = " + ROUTED " + " NEW ".join(f"{layer} ( {x1} {y1} ) ( {x2} {y2} )"
                                                    for layer, x1, y1, x2, y2 in self.routes[name])
            lines.append(f"- {self.net_name(name, terminals)} {text} + USE SIGNAL{route} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    def netlist_text(self):
        widths = {}
        for name, pin in self.pins.items():
            base, _, index = name.partition("[")
            width = int(index.rstrip("]")) + 1 if index else 0
            direction = "input" if pin["direction"] == "INPUT" else "output"
            widths[base] = (direction, max(width, widths.get(base, (direction, 0))[1]))
        lines = [f"module rru ({', '.join(widths)});"]
        for base, (direction, width) in widths.items():
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base};")
        ports = set(self.pins) | set(widths)
        connections = {}
        for net, terminals in self.nets.items():
            if any(instance == "PIN" for instance, _ in terminals):
                net = self.net_name(net, terminals)
            elif net not in ports:
                lines.append(f"  wire {net};")
            for instance, pin in terminals:
                # single bits of a macro's buses are left open, since no simulation here reads them
                if instance != "PIN" and "[" not in pin:
                    connections.setdefault(instance, []).append(f".{pin}({net})")
        for name, (master, *_) in {**self.macros, **self.cells}.items():
            escaped = f"\\{name} " if "[" in name or "." in name else name
            lines.append(f"  {master} {escaped} ({', '.join(connections.get(name, []))});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def position(self, terminal):
        instance, pin = terminal
        if instance == "PIN":
            return self.pins[pin]["x"] / UNITS, self.pins[pin]["y"] / UNITS
        _, x, y, _ = {**self.macros, **self.cells}[instance]
        return x / UNITS, y / UNITS

    def spef_text(self):
        # star parasitics from each driver, light enough for one buffer to drive its sinks
        lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "rru"', '*DATE "0"', '*VENDOR "test"',
                 '*PROGRAM "layout_case"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                 "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        outputs = ("Y", "QN", "Q", "GCLK")
        for net, terminals in self.nets.items():
            if net in self.unannotated or len(terminals) < 2:
                continue
            def is_driver(terminal):
                instance, pin = terminal
                if instance == "PIN":
                    return self.pins[pin]["direction"] == "INPUT"
                return pin in outputs or pin.startswith("rd_out")
            def name(terminal):
                instance, pin = terminal
                return pin if instance == "PIN" else f"{escape(instance)}:{pin}"
            drivers = [t for t in terminals if is_driver(t)]
            if len(drivers) != 1:
                continue
            driver = drivers[0]
            x0, y0 = self.position(driver)
            caps = []
            resistors = []
            for terminal in terminals:
                if terminal == driver:
                    continue
                x, y = self.position(terminal)
                distance = abs(x - x0) + abs(y - y0)
                caps.append((name(terminal), 0.2 + 0.01 * distance))
                resistors.append((name(driver), name(terminal), 1.0 + 0.5 * distance))
            caps.append((name(driver), 0.2))
            spef_net = self.net_name(net, terminals)
            lines.append(f"*D_NET {spef_net} {sum(c for _, c in caps):.4f}")
            lines.append("*CONN")
            for terminal in terminals:
                direction = "O" if terminal == driver else "I"
                if terminal[0] == "PIN":
                    direction = "I" if terminal == driver else "O"
                    lines.append(f"*P {name(terminal)} {direction}")
                else:
                    lines.append(f"*I {name(terminal)} {direction}")
            lines.append("*CAP")
            lines += [f"{i} {node} {cap:.4f}" for i, (node, cap) in enumerate(caps, 1)]
            lines.append("*RES")
            lines += [f"{i} {a} {b} {r:.4f}" for i, (a, b, r) in enumerate(resistors, 1)]
            lines.append("*END")
            lines.append("")
        return "\n".join(lines) + "\n"

    def sdc_text(self):
        return "\n".join([
            "create_clock -name core_clk -period 645 [get_ports core_clk]",
            "create_clock -name fab_clk -period 1000 [get_ports fab_clk]",
            "create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]",
            "set_clock_groups -asynchronous -group core_clk -group fab_clk -group mgmt_clk",
            "set_input_delay 100 -clock core_clk [get_ports eg_ready]",
            "set_output_delay 100 -clock core_clk [get_ports eg_valid]",
            "set_input_delay 400 -clock fab_clk [get_ports {pl_valid[0]}]",
            "set_output_delay 400 -clock fab_clk [get_ports {pl_credit[0]}]",
            "set_input_delay 2000 -clock mgmt_clk [get_ports cfg_req]",
            "set_output_delay 2000 -clock mgmt_clk [get_ports cfg_ack]",
            "set_propagated_clock [all_clocks]", ""])

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "rru.def"), "w") as handle:
            handle.write(self.def_text())
        with open(os.path.join(folder, "rru.v"), "w") as handle:
            handle.write(self.netlist_text())
        with open(os.path.join(folder, "config.mk"), "w") as handle:
            handle.writelines(f"export {name} = {value}\n" for name, value in self.settings.items())
        with open(os.path.join(folder, "scan_chains.csv"), "w") as handle:
            handle.write("chain,clock,position,instance\n")
            for chain, clock, cells in self.chains:
                handle.writelines(f"{chain},{clock},{position},{cell}\n" for position, cell in enumerate(cells))
        with open(os.path.join(folder, "rru.spef"), "w") as handle:
            handle.write(self.spef_text())
        with open(os.path.join(folder, "rru.sdc"), "w") as handle:
            handle.write(self.sdc_text())
        with open(os.path.join(folder, "skew_schedule.csv"), "w") as handle:
            handle.write("pin,offset_ps\n")
            handle.writelines(f"{pin},{offset}\n" for pin, offset in self.schedule.items())
        return folder
