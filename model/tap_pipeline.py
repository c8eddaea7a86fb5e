from dataclasses import dataclass

from nme_model import BINS, BinState, flagged, update

FORWARD_WINDOW = 6  # largest gap whose write-back is not yet readable from the map
MEAN_STAGE = 3
VAR_STAGE = 5
WRITE_STAGE = 6
FLAG_STAGE = 7

UNKNOWN = None  # read of a word written on the same edge


@dataclass
class Pixel:
    valid: bool
    s: int = 0
    key: int = 0
    learn: bool = False
    detect: bool = False
    thr_sq: int = 0
    read: object = UNKNOWN
    mean_state: object = UNKNOWN  # (mean, count) after the P3 mux
    new: object = UNKNOWN  # M' and C' from P3, V' from P5
    q: int = 0
    flag: object = False

    def source_for(self, other):
        return self.valid and self.learn and other.valid and self.key == other.key


class TapPipeline:
    """One tap_pipe, stage by stage, with its map RAM."""

    def __init__(self, k, min_count, rounding=False, window=FORWARD_WINDOW, memory=None):
        self.k = k
        self.min_count = min_count
        self.rounding = rounding
        self.window = window
        self.memory = list(memory) if memory else [BinState() for _ in range(BINS)]
        self.stages = [Pixel(False) for _ in range(VAR_STAGE + window + 1)]
        self.cycle = 0
        self.unknown_used = 0

    def _forward(self, stage, pixel):
        for gap in range(1, self.window + 1):
            source = self.stages[stage + gap]
            if source.source_for(pixel):
                return source
        return None

    def step(self, pixel):
        """One cycle: combinational work, then the edge. Return the pixel leaving P7, if any."""
        stages = self.stages

        # P3 mean and count mux
        p3 = stages[MEAN_STAGE]
        if p3.valid:
            source = self._forward(MEAN_STAGE, p3)
            if source is not None:
                base = source.new
            else:
                base = p3.read
            if base is UNKNOWN:
                self.unknown_used += 1
                p3.mean_state = UNKNOWN
            else:
                p3.mean_state = (base.mean, base.count)
            if p3.mean_state is not UNKNOWN:
                mean, count = p3.mean_state
                partial, p3.q = update(BinState(mean, 0, count), p3.s, self.k, self.rounding)
                p3.new = BinState(partial.mean, 0, partial.count)
            else:
                p3.new = UNKNOWN

        # P5 variance mux and detect operands
        p5 = stages[VAR_STAGE]
        if p5.valid:
            source = self._forward(VAR_STAGE, p5)
            if source is not None:
                var = UNKNOWN if source.new is UNKNOWN else source.new.var
            else:
                var = UNKNOWN if p5.read is UNKNOWN else p5.read.var
            if var is UNKNOWN or p5.new is UNKNOWN:
                if var is UNKNOWN:
                    self.unknown_used += 1
                p5.new = UNKNOWN
                p5.flag = UNKNOWN
            else:
                mean, count = p5.mean_state
                old = BinState(mean, var, count)
                new, _ = update(old, p5.s, self.k, self.rounding)
                p5.new = BinState(p5.new.mean, new.var, p5.new.count)
                p5.flag = flagged(old, p5.q, p5.thr_sq, self.min_count, p5.detect)

        # edge: write-back at P6/P7, read at P0/P1
        writer = stages[WRITE_STAGE]
        write_key = None
        if writer.valid and writer.learn:
            write_key = writer.key
        reader = stages[0]
        if reader.valid:
            if reader.key == write_key:
                reader.read = UNKNOWN
            else:
                reader.read = self.memory[reader.key]
        if write_key is not None:
            self.memory[write_key] = writer.new

        leaving = stages[FLAG_STAGE - 1]
        self.stages = [pixel] + stages[:-1]
        self.cycle += 1
        return leaving if leaving.valid else None

    def drain(self):
        out = []
        for _ in range(len(self.stages) + 1):
            leaving = self.step(Pixel(False))
            if leaving is not None:
                out.append(leaving)
        return out


def run_pipeline(stream, k, min_count, rounding=False, window=FORWARD_WINDOW, memory=None):
    """Run (valid, s, key, learn, detect, thr_sq) tuples. Return (flags in order, memory)."""
    pipe = TapPipeline(k, min_count, rounding, window, memory)
    flags = []
    for valid, s, key, learn, detect, thr_sq in stream:
        leaving = pipe.step(Pixel(bool(valid), s, key, learn, detect, thr_sq))
        if leaving is not None:
            flags.append(leaving.flag)
    flags.extend(pixel.flag for pixel in pipe.drain())
    return flags, pipe.memory, pipe.unknown_used


def run_sequential(stream, k, min_count, rounding=False, memory=None):
    """The definition: every valid pixel sees the state left by the previous update of its bin."""
    memory = list(memory) if memory else [BinState() for _ in range(BINS)]
    flags = []
    for valid, s, key, learn, detect, thr_sq in stream:
        if not valid:
            continue
        old = memory[key]
        new, q = update(old, s, k, rounding)
        flags.append(flagged(old, q, thr_sq, min_count, detect))
        if learn:
            memory[key] = new
    return flags, memory
