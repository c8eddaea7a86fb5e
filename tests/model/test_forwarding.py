import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from nme_model import BinState  # noqa: E402
from tap_pipeline import FORWARD_WINDOW, run_pipeline, run_sequential  # noqa: E402

THR_SQ = [0, 0x100, 0x400, 0x1000]


def pair_stream(gap, learn, filler_key=5):
    stream = [(1, 37, 1, learn, True, 0x400)]
    stream += [(1, -3, filler_key, True, True, 0x400)] * (gap - 1)
    stream += [(1, 12, 1, learn, True, 0x400)]
    return stream


def random_stream(generator, cycles, keys):
    learn = {key: generator.random() < 0.7 for key in range(keys)}
    stream = []
    for _ in range(cycles):
        key = generator.randrange(keys)
        valid = generator.random() < 0.85
        s = generator.randint(-1023, 1023) if generator.random() < 0.1 else generator.randint(-20, 20)
        stream.append((valid, s, key, learn[key], generator.random() < 0.8, generator.choice(THR_SQ)))
    return stream


def check_equal(stream, k, min_count, rounding, memory=None):
    flags, pipe_memory, unknown = run_pipeline(stream, k, min_count, rounding, memory=memory)
    ref_flags, ref_memory = run_sequential(stream, k, min_count, rounding, memory=memory)
    assert unknown == 0
    assert flags == ref_flags
    assert pipe_memory == ref_memory


def test_window_is_six():
    assert FORWARD_WINDOW == 6


@pytest.mark.parametrize("rounding", [False, True])
@pytest.mark.parametrize("gap", range(1, 10))
def test_every_gap(gap, rounding):
    memory = [BinState(mean=200, var=3000, count=9)] * 128
    for k in (1, 4, 8):
        check_equal(pair_stream(gap, True), k, 0, rounding, memory)


@pytest.mark.parametrize("gap", range(1, 10))
def test_every_gap_with_bubbles(gap):
    stream = [(1, 37, 1, True, True, 0x400)]
    stream += [(0, 0, 1, True, True, 0x400)] * (gap - 1)
    stream += [(1, 12, 1, True, True, 0x400)]
    check_equal(stream, 1, 0, False)


@pytest.mark.parametrize("gap", range(1, 8))
def test_detect_only_changes_nothing(gap):
    memory = [BinState(mean=-500, var=9000, count=3)] * 128
    stream = pair_stream(gap, False)
    check_equal(stream, 2, 0, False, memory)
    _, pipe_memory, _ = run_pipeline(stream, 2, 0, memory=memory)
    assert pipe_memory[1] == memory[1]


def test_flat_region_every_cycle():
    stream = [(1, 3 + (i % 5), 0, True, True, 0x400) for i in range(300)]
    for k in (1, 8):
        check_equal(stream, k, 0, False)
        check_equal(stream, k, 0, True)


@pytest.mark.parametrize("seed", range(12))
def test_random_streams(seed):
    generator = random.Random(seed)
    stream = random_stream(generator, 800, generator.choice([1, 2, 3]))
    check_equal(stream, generator.randint(1, 8), generator.randint(0, 4), seed % 2 == 1)


def test_repeat_periods_one_to_eight():
    for period in range(1, 9):
        stream = [(1, (i * 7) % 23 - 11, i % period, True, True, 0x400) for i in range(200)]
        check_equal(stream, 2, 0, False)
