import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from nme_model import (CLASS_EN, CLASS_THR0, CTRL, DROPS, GRAY_THR0, MAP_BASE, MIN_COUNT,  # noqa: E402
                       OKAY, SLVERR, STATUS, WEIGHT, BinState, Config, Engine)


def map_address(group, local_tap, key, half):
    return MAP_BASE + group * 0x1000 + local_tap * 0x400 + key * 8 + half * 4


def test_reset_values():
    engine = Engine()
    for addr in (CTRL, STATUS, DROPS, WEIGHT, MIN_COUNT, CLASS_EN, GRAY_THR0 + 56, CLASS_THR0 + 28):
        assert engine.axi_read(addr) == (OKAY, 0)


def test_configuration_round_trip():
    engine = Engine()
    assert engine.axi_write(WEIGHT, 0xFFFFFFFF) == OKAY
    assert engine.axi_read(WEIGHT) == (OKAY, 7)
    assert engine.regs.k == 8
    assert engine.axi_write(MIN_COUNT, 0x12345) == OKAY
    assert engine.axi_read(MIN_COUNT) == (OKAY, 0x345)
    assert engine.axi_write(CLASS_EN, 0xABCD1234) == OKAY
    assert engine.axi_read(CLASS_EN) == (OKAY, 0x1234)
    assert engine.axi_write(GRAY_THR0 + 4 * 14, 0xFFFF) == OKAY
    assert engine.axi_read(GRAY_THR0 + 4 * 14) == (OKAY, 0x3FF)
    assert engine.axi_write(CLASS_THR0 + 4 * 3, 0xFFFF0035) == OKAY
    assert engine.axi_read(CLASS_THR0 + 4 * 3) == (OKAY, 0x35 | ((0x35 * 0x35) << 16))
    assert engine.axi_write(CLASS_THR0 + 4 * 7, 0xFF) == OKAY
    assert engine.axi_read(CLASS_THR0 + 4 * 7) == (OKAY, 0xFF | (0xFE01 << 16))


def test_low_address_bits_ignored():
    engine = Engine()
    assert engine.axi_write(WEIGHT + 3, 5) == OKAY
    assert engine.axi_read(WEIGHT + 1) == (OKAY, 5)


def test_slverr_rules():
    engine = Engine()
    assert engine.axi_write(WEIGHT, 1, strb=0x7) == SLVERR
    assert engine.axi_read(WEIGHT) == (OKAY, 0)
    for addr in (0x000C, 0x001C, 0x005C, 0x0080, 0x7FFC, 0xC000, 0xFFFC):
        assert engine.axi_read(addr) == (SLVERR, 0)
        assert engine.axi_write(addr, 1) == SLVERR
    assert engine.axi_write(STATUS, 0) == SLVERR
    assert engine.axi_write(DROPS, 0) == SLVERR
    assert engine.axi_write(CTRL, 3) == SLVERR
    assert engine.axi_read(CTRL) == (OKAY, 0)


def test_running_refuses_configuration_and_maps():
    engine = Engine()
    assert engine.axi_write(CTRL, 1) == OKAY
    assert engine.axi_read(STATUS) == (OKAY, 1)
    for addr in (WEIGHT, MIN_COUNT, CLASS_EN, GRAY_THR0, CLASS_THR0):
        assert engine.axi_write(addr, 1) == SLVERR
    assert engine.axi_write(CTRL, 2) == SLVERR
    assert engine.axi_read(map_address(0, 0, 0, 0)) == (SLVERR, 0)
    assert engine.axi_write(map_address(0, 0, 0, 0), 1) == SLVERR
    assert engine.axi_write(CTRL, 0) == OKAY
    assert engine.axi_write(WEIGHT, 1) == OKAY


def test_busy_until_the_last_pixel_reaches_the_queue():
    engine = Engine(Config(gray_thr=[1023] * 15), taps=1)
    engine.axi_write(CTRL, 1)
    engine.step(1, [100], [100], [0], 1)
    engine.axi_write(CTRL, 0)
    for _ in range(14):
        engine.step(cand_ready=1)
        assert engine.axi_read(STATUS) == (OKAY, 1)
        assert engine.axi_write(MIN_COUNT, 1) == SLVERR
    engine.step(cand_ready=1)
    assert engine.axi_read(STATUS) == (OKAY, 0)
    assert engine.axi_write(MIN_COUNT, 1) == OKAY


def test_map_halves():
    engine = Engine()
    high, low = map_address(3, 2, 127, 1), map_address(3, 2, 127, 0)
    assert engine.axi_write(low, 0x89ABCDEF) == OKAY
    assert engine.axi_write(high, 0x01234567) == OKAY
    assert engine.map_word(14, 127) == 0x0123456789ABCDEF
    assert engine.axi_write(low, 0) == OKAY
    assert engine.axi_read(high) == (OKAY, 0x01234567)
    assert engine.axi_read(low) == (OKAY, 0)
    assert engine.map_word(14, 126) == 0


def test_clear_zeroes_every_map():
    engine = Engine()
    engine.maps[5][9] = BinState(1, 2, 3)
    assert engine.axi_write(CTRL, 2) == OKAY
    assert engine.axi_read(CTRL) == (OKAY, 0)
    assert all(state == BinState() for tap in engine.maps for state in tap)


def test_cfg_reset_keeps_held_configuration_for_pixels_in_flight():
    config = Config(k=1, learn_en=1, detect_en=1, gray_thr=[1023] * 15)
    engine = Engine(config, taps=1)
    engine.axi_write(CTRL, 1)
    engine.step(1, [101], [100], [0], 1)
    engine.cfg_reset()
    assert engine.axi_read(CTRL) == (OKAY, 0)
    engine.step(1, [101], [100], [0], 1)  # not accepted, RUN is clear
    transferred = []
    for _ in range(30):
        if engine.cand_valid:
            transferred.append(engine.cand_data)
        engine.step(cand_ready=1)
    assert transferred == [1]
    assert engine.maps[0][0].count == 1
    assert engine.held.k == 1 and engine.held.learn_en == 0
