import functools
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from nme_model import (DRIFT_FALLING_REF, DRIFT_PIXELS, DRIFT_RISING_REF, TAPS, bin_key,  # noqa: E402
                       run_scenario, update)

BENCH = ROOT / "tb" / "torus_nme_tb.sv"
LSB = 256  # one LSB of s in mean units


def bench_figures():
    figures = dict(re.findall(r"localparam (?:int|longint) (DRIFT_\w+) = (-?\d+);", BENCH.read_text()))
    names = ("DRIFT_PIXELS", "DRIFT_RISING_BASE", "DRIFT_RISING_ROUNDED", "DRIFT_FALLING_BASE",
             "DRIFT_FALLING_ROUNDED")
    missing = [name for name in names if name not in figures]
    assert not missing, f"testbench lacks {missing}"
    return {name: int(figures[name]) for name in names}


@functools.cache
def settled_means(rounding):
    _, engine = run_scenario("drift", rounding)
    rising = {engine.maps[tap][bin_key(0, DRIFT_RISING_REF, engine.held.gray_thr)] for tap in range(TAPS)}
    falling = {engine.maps[tap][bin_key(0, DRIFT_FALLING_REF, engine.held.gray_thr)] for tap in range(TAPS)}
    assert len(rising) == len(falling) == 1
    return rising.pop(), falling.pop()


@pytest.mark.parametrize("rounding, suffix", [(False, "BASE"), (True, "ROUNDED")])
def test_drift_figures_match_the_bench(rounding, suffix):
    figures = bench_figures()
    rising, falling = settled_means(rounding)
    assert figures["DRIFT_PIXELS"] == DRIFT_PIXELS
    assert rising.mean == figures[f"DRIFT_RISING_{suffix}"]
    assert falling.mean == figures[f"DRIFT_FALLING_{suffix}"]
    assert rising.count == falling.count == DRIFT_PIXELS


@pytest.mark.parametrize("rounding", [False, True])
def test_drift_means_are_settled(rounding):
    for state, s in zip(settled_means(rounding), (1, -1)):
        after, _ = update(state, s, 8, rounding)
        assert (after.mean, after.var) == (state.mean, state.var)


def test_rounding_removes_the_drift():
    rising_base, falling_base = settled_means(False)
    rising_rounded, falling_rounded = settled_means(True)
    assert LSB - rising_base.mean > LSB // 2
    assert falling_base.mean == -LSB
    assert abs(LSB - rising_rounded.mean) <= LSB // 2
    assert abs(-LSB - falling_rounded.mean) <= LSB // 2
