import os
import re
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
BENCH = os.path.join(ROOT, "build", "tb", "verilator", "rru_tb")

SATURATED_CREDIT_LIMIT = 47
SATURATED_CELLS_PER_CYCLE = 0.5
SATURATING = "above the window limit, the windows saturate"
BEYOND_EGRESS = "above the egress rate, in neither regime"
COUNTERS = re.compile(r"ns (small [a-z ]+): in \d+ out \d+ packets \d+ crc \d+ source \d+ format \d+ long \d+ "
                      r"noslot (\d+) resync \d+ lost (\d+) window (\d+) skip (\d+)")


def run_small(*arguments):
    subprocess.run(["make", "-C", ROOT, "--no-print-directory", "build/tb/verilator/rru_tb"], check=True,
                   capture_output=True, timeout=1800)
    result = subprocess.run([BENCH, "+test=small", *arguments, "+period_ns=0.645"], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    print(result.stdout[-4000:])
    return result.stdout


def figure(output, name):
    found = re.findall(rf"^FIGURE {name} (\S+)$", output, re.MULTILINE)
    return float(found[-1]) if found else None


def counters(output, phase):
    for match in COUNTERS.finditer(output):
        if match.group(1) == phase:
            noslot, lost, window, skip = (int(value) for value in match.group(2, 3, 4, 5))
            return {"noslot": noslot, "lost": lost, "window": window, "skip": skip}
    return None


# what the interface promises for bursts above the window limit, as a list of what the run broke
def above_limit_misses(output, regime):
    misses = []
    if regime not in output:
        misses.append("regime not reported")
    if "BENCH PASS" not in output or "BENCH FAIL" in output:
        misses.append("bench verdict not a pass")
    if " ERROR " in output:
        misses.append("errors reported")
    if "was passed over" in output:
        misses.append("a sequence was passed over")
    before = counters(output, "small below the window limit")
    after = counters(output, "small in bursts above the window limit")
    if before is None or after is None:
        misses.append("counter lines missing")
    else:
        misses += [f"{name} rose by {after[name] - before[name]} in the bursts" for name in after
                   if after[name] != before[name]]
    cells = figure(output, "small_burst_peak_cells")
    if cells is None or cells <= 32:
        misses.append("bursts not above the window limit")
    rate = figure(output, "small_burst_cells_per_cycle")
    if rate is None or rate < SATURATED_CELLS_PER_CYCLE:
        misses.append(f"delivered {rate} cells per core cycle")
    credit = figure(output, "small_burst_credit_cycles")
    if credit is None or (regime == SATURATING and credit > SATURATED_CREDIT_LIMIT):
        misses.append(f"credit returned after {credit} fab cycles")
    return misses


# Release 2.0 stalled ten sources here at 645 ps until the release timeout passed their sequences
def test_bursts_beyond_window_limit():
    output = run_small("+burst_margin=-1")
    assert "FIGURE small_burst_peak_cells 34" in output
    assert "beyond the window limit" in output
    assert above_limit_misses(output, SATURATING) == []


def test_bursts_beyond_window_limit_seed_2():
    output = run_small("+burst_margin=-1", "+seed=2")
    assert "FIGURE small_burst_peak_cells 34" in output
    assert "beyond the window limit" in output
    assert above_limit_misses(output, SATURATING) == []


def test_two_cell_bursts_beyond_egress_rate():
    output = run_small("+burst_margin=-1", "+burst_packet_cells=2")
    assert "beyond the egress rate" in output
    assert above_limit_misses(output, BEYOND_EGRESS) == []


# a packet lost before the port is passed by the release timeout, which the checks must catch
def test_timeout_pass_fails_bursts_beyond_window_limit():
    output = run_small("+burst_margin=-1", "+seed=2", "+burst_lose_packet")
    misses = above_limit_misses(output, SATURATING)
    assert "a sequence was passed over" in misses
    assert "skip rose by 1 in the bursts" in misses
    assert "BENCH FAIL" in output
    assert "TIMEOUT_SKIP counted 1 passes during the bursts" in output
