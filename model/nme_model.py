#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

# SIZES
TAPS_PER_GROUP = 4
GROUPS = 4
TAPS = GROUPS * TAPS_PER_GROUP
BINS = 128
CLASSES = 8
GRAY_THRESHOLDS = 15

MEAN_BITS = 19
VAR_BITS = 33
COUNT_BITS = 12
COUNT_MAX = (1 << COUNT_BITS) - 1
INDEX_BITS = 48
DROPS_MAX = 0xFFFF

QUEUE_RECORDS = 256
PORT_TO_QUEUE = 15  # edge on which a record is written, from the accepting edge
QUEUE_TO_OUTPUT = 2  # RAM read, then output register
PORT_TO_WRITE_BACK = 11  # P6/P7 edge: port 0, spine 1-2, bin key 3, P0 4

# AXI
OKAY = 0
SLVERR = 2

CTRL = 0x0000
STATUS = 0x0004
DROPS = 0x0008
WEIGHT = 0x0010
MIN_COUNT = 0x0014
CLASS_EN = 0x0018
GRAY_THR0 = 0x0020
CLASS_THR0 = 0x0060
MAP_BASE = 0x8000
MAP_END = 0xC000


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def shift(value, k, rounding):
    if rounding:
        return (value + (1 << (k - 1))) >> k
    return value >> k


def gray_level(ref, thresholds):
    return sum(1 for threshold in thresholds if ref >= threshold)


def bin_key(cls, ref, thresholds):
    return (cls << 4) | gray_level(ref, thresholds)


@dataclass(frozen=True)
class BinState:
    mean: int = 0  # s11.8
    var: int = 0  # u22.11
    count: int = 0

    def word(self):
        return ((self.mean & ((1 << MEAN_BITS) - 1))
                | (self.var << MEAN_BITS)
                | (self.count << (MEAN_BITS + VAR_BITS)))

    @staticmethod
    def from_word(word):
        return BinState(signed(word, MEAN_BITS),
                        (word >> MEAN_BITS) & ((1 << VAR_BITS) - 1),
                        (word >> (MEAN_BITS + VAR_BITS)) & COUNT_MAX)


def update(state, s, k, rounding=False):
    """Return (new state, q) for difference s applied to a bin in state."""
    d = s * 256 - state.mean
    mean = state.mean + shift(d, k, rounding)
    q = d * d
    dd = q >> 5
    var = state.var + shift(dd - state.var, k, rounding)
    count = min(state.count + 1, COUNT_MAX)
    assert -(1 << (MEAN_BITS - 1)) <= mean < (1 << (MEAN_BITS - 1))
    assert 0 <= var < (1 << VAR_BITS)
    return BinState(mean, var, count), q


def flagged(state, q, thr_sq, min_count, detect):
    return detect and state.count >= min_count and q * 8 > thr_sq * state.var


# CONFIGURATION

@dataclass
class Config:
    k: int = 1
    min_count: int = 0
    learn_en: int = 0
    detect_en: int = 0
    gray_thr: list = field(default_factory=lambda: [0] * GRAY_THRESHOLDS)
    class_thr: list = field(default_factory=lambda: [0] * CLASSES)  # u4.4

    def thr_sq(self, cls):
        return self.class_thr[cls] * self.class_thr[cls]

    def learns(self, cls):
        return bool((self.learn_en >> cls) & 1)

    def detects(self, cls):
        return bool((self.detect_en >> cls) & 1)

    def copy(self):
        return Config(self.k, self.min_count, self.learn_en, self.detect_en,
                      list(self.gray_thr), list(self.class_thr))


# ENGINE

@dataclass
class Record:
    index: int
    mask: int
    visible: int = 0  # first edge after which it may drive cand_data

    def data(self):
        return (self.index << 16) | self.mask


class Engine:
    """Port-level model of torus_nme, one call of step() per clk edge."""

    def __init__(self, config=None, rounding=False, taps=TAPS):
        self.rounding = rounding
        self.taps = taps
        self.maps = [[BinState() for _ in range(BINS)] for _ in range(taps)]
        self.regs = config.copy() if config else Config()
        self.held = self.regs.copy()
        self.run = False
        self.edge = -1
        self.clk_reset()

    def clk_reset(self):
        self.queue = deque()
        self.pending = deque()  # (write edge, Record) not yet at the queue
        self.write_log = deque()  # (write-back edge, tap, bin, old state)
        self.index = 0
        self.drops = 0
        self.last_accept = None
        self.run_seen = False
        self.last_leave = None
        self.cand_valid = False
        self.cand_data = 0

    def busy(self):
        return self.run or self._in_flight(self.edge)

    # PIXEL AND CANDIDATE PATH
    def step(self, pix_valid=0, test=None, ref=None, cls=None, cand_ready=0, reset=False):
        """Advance one clk edge. Return (cand_valid, cand_data) after the edge."""
        self.edge += 1
        edge = self.edge

        if reset:
            self._lose_write_backs(edge)
            self.clk_reset()
            return self.cand_valid, self.cand_data

        # held configuration loads while idle
        if not self.run_seen and not self._in_flight(edge):
            self.held = self.regs.copy()

        # transfer at the port
        leaving = self.cand_valid and cand_ready
        if leaving:
            self.queue.popleft()
            self.last_leave = edge

        # queue write or drop
        if self.pending and self.pending[0][0] == edge:
            _, record = self.pending.popleft()
            # a record leaving on this edge has already been removed, so it frees its place
            if len(self.queue) < QUEUE_RECORDS:
                record.visible = edge + QUEUE_TO_OUTPUT
                self.queue.append(record)
            else:
                self.drops = min(self.drops + 1, DROPS_MAX)

        # restart on RUN rising
        if self.run and not self.run_seen:
            self.index = 0
            self.drops = 0
        self.run_seen = self.run

        # accept a pixel cycle
        if pix_valid and self.run:
            mask = self._judge(test, ref, cls, edge)
            if mask:
                self.pending.append((edge + PORT_TO_QUEUE, Record(self.index, mask)))
            self.index = (self.index + 1) & ((1 << INDEX_BITS) - 1)
            self.last_accept = edge

        while self.write_log and self.write_log[0][0] <= edge:
            self.write_log.popleft()

        # output register
        if self.queue:
            head = self.queue[0]
            after = head.visible if self.last_leave is None else max(head.visible, self.last_leave)
            self.cand_valid = edge >= after
        else:
            self.cand_valid = False
        self.cand_data = self.queue[0].data() if self.cand_valid else 0
        return self.cand_valid, self.cand_data

    def _in_flight(self, edge):
        return self.last_accept is not None and self.last_accept + PORT_TO_QUEUE > edge

    def _judge(self, test, ref, cls, edge):
        config = self.held
        mask = 0
        for tap in range(self.taps):
            s = test[tap] - ref[tap]
            key = bin_key(cls[tap], ref[tap], config.gray_thr)
            old = self.maps[tap][key]
            new, q = update(old, s, config.k, self.rounding)
            if flagged(old, q, config.thr_sq(cls[tap]), config.min_count, config.detects(cls[tap])):
                mask |= 1 << tap
            if config.learns(cls[tap]):
                self.write_log.append((edge + PORT_TO_WRITE_BACK, tap, key, old))
                self.maps[tap][key] = new
        return mask

    # A reset acting on edge e clears the valid bits, so write-backs due after e never happen.
    def _lose_write_backs(self, edge):
        for when, tap, key, old in reversed(self.write_log):
            if when > edge:
                self.maps[tap][key] = old
        self.write_log.clear()

    def idle(self, cycles, cand_ready=1):
        out = []
        for _ in range(cycles):
            out.append(self.step(cand_ready=cand_ready))
        return out

    # AXI4-LITE, AT THE TRANSACTION LEVEL
    def cfg_reset(self):
        self.regs = Config()
        self.run = False

    def axi_write(self, addr, data, strb=0xF):
        addr &= 0xFFFC
        data &= 0xFFFFFFFF
        if strb != 0xF:
            return SLVERR
        stopped = not self.busy()

        if addr == CTRL:
            run, clear = data & 1, (data >> 1) & 1
            if run and clear:
                return SLVERR
            if clear:
                if not stopped:
                    return SLVERR
                self.maps = [[BinState() for _ in range(BINS)] for _ in range(self.taps)]
                return OKAY
            self.run = bool(run)
            return OKAY
        if addr in (STATUS, DROPS):
            return SLVERR
        if addr >= MAP_BASE:
            return self._map_write(addr, data)

        config_regs = {WEIGHT, MIN_COUNT, CLASS_EN}
        config_regs |= {GRAY_THR0 + 4 * i for i in range(GRAY_THRESHOLDS)}
        config_regs |= {CLASS_THR0 + 4 * i for i in range(CLASSES)}
        if addr not in config_regs:
            return SLVERR
        if not stopped:
            return SLVERR
        if addr == WEIGHT:
            self.regs.k = (data & 7) + 1
        elif addr == MIN_COUNT:
            self.regs.min_count = data & COUNT_MAX
        elif addr == CLASS_EN:
            self.regs.learn_en = data & 0xFF
            self.regs.detect_en = (data >> 8) & 0xFF
        elif addr < CLASS_THR0:
            self.regs.gray_thr[(addr - GRAY_THR0) // 4] = data & 0x3FF
        else:
            self.regs.class_thr[(addr - CLASS_THR0) // 4] = data & 0xFF
        return OKAY

    def axi_read(self, addr):
        addr &= 0xFFFC
        regs = self.regs
        if addr == CTRL:
            return OKAY, int(self.run)
        if addr == STATUS:
            return OKAY, int(self.busy())
        if addr == DROPS:
            return OKAY, self.drops
        if addr == WEIGHT:
            return OKAY, regs.k - 1
        if addr == MIN_COUNT:
            return OKAY, regs.min_count
        if addr == CLASS_EN:
            return OKAY, regs.learn_en | (regs.detect_en << 8)
        if GRAY_THR0 <= addr < GRAY_THR0 + 4 * GRAY_THRESHOLDS:
            return OKAY, regs.gray_thr[(addr - GRAY_THR0) // 4]
        if CLASS_THR0 <= addr < CLASS_THR0 + 4 * CLASSES:
            cls = (addr - CLASS_THR0) // 4
            return OKAY, regs.class_thr[cls] | (regs.thr_sq(cls) << 16)
        if addr >= MAP_BASE:
            return self._map_read(addr)
        return SLVERR, 0

    def _map_place(self, addr):
        if addr >= MAP_END:
            return None
        offset = addr - MAP_BASE
        group = offset >> 12
        local_tap = (offset >> 10) & 3
        if local_tap >= TAPS_PER_GROUP:
            return None
        tap = group * TAPS_PER_GROUP + local_tap
        if tap >= self.taps:
            return None
        return tap, (offset >> 3) & 0x7F, (offset >> 2) & 1

    def _map_read(self, addr):
        place = self._map_place(addr)
        if place is None or self.busy():
            return SLVERR, 0
        tap, key, half = place
        return OKAY, (self.maps[tap][key].word() >> (32 * half)) & 0xFFFFFFFF

    def _map_write(self, addr, data):
        place = self._map_place(addr)
        if place is None or self.busy():
            return SLVERR
        tap, key, half = place
        word = self.maps[tap][key].word()
        word &= ~(0xFFFFFFFF << (32 * half))
        word |= data << (32 * half)
        self.maps[tap][key] = BinState.from_word(word)
        return OKAY

    def map_word(self, tap, key):
        return self.maps[tap][key].word()


# SCENARIOS

HIGH_GRAY = [1023] * GRAY_THRESHOLDS  # every ref below 1023 is level 0


def pixel_cycle(taps, s, ref, cls):
    if isinstance(s, int):
        s = [s] * taps
    return [ref + value for value in s], [ref] * taps, [cls] * taps


def scenario_stale_variance(rounding):
    config = Config(k=1, min_count=0, learn_en=0x01, detect_en=0x01, gray_thr=HIGH_GRAY,
                    class_thr=[0x20] + [0] * 7)
    engine = Engine(config, rounding)
    for tap in range(TAPS):
        engine.maps[tap][0] = BinState(mean=0, var=4 * 2048, count=0)
    engine.axi_write(CTRL, 1)
    feed = [(1, 10), (1, 12)]
    return engine, feed


def scenario_quiet(rounding):
    config = Config(k=8, min_count=64, learn_en=0x01, detect_en=0x01, gray_thr=HIGH_GRAY,
                    class_thr=[0x40] + [0] * 7)
    engine = Engine(config, rounding)
    engine.axi_write(CTRL, 1)
    feed = [(1, 1 if i % 2 == 0 else -1) for i in range(4000)]
    return engine, feed


# A climbing mean stalls short of s * 256 in the base revision, because every
# d from 1 to 2^k - 1 truncates to a step of 0. The falling bin is the contrast.
DRIFT_PIXELS = 2000
DRIFT_GRAY = [512] + [1023] * (GRAY_THRESHOLDS - 1)  # ref 100 is level 0, ref 600 level 1
DRIFT_RISING_REF = 100
DRIFT_FALLING_REF = 600


def scenario_drift(rounding):
    config = Config(k=8, min_count=0, learn_en=0x01, detect_en=0, gray_thr=DRIFT_GRAY, class_thr=[0x40] + [0] * 7)
    engine = Engine(config, rounding)
    engine.axi_write(CTRL, 1)
    feed = [(1, 1, DRIFT_RISING_REF)] * DRIFT_PIXELS + [(1, -1, DRIFT_FALLING_REF)] * DRIFT_PIXELS
    return engine, feed


def scenario_overflow(rounding):
    config = Config(k=1, min_count=0, learn_en=0, detect_en=0x01, gray_thr=HIGH_GRAY, class_thr=[0] * 8)
    engine = Engine(config, rounding)
    engine.axi_write(CTRL, 1)
    feed = [(1, 1)] * 300
    return engine, feed


def scenario_random(rounding, seed=1):
    generator = random.Random(seed)
    config = Config(k=2, min_count=4, learn_en=0x0F, detect_en=0xF3,
                    gray_thr=[64 * (i + 1) for i in range(GRAY_THRESHOLDS)],
                    class_thr=[0x10 + 8 * i for i in range(CLASSES)])
    engine = Engine(config, rounding)
    engine.axi_write(CTRL, 1)
    feed = [(generator.random() < 0.8, [generator.randint(-40, 40) for _ in range(TAPS)]) for _ in range(400)]
    return engine, feed


SCENARIOS = {
    "stale_variance": scenario_stale_variance,
    "quiet": scenario_quiet,
    "drift": scenario_drift,
    "overflow": scenario_overflow,
    "random": scenario_random,
}


def run_scenario(name, rounding=False, cand_ready=1, drain=40):
    """Run a named scenario. Return (records as (edge, index, mask), engine)."""
    engine, feed = SCENARIOS[name](rounding)
    records = []
    for valid, s, *place in feed:
        ref = place[0] if place else 100
        test, refs, cls = pixel_cycle(engine.taps, s, ref, 0)
        out_valid, data = engine.step(int(valid), test, refs, cls, cand_ready)
        if out_valid and cand_ready:
            records.append((engine.edge, data >> 16, data & 0xFFFF))
    engine.axi_write(CTRL, 0)
    for _ in range(drain):
        out_valid, data = engine.step(cand_ready=cand_ready)
        if out_valid and cand_ready:
            records.append((engine.edge, data >> 16, data & 0xFFFF))
    return records, engine


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a scenario of the Torus-NME reference model.")
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    parser.add_argument("--rounding", action="store_true", help="rounding revision")
    parser.add_argument("--stall", action="store_true", help="hold cand_ready low")
    args = parser.parse_args(argv)

    records, engine = run_scenario(args.scenario, args.rounding, cand_ready=0 if args.stall else 1)
    print("revision", "rounding" if args.rounding else "base")
    print(f"{'edge':>6} {'index':>8} {'mask':>6}")
    for edge, index, mask in records:
        print(f"{edge:>6} {index:>8} {mask:#06x}")
    print("records", len(records), "drops", engine.drops)
    first = bin_key(0, 100, engine.held.gray_thr)
    for key in range(BINS):
        state = engine.maps[0][key]
        if key == first or state.count:
            print(f"tap 0 bin {key}: mean {state.mean / 256:.5f} var {state.var / 2048:.5f} count {state.count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
