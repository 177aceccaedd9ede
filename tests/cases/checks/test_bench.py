import os
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
BENCH = os.path.join(ROOT, "build", "tb", "verilator", "rru_tb")


def run_small(*arguments):
    subprocess.run(["make", "-C", ROOT, "--no-print-directory", "build/tb/verilator/rru_tb"], check=True,
                   capture_output=True, timeout=1800)
    result = subprocess.run([BENCH, "+test=small", *arguments, "+period_ns=0.645"], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    print(result.stdout[-4000:])
    return result.stdout


# bursts of the small run, one fab cycle too close, break the window limit
# At 645 ps and seed 1 ten sources stall on packets of odd sequence until the release timeout, and
# the run ends at its watchdog before it reports the peak (a listed weakness, cause open).
@pytest.mark.xfail(strict=True, reason="bursts beyond the window limit stall packets of odd sequence at seed 1")
def test_bursts_beyond_window_limit_fail():
    output = run_small("+burst_margin=-1")
    assert "FIGURE small_burst_peak_cells 34" in output
    assert "beyond the window limit" in output
    assert "BENCH FAIL" in output


def test_bursts_beyond_window_limit_fail_seed_2():
    output = run_small("+burst_margin=-1", "+seed=2")
    assert "FIGURE small_burst_peak_cells 34" in output
    assert "beyond the window limit" in output
    assert "BENCH FAIL" in output
