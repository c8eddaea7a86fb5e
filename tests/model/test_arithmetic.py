import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from nme_model import (COUNT_MAX, CTRL, MAP_BASE, BinState, Config, Engine, flagged,  # noqa: E402
                       update)
from tap_pipeline import run_pipeline, run_sequential  # noqa: E402

HIGH_GRAY = [1023] * 15


def alternate(state, pixels, k, rounding, thr_sq, min_count):
    flags = []
    history = []
    for i in range(pixels):
        s = 1 if i % 2 == 0 else -1
        new, q = update(state, s, k, rounding)
        flags.append(flagged(state, q, thr_sq, min_count, True))
        state = new
        history.append(state)
    return flags, history


# STALE VARIANCE EXAMPLE
def test_second_pixel_judged_against_first_update():
    old = BinState(mean=0, var=4 * 2048, count=0)
    thr_sq = 0x20 * 0x20  # T = 2.0

    first, q = update(old, 10, 1)
    assert flagged(old, q, thr_sq, 0, True)
    assert first == BinState(mean=5 * 256, var=52 * 2048, count=1)

    second, q = update(first, 12, 1)
    assert q == (7 * 256) ** 2
    assert not flagged(first, q, thr_sq, 0, True)
    assert flagged(old, q, thr_sq, 0, True)  # the stale variance would flag


def test_stale_variance_pipeline_gives_no_flag():
    memory = [BinState()] * 128
    memory[0] = BinState(mean=0, var=4 * 2048, count=0)
    stream = [(1, 10, 0, True, True, 0x400), (1, 12, 0, True, True, 0x400)]
    flags, _, unknown = run_pipeline(stream, 1, 0, memory=memory)
    assert flags == [True, False]
    assert unknown == 0
    assert run_sequential(stream, 1, 0, memory=memory)[0] == [True, False]


def test_stale_variance_at_the_ports():
    config = Config(k=1, learn_en=1, detect_en=1, gray_thr=HIGH_GRAY, class_thr=[0x20] + [0] * 7)
    engine = Engine(config, taps=1)
    engine.maps[0][0] = BinState(mean=0, var=4 * 2048, count=0)
    engine.axi_write(CTRL, 1)
    outputs = [engine.step(1, [110], [100], [0], 1), engine.step(1, [112], [100], [0], 1)]
    outputs += engine.idle(30)
    records = [data for valid, data in outputs if valid]
    assert records == [(0 << 16) | 1]


# QUIET BIN
def test_quiet_bin_base_revision():
    flags, history = alternate(BinState(), 6000, 8, False, 0x40 * 0x40, 32)
    assert not any(flags)
    settled = history[-2000:]
    assert all(abs(state.mean) <= 1 for state in settled)
    # 1809 LSB is 0.8833; the mean alternates between 0 and -1/256, so dd alternates 2048 and 2064
    assert {state.var for state in settled} == {1809}


def test_quiet_bin_base_flags_only_while_variance_is_young():
    flags, _ = alternate(BinState(), 6000, 8, False, 0x40 * 0x40, 0)
    flagged_at = [i for i, flag in enumerate(flags) if flag]
    assert flagged_at == list(range(len(flagged_at)))
    assert 0 < len(flagged_at) < 32


def test_quiet_bin_rounding_revision():
    flags, history = alternate(BinState(), 6000, 8, True, 0x40 * 0x40, 32)
    assert not any(flags)
    settled = history[-2000:]
    assert {state.mean for state in settled} == {0, 1}
    assert {state.var for state in settled} == {1937}


def test_rounding_moves_only_the_shifts():
    state = BinState(mean=-300, var=5000, count=7)
    for s in (-1023, -3, 0, 5, 1023):
        for k in range(1, 9):
            base, q_base = update(state, s, k, False)
            rounded, q_round = update(state, s, k, True)
            d = s * 256 - state.mean
            assert q_base == q_round == d * d
            assert rounded.mean - base.mean in (0, 1)
            assert rounded.var - base.var in (0, 1)
            assert rounded.count == base.count == 8


# COUNT
def test_count_saturates():
    config = Config(k=3, min_count=COUNT_MAX, learn_en=1, detect_en=1, gray_thr=HIGH_GRAY,
                    class_thr=[0] + [0] * 7)
    engine = Engine(config, taps=1)
    word = BinState(mean=0, var=0, count=COUNT_MAX - 1).word()
    assert engine.axi_write(MAP_BASE + 4, word >> 32) == 0
    assert engine.axi_write(MAP_BASE, word & 0xFFFFFFFF) == 0
    engine.axi_write(CTRL, 1)
    outputs = [engine.step(1, [100 + i], [100], [0], 1) for i in (1, 1, 1)]
    outputs += engine.idle(30)
    engine.axi_write(CTRL, 0)
    engine.idle(20)
    masks = [data & 0xFFFF for valid, data in outputs if valid]
    indexes = [data >> 16 for valid, data in outputs if valid]
    assert masks == [1, 1]
    assert indexes == [1, 2]  # count 4094 is below the minimum, 4095 reaches it
    status, high = engine.axi_read(MAP_BASE + 4)
    assert status == 0
    assert high >> 20 == COUNT_MAX


def test_map_word_fields():
    state = BinState(mean=-(1 << 18), var=(1 << 33) - 1, count=0xABC)
    word = state.word()
    assert word >> 52 == 0xABC
    assert (word >> 19) & ((1 << 33) - 1) == (1 << 33) - 1
    assert word & ((1 << 19) - 1) == 1 << 18
    assert BinState.from_word(word) == state
