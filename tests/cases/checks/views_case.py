import os

WIDTH = 100.0
HEIGHT = 25.0
UNITS = 1000

# name, direction, edge, position along the edge in um
PORTS = [
    ("pl_valid[0]", "INPUT", "north", 10), ("pl_cell[0]", "INPUT", "north", 12), ("pl_cell[1]", "INPUT", "north", 14),
    ("pl_credit[0]", "OUTPUT", "north", 16), ("pl_valid[1]", "INPUT", "north", 60),
    ("pl_credit[1]", "OUTPUT", "north", 64),
    ("fab_clk", "INPUT", "north", 50), ("fab_rst_n", "INPUT", "north", 52),
    ("eg_valid", "OUTPUT", "south", 40), ("eg_data[0]", "OUTPUT", "south", 42), ("eg_ready", "INPUT", "south", 44),
    ("core_clk", "INPUT", "south", 50), ("core_rst_n", "INPUT", "south", 52),
    ("cfg_req", "INPUT", "west", 8), ("cfg_addr[0]", "INPUT", "west", 9), ("cfg_addr[1]", "INPUT", "west", 10),
    ("cfg_ack", "OUTPUT", "west", 11), ("mgmt_clk", "INPUT", "west", 13), ("mgmt_rst_n", "INPUT", "west", 14),
    ("scan_en", "INPUT", "west", 3), ("scan_in[0]", "INPUT", "west", 4), ("scan_out[0]", "OUTPUT", "east", 4),
]
CLOCKS = {"pl_": "fab_clk", "eg_": "core_clk", "cfg_": "mgmt_clk"}
# inputs that the block leaves unread, as the sign-off configuration lists them
UNREAD = {"cfg_addr[0]", "cfg_addr[1]"}
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# (early, late) clock arrival at the reference register, and the clock tree range of the model
REFERENCES = {"core_clk": (230.0, 270.0), "fab_clk": (250.0, 290.0), "mgmt_clk": (120.0, 140.0)}
TREES = {"core_clk": (200.0, 300.0), "fab_clk": (220.0, 320.0), "mgmt_clk": (100.0, 160.0)}
PERIODS = {"core_clk": 645, "fab_clk": 1000, "mgmt_clk": 4000}
# setup and hold of inputs, clock to output of outputs, in ps
SETUP = {"fab_clk": 100.0, "core_clk": -40.0, "mgmt_clk": 200.0}
HOLD = {"fab_clk": 200.0, "core_clk": 180.0, "mgmt_clk": 100.0}
CLOCK_TO_OUTPUT = {"fab_clk": 500.0, "core_clk": 450.0, "mgmt_clk": 400.0}


def layer(edge):
    return "M5" if edge in ("north", "south") else "M4"


def point(edge, position):
    return {"north": (position, HEIGHT), "south": (position, 0.0), "west": (0.0, position),
            "east": (WIDTH, position)}[edge]


def pin_box(edge, position):
    x, y = point(edge, position)
    if edge in ("north", "south"):
        return x - 0.012, y - 0.084 if edge == "north" else y, x + 0.012, y if edge == "north" else y + 0.084
    return x if edge == "west" else x - 0.084, y - 0.012, x + 0.084 if edge == "west" else x, y + 0.012


def clock_of(name):
    return next((clock for prefix, clock in CLOCKS.items() if name.startswith(prefix)), None)


# Files of a small block with the slice's pin sides, and a timing model whose arcs meet the port
# budgets. A test changes the text of one file to break it.
def write_def(folder):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rru ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {round(WIDTH * UNITS)} {round(HEIGHT * UNITS)} ) ;", f"PINS {len(PORTS)} ;"]
    for name, direction, edge, position in PORTS:
        x, y = point(edge, position)
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer(edge)} ( -12 0 ) ( 12 84 ) "
                     f"+ PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    return write(folder, "rru.def", lines)


def write_lef(folder):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO rru", "  CLASS BLOCK ;",
             "  FOREIGN rru 0 0 ;", f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for name, direction, edge, position in PORTS:
        x1, y1, x2, y2 = pin_box(edge, position)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer(edge)} ;", f"        RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;", "    END",
                  f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 30.0)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;",
                  f"        RECT {x:g} 0 {x + 0.5:g} {HEIGHT:g} ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for metal in ROUTING:
        lines += [f"    LAYER {metal} ;", f"      RECT 0 0 {WIDTH:g} {HEIGHT:g} ;"]
    lines += ["  END", "END rru", "END LIBRARY"]
    return write(folder, "rru.lef", lines)


def table(kind, template, rows):
    return [f"        {kind}({template}) {{", "          values(" + ", ".join(f'"{row}"' for row in rows) + ");",
            "        }"]


def write_liberty(folder, setup=None, hold=None):
    setup = dict(SETUP, **(setup or {}))
    hold = dict(HOLD, **(hold or {}))
    lines = ["library (rru_ss) {", "  delay_model : table_lookup;", '  time_unit : "1ps";',
             "  capacitive_load_unit (1,fF);"]
    for edge in ("rise", "fall"):
        lines += [f"  input_threshold_pct_{edge} : 50;", f"  output_threshold_pct_{edge} : 50;",
                  f"  slew_lower_threshold_pct_{edge} : 10;", f"  slew_upper_threshold_pct_{edge} : 90;"]
    lines += ["  lu_table_template(constraint) {", "    variable_1 : related_pin_transition;",
              "    variable_2 : constrained_pin_transition;", '    index_1("0,40,80");', '    index_2("0,40,80");', "  }",
              "  lu_table_template(delay) {", "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;", '    index_1("0,40,80");', '    index_2("1,10,20");', "  }",
              "  lu_table_template(tree) {", "    variable_1 : input_net_transition;", '    index_1("0,40,80");', "  }",
              '  cell ("rru") {', "    area : 2500;"]
    for name, direction, _, _ in PORTS:
        lines += [f'    pin("{name}") {{', f"      direction : {direction.lower()};", "      capacitance : 1.5;"]
        if direction == "INPUT":
            lines += ["      rise_capacitance_range (1.1, 1.5);", "      fall_capacitance_range (1.3, 1.5);"]
        clock = clock_of(name)
        if name in PERIODS:
            early, late = TREES[name]
            lines.append("      clock : true;")
            lines += [f'      timing() {{', f'        related_pin : "{name}";', "        timing_type : min_pulse_width;"]
            lines += table("rise_constraint", "tree", ["100,100,100"]) + table("fall_constraint", "tree", ["100,100,100"])
            lines += ["      }", "      timing() {", f'        related_pin : "{name}";', "        timing_type : minimum_period;"]
            lines += table("rise_constraint", "scalar", [f"{PERIODS[name] - 50}"]) + ["      }"]
            for kind, value in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
                lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};"]
                lines += table("cell_rise", "tree", [f"{value:g},{value + 5:g},{value + 10:g}"]) + ["      }"]
        elif clock and direction == "INPUT" and name not in UNREAD:
            for kind, value in (("setup_rising", setup[clock]), ("hold_rising", hold[clock])):
                lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};"]
                rows = [f"{value:g},{value - 2:g},{value - 4:g}", f"{value + 5:g},{value + 3:g},{value + 1:g}",
                        f"{value + 10:g},{value + 8:g},{value + 6:g}"]
                lines += table("rise_constraint", "constraint", rows) + table("fall_constraint", "constraint", rows)
                lines.append("      }")
        elif clock and direction == "OUTPUT":
            value = CLOCK_TO_OUTPUT[clock]
            lines += ["      timing() {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
            rows = [f"{value:g},{value + 10:g},{value + 20:g}", f"{value + 5:g},{value + 15:g},{value + 25:g}",
                    f"{value + 10:g},{value + 20:g},{value + 30:g}"]
            lines += table("cell_rise", "delay", rows) + table("cell_fall", "delay", rows) + ["      }"]
        lines.append("    }")
    lines += ["  }", "}"]
    return write(folder, "rru_ss.lib", lines)


# A timer session that reads the model as a cell, with the port driver, uncertainty and derates of
# the sign-off constraints and the eg_ready budget counted from the model's reference arrival, and
# writes the setup and hold slack of eg_ready.
def write_model_session(folder, libraries, driver, budget, uncertainty):
    write(folder, "top.v", ["module top (core_clk, eg_ready);", "  input core_clk, eg_ready;",
                            "  rru block (.core_clk(core_clk), .eg_ready(eg_ready));", "endmodule"])
    early, late = REFERENCES["core_clk"]
    low, high = budget
    hold_uncertainty, setup_uncertainty = uncertainty
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_liberty {folder}/rru_ss.lib", f"read_verilog {folder}/top.v", "link_design top",
              "set_cmd_units -time ps",
              f"create_clock -name core_clk -period {PERIODS['core_clk']} [get_ports core_clk]",
              "set_propagated_clock [get_clocks core_clk]",
              f"set_clock_uncertainty -setup {setup_uncertainty:g} [get_clocks core_clk]",
              f"set_clock_uncertainty -hold {hold_uncertainty:g} [get_clocks core_clk]",
              f"set_input_delay {high + late:g} -max -clock core_clk [get_ports eg_ready]",
              f"set_input_delay {low + early:g} -min -clock core_clk [get_ports eg_ready]",
              f"set_driving_cell -lib_cell {driver} -pin Y [get_ports eg_ready]",
              "set_timing_derate -early 0.95 -cell_delay", "set_timing_derate -late 1.05 -cell_delay",
              "set_timing_derate -early 0.95 -net_delay", "set_timing_derate -late 1.05 -net_delay",
              "set port [get_ports eg_ready]", f"set output [open {folder}/model_slack.csv w]",
              'puts $output "[get_property $port slack_max],[get_property $port slack_min]"', "close $output"]
    return write(folder, "model_session.tcl", lines)


def write_references(folder):
    lines = ["clock,pin,early_ps,late_ps"]
    lines += [f"{clock},u_{clock}.reference/CLK,{early},{late}" for clock, (early, late) in REFERENCES.items()]
    return write(folder, "model_references_SS.csv", lines)


def write_sdc(folder, mode="func"):
    period = PERIODS if mode == "func" else {clock: 5000 for clock in PERIODS}
    lines = [f"# rru, mode {mode}, corner SS", "current_design rru"]
    for clock in PERIODS:
        lines += [f"create_clock -name {clock} -period {period[clock]:.4f} [get_ports {{{clock}}}]",
                  f"set_propagated_clock [get_clocks {{{clock}}}]"]
    for name, direction, _, _ in PORTS:
        clock = clock_of(name)
        if clock is None:
            continue
        early, late = REFERENCES[clock]
        if direction == "INPUT":
            lines.append(f"set_input_delay {early:.4f} -clock [get_clocks {{{clock}}}] -min -add_delay "
                         f"[get_ports {{{name}}}]")
        else:
            lines.append(f"set_output_delay {-late:.4f} -clock [get_clocks {{{clock}}}] -min -add_delay "
                         f"[get_ports {{{name}}}]")
    lines += ["set_false_path -hold\\", "    -from [list [get_ports {core_rst_n}]\\",
              "           [get_ports {fab_rst_n}]]",
              f"set_case_analysis {1 if mode == 'shift' else 0} [get_ports {{scan_en}}]",
              "set_timing_derate -early 0.9500", "set_timing_derate -late 1.0500",
              "set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]"]
    return write(folder, f"rru_{mode}_ss.sdc", lines)


def write_netlist(folder):
    lines = ["module rru (" + ", ".join(sorted({name.split("[")[0] for name, *_ in PORTS})) + ");"]
    widths = {}
    for name, direction, _, _ in PORTS:
        base, _, index = name.partition("[")
        width = int(index.rstrip("]")) + 1 if index else 0
        widths[base] = (direction.lower(), max(width, widths.get(base, ("", 0))[1]))
    for base, (direction, width) in widths.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base};")
    lines += ["  BUFx2_ASAP7_75t_R buffer0 (.A(eg_ready), .Y(eg_valid));", "endmodule"]
    return write(folder, "rru.v", lines)


def write_spef(folder, name="rru_ss.spef"):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "rru"', "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "",
             "*NAME_MAP", "*1 eg_valid", "", "*PORTS"]
    lines += [f"{port} {direction[0]}" for port, direction, *_ in PORTS]
    lines += ["", "*D_NET *1 0.001", "*CONN", "*P eg_valid O", "*END", ""]
    return write(folder, name, lines)


def write_gds(folder, high_layer=False, stray_reference=False):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rru")
    top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    macro = layout.create_cell("fakeram7_256x32")
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(10, 2)))
    if high_layer:
        top.shapes(layout.layer(80, 0)).insert(db.DBox(1, 1, 5, 5))
    if stray_reference:
        stray = layout.create_cell("DFFHQNx1_ASAP7_75t_R")
        top.insert(db.DCellInstArray(stray.cell_index(), db.DTrans(20, 2)))
    path = os.path.join(folder, "rru.gds")
    layout.write(path)
    return path


def write(folder, name, lines):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path
