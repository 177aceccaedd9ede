import glob
import os
import re
import shutil
import subprocess
import sys
import tomllib

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, HERE)

import views_case  # noqa: E402
from layout_case import Layout  # noqa: E402
from test_checks import LAYOUT_RUN, PLATFORM, failed, libraries, passed, run  # noqa: E402

TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
LIMITS = os.path.join(ROOT, "signoff", "rru-1g55.limits.toml")
CONFIG = os.path.join(ROOT, "signoff", "rru-1g55.toml")


def edit(path, old, new, count=1):
    with open(path) as handle:
        text = handle.read()
    assert old in text, f"{old!r} is not in {path}"
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, count))


# abstract

def check_lef(folder):
    return run("check_views.py", "lef", "--lef", f"{folder}/rru.lef", "--tech-lef", TECH_LEF,
               "--def", views_case.write_def(folder))


def lef_pin(name):
    entry = next(port for port in views_case.PORTS if port[0] == name)
    x1, y1, x2, y2 = views_case.pin_box(entry[2], entry[3])
    return f"RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


LEF_CASES = {
    "pin off the edge": (lambda path: edit(path, lef_pin("cfg_req"), "RECT 1.000 7.988 1.084 8.012 ;"),
                         "pins on the edge"),
    "pin on another layer": (lambda path: edit(path, "LAYER M4 ;\n        " + lef_pin("cfg_ack"),
                                                "LAYER M3 ;\n        " + lef_pin("cfg_ack")), "pin layers"),
    "pin missing": (lambda path: edit(path, "  PIN eg_ready\n", "  PIN eg_ready_unused\n"), "pins"),
    "plane pin on the south edge": (lambda path: edit(path, lef_pin("pl_valid[1]"), "RECT 59.988 0.000 60.012 0.084 ;"),
                                    "pl_* on the north edge"),
    "obstruction missing": (lambda path: edit(path, "    LAYER M3 ;\n      RECT 0 0 100 25 ;\n", ""),
                            "obstructions up to M7"),
    "supply on M8": (lambda path: edit(path, "      LAYER M7 ;\n        RECT 20", "      LAYER M8 ;\n        RECT 20"),
                     "supply pins"),
    "unclosed macro": (lambda path: edit(path, "END rru\nEND LIBRARY\n", ""), "input"),
}


def test_lef_passes(tmp_path):
    views_case.write_lef(str(tmp_path))
    assert passed(check_lef(str(tmp_path)))


@pytest.mark.parametrize("case", sorted(LEF_CASES))
def test_lef_fails(tmp_path, case):
    change, rule = LEF_CASES[case]
    change(views_case.write_lef(str(tmp_path)))
    assert failed(check_lef(str(tmp_path)), rule)


# timing model

def check_liberty(folder, config=CONFIG):
    driver = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*")))
    return run("check_views.py", "liberty", "--liberty", f"{folder}/rru_ss.lib", "--def", views_case.write_def(folder),
               "--arrivals", views_case.write_references(folder), "--driver-lib", *driver,
               "--sdc", views_case.write_sdc(folder), "--limits", LIMITS, "--config", config)


LIBERTY_CASES = {
    "hold arc missing": (lambda path: edit(path, "        timing_type : hold_rising;", "        timing_type : hold_falling;"),
                         "pl_* inputs on fab_clk"),
    "arc to another clock": (lambda path: edit(path, '        related_pin : "fab_clk";\n        timing_type : setup_rising;',
                                               '        related_pin : "core_clk";\n        timing_type : setup_rising;'),
                             "pl_* inputs on fab_clk"),
    "setup over budget": (lambda path: edit(path, '"-40,-42,-44"', '"60,58,56"'), "eg_* inputs budget"),
    "clock to output over budget": (lambda path: edit(path, '"450,460,470"', '"650,660,670"', 2),
                                    "eg_* outputs budget"),
    "clock to output under hold": (lambda path: edit(path, '"500,510,520"', '"200,210,220"', 2),
                                   "pl_* outputs budget"),
    "minimum period over the period": (lambda path: edit(path, 'values("595")', 'values("700")'), "core_clk pin"),
    "pin missing": (lambda path: edit(path, 'pin("eg_ready")', 'pin("eg_ready_unused")'), "pins"),
    "group not closed": (lambda path: edit(path, "  }\n}\n", "  }\n"), "input"),
}


def test_liberty_passes(tmp_path):
    views_case.write_liberty(str(tmp_path))
    assert passed(check_liberty(str(tmp_path)))


@pytest.mark.parametrize("case", sorted(LIBERTY_CASES))
def test_liberty_fails(tmp_path, case):
    change, rule = LIBERTY_CASES[case]
    change(views_case.write_liberty(str(tmp_path)))
    assert failed(check_liberty(str(tmp_path)), rule)


# The small model read by the timer as a cell, with the sign-off's port driver, uncertainty and
# derates, gives the eg_ready slack that the check's budget margins must repeat. The edge cases
# move one arc until the timer reads the given slack, so a model that misses its budget by 1 ps is
# judged by the timer, not by the check.
def timed_model(folder, **arcs):
    assert "{script}" in LAYOUT_RUN, "LAYOUT_RUN is not set, so the timer cannot run"
    views_case.write_liberty(folder, **arcs)
    entries = {}
    for path in (LIMITS, os.path.join(ROOT, "signoff", "rru.common.toml")):
        with open(path, "rb") as handle:
            for kind, rows in tomllib.load(handle).get("timing", {}).items():
                for row in rows:
                    if "func" in row.get("modes", ["func"]):
                        entries.setdefault((kind, row["name"]), row)
    clock = entries["clock", "core_clk"]
    budget = entries["port", "eg_*"]["input_ns"]
    driver = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*")))
    session = views_case.write_model_session(folder, driver, entries["port", "*"]["driver"],
                                             [value * 1000 for value in budget],
                                             [value * 1000 for value in clock["uncertainty_ns"]])
    if os.path.exists(f"{folder}/model_slack.csv"):
        os.remove(f"{folder}/model_slack.csv")
    subprocess.run(LAYOUT_RUN.format(script=session, log=f"{folder}/model_session.log"), shell=True, timeout=600)
    with open(f"{folder}/model_slack.csv") as handle:
        return tuple(float(value) for value in handle.read().split(","))


def input_margins(result):
    line = next(line for line in result[1].splitlines() if "eg_* inputs budget:" in line)
    match = re.search(r"setup margin (\S+) ps at eg_ready, hold margin (\S+) ps at eg_ready", line)
    assert match, line
    return float(match.group(1)), float(match.group(2))


def test_liberty_input_margins_are_the_timers(tmp_path):
    slack = timed_model(str(tmp_path))
    assert input_margins(check_liberty(str(tmp_path))) == pytest.approx(slack, abs=0.06)


@pytest.mark.parametrize("side, target", [("setup", -1.0), ("setup", 1.0), ("hold", -1.0), ("hold", 1.0)])
def test_liberty_budget_at_its_edge(tmp_path, side, target):
    index = 0 if side == "setup" else 1
    base = {"setup": views_case.SETUP, "hold": views_case.HOLD}[side]["core_clk"]
    slack = timed_model(str(tmp_path))[index]
    moved = timed_model(str(tmp_path), **{side: {"core_clk": base + slack - target}})
    assert moved[index] == pytest.approx(target, abs=0.01)
    result = check_liberty(str(tmp_path))
    if target < 0:
        assert failed(result, "eg_* inputs budget")
    else:
        assert passed(result)


# the port driver stands in a file that the configuration includes
def test_liberty_fails_without_the_included_driver(tmp_path):
    views_case.write_liberty(str(tmp_path))
    os.makedirs(f"{tmp_path}/signoff")
    shutil.copy(LIMITS, f"{tmp_path}/signoff/rru.limits.toml")
    config = f"{tmp_path}/signoff/rru.toml"
    with open(config, "w") as handle:
        handle.write('include = ["signoff/rru.limits.toml"]\n')
    assert failed(check_liberty(str(tmp_path), config), "input")


def test_liberty_fails_without_arrivals(tmp_path):
    views_case.write_liberty(str(tmp_path))
    check_liberty(str(tmp_path))
    os.remove(f"{tmp_path}/model_references_SS.csv")
    driver = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*")))
    result = run("check_views.py", "liberty", "--liberty", f"{tmp_path}/rru_ss.lib", "--def", f"{tmp_path}/rru.def",
                 "--arrivals", f"{tmp_path}/model_references_SS.csv", "--driver-lib", *driver,
                 "--sdc", f"{tmp_path}/rru_func_ss.sdc", "--limits", LIMITS, "--config", CONFIG)
    assert failed(result, "input")


# hand-off constraints

def check_sdc(*paths):
    return run("check_views.py", "sdc", "--sdc", *paths, "--limits", LIMITS)


SDC_CASES = {
    "sources a script": (lambda path: edit(path, "current_design rru\n", "current_design rru\nsource /opt/tools/sdc.tcl\n"),
                         "func SS names no file"),
    "a helper's command": (lambda path: edit(path, "current_design rru\n", "current_design rru\nset outside [at_mean_arrival core_clk]\n"),
                           "func SS SDC commands only"),
    "a variable": (lambda path: edit(path, "-period 645.0000", "-period $core_period"), "func SS SDC commands only"),
    "a reference pin": (lambda path: edit(path, "-min -add_delay [get_ports {eg_ready}]",
                                          "-min -add_delay -reference_pin [get_pins {u_regs.counter_q/CLK}] "
                                          "[get_ports {eg_ready}]"), "func SS delays as numbers"),
    "another period": (lambda path: edit(path, "-period 645.0000", "-period 700.0000"), "func SS mode"),
    "scan shift enabled": (lambda path: edit(path, "set_case_analysis 0", "set_case_analysis 1"), "func SS mode"),
}


def test_sdc_passes(tmp_path):
    assert passed(check_sdc(views_case.write_sdc(str(tmp_path)), views_case.write_sdc(str(tmp_path), "shift")))


@pytest.mark.parametrize("case", sorted(SDC_CASES))
def test_sdc_fails(tmp_path, case):
    change, rule = SDC_CASES[case]
    path = views_case.write_sdc(str(tmp_path))
    change(path)
    assert failed(check_sdc(path), rule)


def test_sdc_fails_on_shift_held_low(tmp_path):
    path = views_case.write_sdc(str(tmp_path), "shift")
    edit(path, "set_case_analysis 1", "set_case_analysis 0")
    assert failed(check_sdc(path), "shift SS mode")


# the hand-off constraints against the netlist, in the timer

def readback(folder, handoff, out):
    assert "{script}" in LAYOUT_RUN, "LAYOUT_RUN is not set, so the timer cannot run"
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, VIEWS_LIBS=" ".join(libraries("SS")), VIEWS_NETLIST=f"{folder}/rru.v",
                       VIEWS_SPEF=f"{folder}/rru.spef", VIEWS_SDC=handoff, VIEWS_OUT=out)
    command = LAYOUT_RUN.format(script=os.path.join(ROOT, "scripts", "views_timing.tcl"), log=f"{out}/session.log")
    subprocess.run(command, shell=True, env=environment, timeout=1800)
    return out


def check_timing(tmp_path, change=None, layout=None):
    # the layout's own constraints stand for the signed-off ones, and a changed copy for the hand-off
    folder = str(tmp_path)
    (layout or Layout()).write(folder)
    signed_off = readback(folder, f"{folder}/rru.sdc", f"{folder}/signed_off")
    os.makedirs(f"{folder}/work", exist_ok=True)
    shutil.copy(f"{signed_off}/ports.csv", f"{folder}/work/ports_func_SS.csv")
    views_case.write(f"{folder}/work", "references_func_SS.csv",
                     ["clock,pin,early_ps,late_ps", "core_clk,core_reg0/CLK,20.0,25.0"])
    handoff = f"{folder}/handoff/func_ss.sdc"
    os.makedirs(os.path.dirname(handoff), exist_ok=True)
    shutil.copy(f"{folder}/rru.sdc", handoff)
    if change:
        change(handoff)
    readback(folder, handoff, f"{folder}/func_ss")
    return run("check_views.py", "timing", "--work", f"{folder}/work", "--readback", f"{folder}/func_ss")


TIMING_CASES = {
    "an easier input delay": (lambda path: edit(path, "set_input_delay 100 -clock core_clk", "set_input_delay 50 -clock core_clk"),
                              "func SS never easier"),
    "a harder output delay": (lambda path: edit(path, "set_output_delay 100 -clock core_clk",
                                                "set_output_delay 160 -clock core_clk"), "func SS loss within the clock spread"),
    "a port left out": (lambda path: edit(path, "set_output_delay 400 -clock fab_clk [get_ports {pl_credit[0]}]\n", ""),
                        "func SS same ports timed"),
    "a port that is not there": (lambda path: edit(path, "set_propagated_clock", "set_input_delay 5 -clock core_clk "
                                                   "[get_ports nothing_here]\nset_propagated_clock"), "func SS reads cleanly"),
}


def test_timing_passes(tmp_path):
    assert passed(check_timing(tmp_path))


@pytest.mark.parametrize("case", sorted(TIMING_CASES))
def test_timing_fails(tmp_path, case):
    change, rule = TIMING_CASES[case]
    assert failed(check_timing(tmp_path, change), rule)


def test_timing_fails_on_a_net_without_parasitics(tmp_path):
    layout = Layout()
    layout.unannotated.add("core_data5")
    assert failed(check_timing(tmp_path, layout=layout), "func SS parasitics")


def test_timing_fails_without_session(tmp_path):
    os.makedirs(f"{tmp_path}/func_ss")
    assert failed(run("check_views.py", "timing", "--work", str(tmp_path), "--readback", f"{tmp_path}/func_ss"), "input")


# netlist, parasitics and GDS

def check_files(folder, **gds):
    views_case.write_lef(folder)
    return run("check_views.py", "files", "--def", views_case.write_def(folder), "--netlist",
               views_case.write_netlist(folder), "--lef", f"{folder}/rru.lef", "--gds",
               views_case.write_gds(folder, **gds), "--spef", views_case.write_spef(folder),
               views_case.write_spef(folder, "rru_ff.spef"))


def test_files_pass(tmp_path):
    assert passed(check_files(str(tmp_path)))


def test_files_fail_on_a_layer_above_m7(tmp_path):
    assert failed(check_files(str(tmp_path), high_layer=True), "GDS")


def test_files_fail_on_a_cell_without_layout(tmp_path):
    assert failed(check_files(str(tmp_path), stray_reference=True), "GDS")


def test_files_fail_on_a_missing_port(tmp_path):
    original = views_case.write_netlist

    def short_netlist(folder):
        path = original(folder)
        edit(path, "  input eg_ready;\n", "")
        edit(path, " eg_ready,", "")
        return path

    views_case.write_netlist = short_netlist
    try:
        assert failed(check_files(str(tmp_path)), "netlist ports")
    finally:
        views_case.write_netlist = original


def test_files_fail_on_parasitics_of_another_design(tmp_path):
    original = views_case.write_spef

    def other_spef(folder, name="rru_ss.spef"):
        path = original(folder, name)
        edit(path, '*DESIGN "rru"', '*DESIGN "other"')
        return path

    views_case.write_spef = other_spef
    try:
        assert failed(check_files(str(tmp_path)), "rru_ss.spef")
    finally:
        views_case.write_spef = original
