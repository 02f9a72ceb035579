from .table import RING_LENGTH, STATUS_BITS, Table
from .timing import RELEASE_CYCLES, first_ring_cycle_in

# the shortest ring reset that the specification allows, 6 x 40.04 ns
RESET_CYCLES = 6


class RingHost:
    def __init__(self):
        self.rows = []
        self.stage = [None] * RING_LENGTH
        self.update_stage = None
        self.since_release = 0

    @property
    def cycle(self):
        return len(self.rows)

    def step(self, rst_n=1, shift=0, capture=0, update=0, data=0, ignored=False):
        self.rows.append((rst_n, shift, capture, update, data))
        self.since_release = 0 if not rst_n else min(self.since_release + 1, RELEASE_CYCLES + 1)
        if not rst_n:
            self.stage = [0] * RING_LENGTH
            return self.cycle
        if self.since_release <= RELEASE_CYCLES:
            return self.cycle
        if update and not ignored:
            self.update_stage = Table.from_table_bits(self.stage[STATUS_BITS:])
        if capture:
            self.stage[:STATUS_BITS] = [None] * STATUS_BITS
        elif shift:
            self.stage = self.stage[1:] + [data]
        return self.cycle

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def idle_until(self, ring_cycle):
        # the next step is ring cycle ring_cycle
        while self.cycle < ring_cycle - 1:
            self.step()

    def idle_until_core(self, core_cycle):
        self.idle_until(first_ring_cycle_in(core_cycle))

    def reset(self, cycles=RESET_CYCLES, busy=False):
        # with busy, shifts, captures and updates keep coming while the domain is in reset
        for index in range(cycles + RELEASE_CYCLES):
            rst_n = int(index >= cycles)
            if busy:
                self.step(rst_n=rst_n, shift=1, capture=index % 3 == 1, update=index % 2, data=index % 2)
            else:
                self.step(rst_n=rst_n)
        return self.cycle + 1

    def preview(self, bits):
        stage = self.stage[len(bits):] + list(bits)
        return Table.from_table_bits(stage[STATUS_BITS:])

    def fewest_shifts(self, table):
        wanted = table.bits()
        for count in range(RING_LENGTH - STATUS_BITS + 1):
            kept = self.stage[STATUS_BITS + count:]
            if kept == wanted[:len(kept)]:
                return wanted[len(wanted) - count:] if count else []
        raise ValueError("table cannot be shifted in")

    def shift_in(self, bits):
        for bit in bits:
            self.step(shift=1, data=bit)

    def update(self, ignored=False, **also):
        self.step(update=1, ignored=ignored, **also)
        return self.cycle

    def load(self, table):
        self.shift_in(self.fewest_shifts(table))
        return self.update()
