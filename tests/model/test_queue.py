import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from nme_model import CTRL, DROPS, Config, Engine  # noqa: E402

HIGH_GRAY = [1023] * 15


def flagging_engine(taps=1):
    # T = 0 and a zero variance flag every pixel with s != mean
    config = Config(k=1, learn_en=0, detect_en=1, gray_thr=HIGH_GRAY)
    engine = Engine(config, taps=taps)
    engine.axi_write(CTRL, 1)
    return engine


def flag_pixel(engine, cand_ready):
    return engine.step(1, [101] * engine.taps, [100] * engine.taps, [0] * engine.taps, cand_ready)


def quiet_pixel(engine, cand_ready):
    return engine.step(1, [100] * engine.taps, [100] * engine.taps, [0] * engine.taps, cand_ready)


def drain(engine, cycles):
    """Hold cand_ready high and return the indexes transferred."""
    indexes = []
    for _ in range(cycles):
        if engine.cand_valid:
            indexes.append(engine.cand_data >> 16)
        engine.step(cand_ready=1)
    return indexes


def test_latency_with_empty_queue():
    engine = flagging_engine(taps=16)
    outputs = [flag_pixel(engine, 0)]
    outputs += [engine.step(cand_ready=0) for _ in range(20)]
    valid = [v for v, _ in outputs]
    assert valid.index(True) == 17
    assert outputs[17][1] == 0xFFFF


def test_record_written_on_edge_fifteen():
    engine = flagging_engine()
    flag_pixel(engine, 0)
    for _ in range(14):
        engine.step(cand_ready=0)
    assert len(engine.queue) == 0
    engine.step(cand_ready=0)
    assert len(engine.queue) == 1


def test_one_record_per_cycle():
    engine = flagging_engine()
    outputs = [flag_pixel(engine, 1) for _ in range(50)]
    outputs += engine.idle(30, cand_ready=1)
    valid_edges = [edge for edge, (valid, _) in enumerate(outputs) if valid]
    assert valid_edges == list(range(17, 67))
    assert [data >> 16 for valid, data in outputs if valid] == list(range(50))


def test_index_counts_accepted_cycles_only():
    engine = flagging_engine()
    outputs = []
    for i in range(30):
        if i % 3 == 0:
            outputs.append(engine.step(0, [101], [100], [0], 1))
        elif i % 3 == 1:
            outputs.append(quiet_pixel(engine, 1))
        else:
            outputs.append(flag_pixel(engine, 1))
    outputs += engine.idle(30)
    assert [data >> 16 for valid, data in outputs if valid] == list(range(1, 20, 2))


def test_index_restarts_when_run_rises():
    engine = flagging_engine()
    outputs = [flag_pixel(engine, 1) for _ in range(5)]
    engine.axi_write(CTRL, 0)
    outputs += engine.idle(30)
    engine.axi_write(CTRL, 1)
    outputs += [flag_pixel(engine, 1) for _ in range(3)]
    outputs += engine.idle(30)
    assert [data >> 16 for valid, data in outputs if valid] == [0, 1, 2, 3, 4, 0, 1, 2]


def test_stall_holds_record():
    engine = flagging_engine()
    outputs = [flag_pixel(engine, 0) for _ in range(3)]
    outputs += [engine.step(cand_ready=0) for _ in range(40)]
    held = [out for out in outputs if out[0]]
    assert len(set(held)) == 1 and held[0][1] >> 16 == 0
    assert drain(engine, 10) == [0, 1, 2]


def test_drop_when_full():
    engine = flagging_engine()
    for _ in range(300):
        flag_pixel(engine, 0)
    engine.axi_write(CTRL, 0)
    for _ in range(20):
        engine.step(cand_ready=0)
    assert len(engine.queue) == 256
    assert engine.axi_read(DROPS) == (0, 44)
    assert drain(engine, 300) == list(range(256))


def test_write_when_full_and_one_leaves_on_the_same_edge():
    engine = flagging_engine()
    for _ in range(256):
        flag_pixel(engine, 0)
    flag_pixel(engine, 0)  # index 256, written on edge 271
    flag_pixel(engine, 0)  # index 257, written on edge 272
    engine.axi_write(CTRL, 0)
    for _ in range(270 - engine.edge):
        engine.step(cand_ready=0)
    assert len(engine.queue) == 256 and engine.cand_valid
    engine.step(cand_ready=1)  # edge 271: one leaves, one is written
    engine.step(cand_ready=0)  # edge 272: full, dropped
    assert engine.axi_read(DROPS) == (0, 1)
    assert drain(engine, 300) == list(range(1, 257))


def test_drops_saturate():
    engine = flagging_engine()
    for _ in range(256 + 65535 + 15):
        flag_pixel(engine, 0)
    engine.axi_write(CTRL, 0)
    for _ in range(20):
        engine.step(cand_ready=0)
    assert engine.axi_read(DROPS) == (0, 0xFFFF)


def test_clk_reset_loses_queue_and_keeps_maps():
    config = Config(k=1, learn_en=1, detect_en=1, gray_thr=HIGH_GRAY)
    engine = Engine(config, taps=1)
    engine.axi_write(CTRL, 1)
    for _ in range(20):
        flag_pixel(engine, 0)
    before = engine.maps[0][0]
    engine.step(reset=True)
    assert engine.cand_valid is False and len(engine.queue) == 0
    # pixels accepted on edges 9 to 19 had not been written back by edge 20
    assert engine.maps[0][0] != before and engine.maps[0][0].count == 10
