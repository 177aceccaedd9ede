import glob
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
SCRIPTS = os.path.join(ROOT, "scripts")
sys.path.insert(0, HERE)

from layout_case import PLANES, Layout, um  # noqa: E402

PLATFORM = os.environ.get("CHECK_PLATFORM") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
MACROS = ["fakeram7_256x256", "fakeram7_256x32", "fakeregfile_32x46"]
LEFS = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS])
NETLIST_MODELS = [os.path.join(ROOT, "tb", "macros", f"{macro}.sv") for macro in MACROS]
SIM_CMD = os.environ.get("SIM_CMD", "")
LAYOUT_RUN = os.environ.get("LAYOUT_RUN", "")


def libraries(corner):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")))
    return files + [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]


def run(script, *arguments, environment=None):
    command = [sys.executable, os.path.join(SCRIPTS, script), *arguments]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=1800)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def failed(result, rule):
    code, output = result
    return code != 0 and any(line.startswith(f"FAIL  {rule}:") for line in output.splitlines())


def passed(result):
    code, output = result
    return code == 0 and "FAIL" not in output


# floorplan

def check_floorplan(layout, folder, chains=True, pending=None):
    layout.write(folder)
    arguments = ["--def", f"{folder}/rru.def", "--netlist", f"{folder}/rru.v", "--config", f"{folder}/config.mk",
                 "--platform-config", os.path.join(PLATFORM, "config.mk"), "--lef", *LEFS,
                 "--planes", str(PLANES)]
    if chains:
        arguments += ["--chains", f"{folder}/scan_chains.csv"]
    if pending is not None:
        with open(f"{folder}/pending", "w") as handle:
            handle.write(pending)
        arguments += ["--pending", f"{folder}/pending"]
    return run("check_floorplan.py", *arguments)


def resize_die(layout, width, height):
    layout.die[2:] = [um(width), um(height)]


def place(instances, name, x=None, orient=None):
    if x is not None:
        instances[name][1] = um(x)
    if orient is not None:
        instances[name][3] = orient


def remove_instance(layout, name):
    layout.macros.pop(name, None)
    layout.cells.pop(name, None)
    for terminals in layout.nets.values():
        terminals[:] = [t for t in terminals if t[0] != name]


def move_pin(layout, name, side, position):
    layer = layout.pins[name]["layer"]
    direction = layout.pins[name]["direction"]
    layout.pin(name, side, position, direction)
    layout.pins[name]["layer"] = layer


def swap_planes(layout):
    for name, pin in layout.pins.items():
        if name.startswith("pl_"):
            x = pin["x"] / 1000
            if 100 <= x < 110:
                pin["x"] += um(80)
            elif 180 <= x < 190:
                pin["x"] -= um(80)


def drop_chain(layout, index):
    layout.chains = [chain for chain in layout.chains if chain[0] != index]


def add_loose_flop(layout):
    layout.cell("loose_reg", "SDFHx1_ASAP7_75t_R", 60, (212000 - 1080) // 54)
    layout.connect("core_clk_leaf", ("loose_reg", "CLK"))


def remove_port(layout, name):
    del layout.pins[name]
    for terminals in layout.nets.values():
        terminals[:] = [t for t in terminals if t != ("PIN", name)]


FLOORPLAN_CASES = {
    "aspect": (lambda layout: resize_die(layout, 300, 90), "outline aspect"),
    "utilization setting": (lambda layout: layout.settings.update(CORE_UTILIZATION="70"), "utilization setting"),
    "utilization placed": (lambda layout: resize_die(layout, 400, 100), "placed utilization"),
    "macro missing": (lambda layout: remove_instance(layout, "gen_plane[3].u_context"), "macro count"),
    "macro turned": (lambda layout: place(layout.macros, "u_spine.link2", orient="S"), "macro orientation"),
    "macro outside": (lambda layout: place(layout.macros, "u_spine.link2", x=365), "macros inside core"),
    "macro overlap": (lambda layout: place(layout.macros, "u_spine.link1", x=112), "macro overlap"),
    "cell in halo": (lambda layout: place(layout.cells, "core_reg0", x=100.008), "macro keep-out"),
    "pin inside": (lambda layout: layout.pins["cfg_req"].update(x=um(50)), "pins on the edge"),
    "plane pin south": (lambda layout: move_pin(layout, "pl_valid[1]", "south", 100), "pl_* on the north edge"),
    "plane order": (swap_planes, "plane order west to east"),
    "egress pin west": (lambda layout: move_pin(layout, "eg_valid", "west", 80), "eg_* on the south edge"),
    "register pin north": (lambda layout: move_pin(layout, "cfg_ack", "north", 350), "cfg_* on the west edge"),
    "clock off its interface": (lambda layout: move_pin(layout, "core_clk", "north", 300),
                                "clocks and resets beside their interface"),
    "pin on M8": (lambda layout: layout.pins["pl_valid[0]"].update(layer="M8"), "pin layers up to M7"),
    "routing layer setting": (lambda layout: layout.settings.update(MAX_ROUTING_LAYER="M8"), "MAX_ROUTING_LAYER"),
    "pin layer setting": (lambda layout: layout.settings.update(IO_PLACER_V="M9"), "settings up to M7"),
    "signal wire on M8": (lambda layout: layout.routes.update(core_data0=[("M8", 215000, 30000, 215000, 40000)]),
                          "wiring up to M7"),
    "supply strap on M8": (lambda layout: layout.special["VDD"].append(("M8", 0, 60000, 360000, 60000)),
                           "wiring up to M7"),
    "chain miswired": (lambda layout: layout.move_terminal(("chain8_reg1", "SI"), "scan_net_7_0"),
                       "chains stitched"),
    "chain mixes clocks": (lambda layout: layout.move_terminal(("chain9_reg0", "CLK"), "fab_clk"),
                           "one clock per chain"),
    "flop off the chains": (add_loose_flop, "scan flops on a chain"),
    "chain not listed": (lambda layout: drop_chain(layout, 15), "chain count"),
    "scan port missing": (lambda layout: remove_port(layout, "scan_in[15]"), "scan_in ports"),
    "unknown statement": (lambda layout: layout.extra_lines.append("FOO BAR ;"), "input"),
}


def test_floorplan_passes(tmp_path):
    assert passed(check_floorplan(Layout(), str(tmp_path)))


@pytest.mark.parametrize("case", sorted(FLOORPLAN_CASES))
def test_floorplan_fails(tmp_path, case):
    change, rule = FLOORPLAN_CASES[case]
    layout = Layout()
    change(layout)
    assert failed(check_floorplan(layout, str(tmp_path)), rule)


def test_floorplan_fails_without_listing(tmp_path):
    assert failed(check_floorplan(Layout(), str(tmp_path), chains=False), "input")


def add_synthesized_macro(folder):
    # one more cell bank in the synthesized netlist than in the layout
    path = f"{folder}/rru.v"
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace("endmodule", "  fakeram7_256x256 spare_bank ();\nendmodule"))


def check_starting(folder, pending=None):
    Layout().write(folder)
    add_synthesized_macro(folder)
    arguments = ["--def", f"{folder}/rru.def", "--netlist", f"{folder}/rru.v", "--config", f"{folder}/config.mk",
                 "--platform-config", os.path.join(PLATFORM, "config.mk"), "--lef", *LEFS,
                 "--planes", str(PLANES), "--chains", f"{folder}/scan_chains.csv"]
    if pending is not None:
        with open(f"{folder}/pending", "w") as handle:
            handle.write(pending)
        arguments += ["--pending", f"{folder}/pending"]
    return run("check_floorplan.py", *arguments)


def test_floorplan_fails_on_starting_utilization(tmp_path):
    assert failed(check_starting(str(tmp_path)), "starting utilization")


def test_floorplan_shows_a_listed_starting_utilization(tmp_path):
    code, output = check_starting(str(tmp_path), pending="floorplan-starting-utilization 70% at start\n")
    assert code == 0 and "MISS  starting utilization:" in output and "FAIL" not in output


def test_floorplan_fails_on_another_listing(tmp_path):
    assert failed(check_starting(str(tmp_path), pending="floorplan 70% at start\n"), "starting utilization")


def test_floorplan_fails_on_bad_listing(tmp_path):
    folder = Layout().write(str(tmp_path))
    with open(f"{folder}/scan_chains.csv", "a") as handle:
        handle.write("3,core_clk,x,chain3_reg0\n")
    result = run("check_floorplan.py", "--def", f"{folder}/rru.def", "--netlist", f"{folder}/rru.v",
                 "--config", f"{folder}/config.mk", "--lef", *LEFS, "--chains", f"{folder}/scan_chains.csv", "--planes", str(PLANES))
    assert failed(result, "input")


# hold buffer and SLVT shares

def add_hold_buffers(layout, count, master="BUFx2_ASAP7_75t_R", name="hold{}"):
    for index in range(count):
        layout.cell(name.format(100 + index), master, 250 + index % 60, 4000 + 20 * (index // 60))


def check_hold(layout, folder):
    layout.write(folder)
    return run("hold_share.py", "--def", f"{folder}/rru.def", "--lef", *LEFS, "--prefix", "hold")


def test_hold_share_passes(tmp_path):
    assert passed(check_hold(Layout(), str(tmp_path)))


def test_hold_share_fails_over_budget(tmp_path):
    layout = Layout()
    add_hold_buffers(layout, 20)
    assert failed(check_hold(layout, str(tmp_path)), "hold buffer share")


def test_hold_share_counts_repair_names_alone(tmp_path):
    # buffers of a register named hold_q are no hold buffers, though they share the prefix
    layout = Layout()
    add_hold_buffers(layout, 20, name="hold_q_{}")
    result = check_hold(layout, str(tmp_path))
    assert passed(result) and "20 other instances start with the prefix" in result[1]


def test_hold_share_fails_on_delay_cells_of_other_names(tmp_path):
    # the ECO round's hold repair turned these port and repair buffers into delay cells
    layout = Layout()
    add_hold_buffers(layout, 20, master="HB4xp67_ASAP7_75t_R", name="input{}")
    result = check_hold(layout, str(tmp_path))
    assert failed(result, "hold share with delay cells") and "PASS  hold buffer share:" in result[1]


def test_hold_share_fails_without_hold_buffers(tmp_path):
    layout = Layout()
    for name in [name for name in layout.cells if name.startswith("hold")]:
        remove_instance(layout, name)
    assert failed(check_hold(layout, str(tmp_path)), "hold buffers found")


def test_hold_share_fails_on_a_non_buffer(tmp_path):
    layout = Layout()
    add_hold_buffers(layout, 1, "INVx1_ASAP7_75t_R")
    assert failed(check_hold(layout, str(tmp_path)), "hold buffer cells")


def test_hold_share_fails_without_layout(tmp_path):
    assert failed(run("hold_share.py", "--def", f"{tmp_path}/none.def", "--lef", *LEFS, "--prefix", "hold"), "input")


def check_slvt(layout, folder, netlist=False):
    layout.write(folder)
    source = ["--netlist", f"{folder}/rru.v"] if netlist else ["--def", f"{folder}/rru.def"]
    return run("slvt_share.py", *source, "--lef", *LEFS)


def test_slvt_share_passes(tmp_path):
    assert passed(check_slvt(Layout(), str(tmp_path)))


def test_slvt_share_passes_on_netlist(tmp_path):
    assert passed(check_slvt(Layout(), str(tmp_path), netlist=True))


def test_slvt_share_fails(tmp_path):
    layout = Layout()
    for name in [name for name, cell in layout.cells.items() if cell[0].endswith("_R")][:8]:
        layout.cells[name][0] = layout.cells[name][0][:-1] + "SL"
    assert failed(check_slvt(layout, str(tmp_path)), "SLVT share")


def test_slvt_share_fails_on_netlist(tmp_path):
    layout = Layout()
    for name in [name for name, cell in layout.cells.items() if cell[0].endswith("_R")][:8]:
        layout.cells[name][0] = layout.cells[name][0][:-1] + "SL"
    assert failed(check_slvt(layout, str(tmp_path), netlist=True), "SLVT share")


def test_slvt_share_fails_on_unknown_cell(tmp_path):
    layout = Layout()
    layout.cells["hold0"][0] = "BUFx2_ASAP7_75t_XL"
    assert failed(check_slvt(layout, str(tmp_path)), "input")


# scan shift

def check_scan(layout, folder, listing=None):
    layout.write(folder)
    if listing:
        listing(f"{folder}/scan_chains.csv")
    environment = dict(os.environ, SIM_CMD=SIM_CMD)
    return run("scan_shift.py", "--netlist", f"{folder}/rru.v", "--chains", f"{folder}/scan_chains.csv",
               "--platform-dir", PLATFORM, "--models", *NETLIST_MODELS, "--out", f"{folder}/scan",
               environment=environment)


def lengthen_listing(path):
    with open(path, "a") as handle:
        handle.write("3,fab_clk,1,fab_reg0\n")


SCAN_CASES = {
    "chain miswired": (lambda layout: layout.move_terminal(("chain8_reg1", "SI"), "scan_net_7_0"), None,
                       "chain 8"),
    "chain mixes clocks": (lambda layout: layout.move_terminal(("chain9_reg0", "CLK"), "fab_clk"), None,
                           "chain 9"),
    "scan out open": (lambda layout: layout.move_terminal(("scan_out_buf2", "Y"), "scan_out_open"), None,
                      "chain 2"),
    "listing too long": (lambda layout: None, lengthen_listing, "chain 3"),
}


def test_scan_shift_passes(tmp_path):
    assert passed(check_scan(Layout(), str(tmp_path)))


@pytest.mark.parametrize("case", sorted(SCAN_CASES))
def test_scan_shift_fails(tmp_path, case):
    change, listing, rule = SCAN_CASES[case]
    layout = Layout()
    change(layout)
    assert failed(check_scan(layout, str(tmp_path), listing), rule)


def test_scan_shift_fails_without_simulator(tmp_path):
    folder = Layout().write(str(tmp_path))
    result = run("scan_shift.py", "--netlist", f"{folder}/rru.v", "--chains", f"{folder}/scan_chains.csv",
                 "--platform-dir", PLATFORM, "--sim-cmd", "", "--out", f"{folder}/scan")
    assert failed(result, "input")


# four-state run after reset

def check_xprop(folder, rtl=None, netlist=None):
    environment = dict(os.environ, SIM_CMD=SIM_CMD)
    if rtl:
        source = ["--sources", os.path.join(ROOT, "rtl", "rru_reset_sync.sv"), rtl]
    else:
        source = ["--netlist", netlist, "--platform-dir", PLATFORM, "--models", *NETLIST_MODELS]
    return run("xprop.py", *source, "--harness", os.path.join(SCRIPTS, "xprop_tb.sv"), "--out", folder,
               "--planes", "4", environment=environment)


def test_xprop_passes_on_rtl(tmp_path):
    assert passed(check_xprop(str(tmp_path), rtl=os.path.join(HERE, "xprop", "rru_known.sv")))


def test_xprop_fails_on_rtl(tmp_path):
    result = check_xprop(str(tmp_path), rtl=os.path.join(HERE, "xprop", "rru_unknown.sv"))
    assert failed(result, "control outputs known after reset")


def test_xprop_passes_on_netlist(tmp_path):
    assert passed(check_xprop(str(tmp_path), netlist=os.path.join(HERE, "xprop", "rru_gates.v")))


def test_xprop_fails_on_netlist(tmp_path):
    with open(os.path.join(HERE, "xprop", "rru_gates.v")) as handle:
        text = handle.read()
    # the egress valid register loses its reset
    broken = text.replace(".B(core_reset)", ".B(eg_valid)")
    assert broken != text
    netlist = tmp_path / "rru_gates.v"
    netlist.write_text(broken)
    result = check_xprop(str(tmp_path / "run"), netlist=str(netlist))
    assert failed(result, "control outputs known after reset")


# clock tree

def check_clocks(layout, folder, spef=True, schedule_text=None):
    layout.write(folder)
    if not spef:
        os.remove(f"{folder}/rru.spef")
    if schedule_text is not None:
        with open(f"{folder}/skew_schedule.csv", "w") as handle:
            handle.write(schedule_text)
    assert "{script}" in LAYOUT_RUN, "LAYOUT_RUN is not set, so the clock script cannot run"
    for corner in ("ss", "ff"):
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_LEFS=" ".join(LEFS),
                           CLOCK_LIBS=" ".join(libraries(corner.upper())), CLOCK_DEF=f"{folder}/rru.def",
                           CLOCK_SDC=f"{folder}/rru.sdc", CLOCK_SPEF=f"{folder}/rru.spef",
                           CLOCK_SCHEDULE=f"{folder}/skew_schedule.csv", CLOCK_OUT=f"{folder}/sessions/{corner}")
        log = f"{folder}/sessions/{corner}.log"
        os.makedirs(f"{folder}/sessions", exist_ok=True)
        command = LAYOUT_RUN.format(script=os.path.join(SCRIPTS, "clock_corner.tcl"), log=log)
        subprocess.run(command, shell=True, env=environment, timeout=1800)
        with open(log) as handle:
            print(handle.read()[-3000:])
    return run("clock_check.py", "--sessions", f"{folder}/sessions", "--schedule", f"{folder}/skew_schedule.csv",
               "--table", f"{folder}/skew_table.csv", "--source", f"{folder}/rru.def", f"{folder}/rru.spef",
               "--commit", "test")


CLOCK_CASES = {
    "insertion": (lambda layout: layout.delay_source("core_clk", 3), "SS core_clk insertion delay"),
    "skew": (lambda layout: layout.delay_terminal(("core_reg3", "CLK"), 5), "SS core_clk skew"),
    "offset": (lambda layout: layout.delay_terminal(("core_reg5", "CLK"), 5), "SS offsets"),
    "offset planned too far": (lambda layout: layout.schedule.update({"core_reg5/CLK": 150}),
                               "scheduled offsets"),
    "scheduled pin missing": (lambda layout: layout.schedule.update({"core_reg9/CLK": 10}),
                              "SS scheduled pins found"),
    "clock net without parasitics": (lambda layout: layout.unannotated.add("core_clk_leaf"), "SS clock parasitics"),
}


def test_clocks_pass(tmp_path):
    result = check_clocks(Layout(), str(tmp_path))
    assert passed(result)
    with open(tmp_path / "skew_table.csv") as handle:
        rows = handle.read().splitlines()
    assert rows[0].startswith("# written by scripts/clock_check.py (make check-clocks) at commit test, from ")
    assert rows[1].startswith("pin,clock,scheduled_ps,offset_ss_ps") and len(rows) == 4
    assert rows[2].startswith("core_reg5/CLK,core_clk,60,") and rows[3].startswith("u_spine.link1/clk,core_clk,-70,")
    assert "worst setup path on the capture side of a macro" in result[1]


def test_clocks_say_when_no_pin_has_an_offset(tmp_path):
    # the two pins that the small layout clocks apart go back to the tree
    layout = Layout()
    layout.schedule = {}
    layout.cell("clkbuf_link1", "BUFx4_ASAP7_75t_R", 199, (212000 - 1080) // 54)
    layout.connect("core_clk", ("clkbuf_link1", "A"))
    layout.move_terminal(("u_spine.link1", "clk"), "core_clk_link1")
    layout.connect("core_clk_link1", ("clkbuf_link1", "Y"))
    layout.move_terminal(("core_reg5", "CLK"), "core_clk_leaf")
    result = check_clocks(layout, str(tmp_path))
    assert passed(result)
    with open(tmp_path / "skew_table.csv") as handle:
        rows = handle.read().splitlines()
    assert len(rows) == 3 and rows[1].startswith("pin,clock,")
    assert rows[2] == "# no flop or macro clock pin has a scheduled offset"


@pytest.mark.parametrize("case", sorted(CLOCK_CASES))
def test_clocks_fail(tmp_path, case):
    change, rule = CLOCK_CASES[case]
    layout = Layout()
    change(layout)
    assert failed(check_clocks(layout, str(tmp_path)), rule)


def test_clocks_fail_without_macro_paths(tmp_path):
    layout = Layout()
    for name in list(layout.macros):
        remove = [terminals for terminals in layout.nets.values() if any(t[0] == name for t in terminals)]
        for terminals in remove:
            terminals[:] = [t for t in terminals if t[0] != name or t[1] in ("clk", "rclk", "wclk")]
    assert failed(check_clocks(layout, str(tmp_path)), "SS macro paths")


def test_clocks_fail_without_parasitics(tmp_path):
    assert failed(check_clocks(Layout(), str(tmp_path), spef=False), "input")


def test_clocks_fail_on_bad_schedule(tmp_path):
    result = check_clocks(Layout(), str(tmp_path), schedule_text="pin,offset_ps\ncore_reg5/CLK,early\n")
    assert failed(result, "input")


# supply feed points of the IR analysis

def power_layout():
    layout = Layout()
    layout.special["VDD"].append(("M7", 5000, 0, 5000, 90000))
    layout.special["VSS"] = [("M7", 15000, 0, 15000, 90000), ("M7", 25000, 0, 25000, 90000)]
    return layout


def power_config(folder, vdd_lines=("  [\"M7\", 1.0, 5.4],",)):
    path = f"{folder}/rru.toml"
    with open(path, "w") as handle:
        handle.write("[power]\nsources.VDD = [\n" + "\n".join(vdd_lines) + "\n]\nsources.VSS = [\n]\n")
    return path


def check_sources(layout, folder, config, mode="--check"):
    layout.write(folder)
    return run("power_sources.py", "--def", f"{folder}/rru.def", "--config", config, mode)


def test_power_sources_pass_once_written(tmp_path):
    layout = power_layout()
    config = power_config(tmp_path)
    assert check_sources(layout, str(tmp_path), config, "--write")[0] == 0
    assert passed(check_sources(layout, str(tmp_path), config))
    with open(config) as handle:
        text = handle.read()
    assert '["M7", 5.000, 5.4], ["M7", 5.000, 27.0], ["M7", 5.000, 48.6], ["M7", 5.000, 70.2]' in text
    assert '["M7", 15.000, 16.2]' in text and '["M7", 25.000, 81.0]' in text


def test_power_sources_fail_on_a_stale_list(tmp_path):
    assert failed(check_sources(power_layout(), str(tmp_path), power_config(tmp_path)), "power sources")


def test_power_sources_fail_without_a_strap(tmp_path):
    layout = power_layout()
    del layout.special["VSS"]
    config = power_config(tmp_path)
    assert failed(check_sources(layout, str(tmp_path), config, "--write"), "power sources")


def test_power_sources_fail_without_a_list(tmp_path):
    config = f"{tmp_path}/rru.toml"
    with open(config, "w") as handle:
        handle.write("[power]\n")
    assert failed(check_sources(power_layout(), str(tmp_path), config), "power sources")


# release latency

def check_release(folder, *options, monitor=True):
    environment = dict(os.environ, SIM_CMD=SIM_CMD)
    files = ["--files", os.path.join(ROOT, "tb", "files.f"), "--root", ROOT]
    if monitor:
        files += ["--monitor", os.path.join(ROOT, "tb", "rru_release_monitor.sv")]
    return run("release_latency.py", *files, "--out", folder, *options, environment=environment)


def test_release_latency_passes(tmp_path):
    assert passed(check_release(str(tmp_path)))


def test_release_latency_fails_over_limit(tmp_path):
    assert failed(check_release(str(tmp_path), "--limit", "1"), "release latency")


def test_release_latency_fails_without_measurement(tmp_path):
    assert failed(check_release(str(tmp_path), monitor=False), "packets measured")
