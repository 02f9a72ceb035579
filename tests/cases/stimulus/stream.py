import bisect

from .table import GROUPS, LINES
from .timing import RELEASE_CYCLES


class CoreStream:
    def __init__(self, random, quiet=False):
        self.random = random
        self.quiet = quiet
        self.length = 0
        self.resets = set()
        self.starts = {}

    def reset(self, first, cycles):
        self.resets.update(range(first, first + cycles))
        self.length = max(self.length, first + cycles - 1)
        return first + cycles + RELEASE_CYCLES

    def start(self, cycle, inverted, source):
        self.starts[cycle] = (int(inverted), source)
        self.length = max(self.length, cycle)
        return cycle

    def extend(self, cycle):
        self.length = max(self.length, cycle)

    def accepted_cycles(self):
        accepted, since_release = [False] * (self.length + 1), 0
        for cycle in range(1, self.length + 1):
            since_release = 0 if cycle in self.resets else min(since_release + 1, RELEASE_CYCLES + 1)
            accepted[cycle] = since_release > RELEASE_CYCLES
        return accepted

    def accepted_starts(self):
        accepted = self.accepted_cycles()
        return [cycle for cycle in sorted(self.starts) if cycle <= self.length and accepted[cycle]]

    def junk(self):
        if self.quiet:
            return 0, 0
        return self.random.randrange(-32768, 32768), self.random.randrange(2)

    def rows(self):
        starts = self.accepted_starts()
        last_reset = 0
        rows = []
        for cycle in range(1, self.length + 1):
            if cycle in self.resets:
                last_reset = cycle
            index = bisect.bisect_right(starts, cycle)
            current = starts[index - 1] if index and starts[index - 1] > last_reset else None
            # port g carries line (slot - g) mod 8, and a rotation begun before a start belongs to the earlier firing
            samples = []
            for group in range(GROUPS):
                sample = self.junk()
                if current is not None:
                    line = (cycle - current - group) % 8
                    rotation_begin = cycle - group
                    if line < LINES:
                        governing = index - 1
                        while governing >= 0 and starts[governing] + line > rotation_begin:
                            governing -= 1
                        if governing >= 0 and starts[governing] > last_reset:
                            start = starts[governing]
                            source = self.starts[start][1]
                            if source is not None:
                                depth = (rotation_begin - start - line) // 8
                                sample = source.sample(line, group, depth)
                samples.append(sample)
            if cycle in self.starts:
                inverted = self.starts[cycle][0]
            else:
                inverted = 0 if self.quiet else self.random.randrange(2)
            rows.append((0 if cycle in self.resets else 1, int(cycle in self.starts), inverted, samples))
        return rows
