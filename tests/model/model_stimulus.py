from combiner_model import CLOCK_PERIOD, RING_OFFSET, RING_PERIOD


def zero(line, depth, group):
    return 0


class Frame:
    def __init__(self, start, data):
        self.start = start
        self.data = data

    def depth(self, position, line):
        return (position - self.start - line) // 8


class Stimulus:
    def __init__(self, lines=6, clock_period=CLOCK_PERIOD):
        self.lines = lines
        self.clock_period = clock_period
        self.core = []
        self.ring = []
        self.frame = None
        self.previous = None

    # core side, cycles numbered from 1 like the vector files
    @property
    def cycle(self):
        return len(self.core) + 1

    def core_reset(self, cycles=3, release=True):
        for _ in range(cycles):
            self.core.append((0, 0, 0, 0) + (0,) * 8)
        self.frame = None
        self.previous = None
        # in simulation without delays the domain leaves reset at the second edge after rst_n rises
        if release:
            self.idle(2)

    def sample_row(self, start=0, inverted=0):
        position = len(self.core)
        slot = (position - self.frame.start) % 8 if self.frame else 0
        valid = 0
        sums = [0] * 8
        for group in range(8):
            line = (slot - group) % 8
            if self.frame is None or line >= self.lines:
                continue
            frame = self.frame
            depth = frame.depth(position, line)
            if depth < 0 and self.previous is not None:
                frame = self.previous
                depth = frame.depth(position, line)
            if depth < 0:
                continue
            value = frame.data(line, depth, group)
            if value is None:
                continue
            valid |= 1 << group
            sums[group] = value
        self.core.append((1, start, inverted, valid) + tuple(sums))

    def firing(self, inverted, cycles, data):
        start = self.cycle
        self.previous = self.frame
        self.frame = Frame(len(self.core), data)
        self.sample_row(start=1, inverted=inverted)
        self.run(cycles - 1)
        return start

    def run(self, cycles):
        for _ in range(cycles):
            self.sample_row()

    def idle(self, cycles):
        for _ in range(cycles):
            self.core.append((1, 0, 0, 0) + (0,) * 8)

    # ring side
    @property
    def ring_cycle(self):
        return len(self.ring) + 1

    def ring_reset(self, cycles=6):
        for _ in range(cycles):
            self.ring.append((0, 0, 0, 0, 0))

    def ring_idle(self, cycles):
        for _ in range(cycles):
            self.ring.append((1, 0, 0, 0, 0))

    def ring_shift(self, bits):
        for bit in bits:
            self.ring.append((1, 1, 0, 0, bit))

    def ring_op(self, shift=0, capture=0, update=0, data=0):
        self.ring.append((1, shift, capture, update, data))
        return len(self.ring)

    def load_table(self, table):
        self.ring_shift(table.shift_sequence())
        return self.ring_op(update=1)

    def ring_until(self, ring_cycle):
        self.ring_idle(ring_cycle - self.ring_cycle)

    def finish(self):
        # pad the core side so that every ring cycle written fits in the run
        needed = (RING_OFFSET + RING_PERIOD * len(self.ring)) // self.clock_period + 1
        if self.cycle <= needed:
            self.run(needed - self.cycle + 1)
        return self.core, self.ring


def ring_edge_time(ring_cycle):
    return RING_OFFSET + RING_PERIOD * ring_cycle


def first_copying_cycle(ring_cycle, clock_period=CLOCK_PERIOD):
    # a start copies when request was set before core edge c - 1
    return ring_edge_time(ring_cycle) // clock_period + 2


def ring_cycle_after(core_cycle):
    # first ring cycle whose edge comes after core edge core_cycle
    time = CLOCK_PERIOD * core_cycle
    return (time - RING_OFFSET) // RING_PERIOD + 1
