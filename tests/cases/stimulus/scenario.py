import argparse
import pathlib
import random

from .ring import RingHost
from .stream import CoreStream
from .timing import (DEFAULT_CORE_PERIOD_PS, core_cycle_at, core_cycle_of_ring_edge, core_edge, ring_cycles_within,
                     ring_edge, ring_edge_after, set_core_period)

CORE_RESET_CYCLES = 4
# a copying start to update_pending back at 0, with margin
HANDSHAKE_CYCLES = 80
# last group 7 of a rotation to its pair at the ports, plus room for the last line
TAIL_CYCLES = 24
# acknowledge and table_loaded are set at the end of port cycle c + 16 of a copying start
COPY_CYCLES = 16


def request_cleared(copy_start):
    # ring edge at which the ring clears request after a copy by the start in port cycle copy_start
    return ring_edge_after(core_edge(copy_start + COPY_CYCLES)) + 2


def update_taken_from(copy_start):
    # first ring cycle whose ring_update is taken once the handshake of that copy is over
    acknowledge_cleared = core_cycle_at(ring_edge(request_cleared(copy_start))) + 2
    return ring_edge_after(core_edge(acknowledge_cleared)) + 2


class Scenario:
    def __init__(self, name, seed, quiet=False):
        self.name = name
        self.random = random.Random(seed)
        self.core = CoreStream(random.Random(seed + 1000), quiet=quiet)
        self.ring = RingHost()
        self.info = {}

    def preamble(self, table):
        # both domains reset, the table shifted in and updated, and the first start in time to copy it
        self.core.reset(1, CORE_RESET_CYCLES)
        self.ring.reset()
        update = self.ring.load(table)
        return self.copy_start_after(update)

    def copy_start_after(self, update_ring_cycle, margin=2):
        # the start copies when the request was set by a ring edge before core edge c - 1
        return core_cycle_of_ring_edge(update_ring_cycle) + 1 + margin

    def expect(self, condition, text):
        if not condition:
            raise SystemExit(f"{self.name}: {text}")

    def check_update(self, update_ring_cycle, previous_copy, copying_start=None):
        # the update is taken after the handshake of the previous copy, and copied by copying_start
        self.expect(update_ring_cycle >= update_taken_from(previous_copy),
                    f"the update in ring cycle {update_ring_cycle} comes while update_pending is still 1 "
                    f"after the copy at cycle {previous_copy}")
        if copying_start is not None:
            self.expect(self.copy_start_after(update_ring_cycle, margin=0) <= copying_start,
                        f"the update in ring cycle {update_ring_cycle} comes too late for the start in cycle "
                        f"{copying_start}")

    def start_after_ring(self, previous_start, earliest, margin=4):
        # a whole number of rotations after previous_start, once the ring has done its work
        now = max(earliest, core_cycle_of_ring_edge(self.ring.cycle) + margin)
        return previous_start + 8 * -(-(now - previous_start) // 8)

    def pair(self, start, first_rotations, inverted_rotations, first, inverted):
        self.core.start(start, False, first)
        inverted_start = start + 8 * first_rotations
        self.core.start(inverted_start, True, inverted)
        end = inverted_start + 8 * inverted_rotations
        self.core.extend(end + TAIL_CYCLES)
        return end

    def finish(self):
        # the ring file covers the run, so that ring_out is compared to the end
        ring_cycles = ring_cycles_within(self.core.length)
        if self.ring.cycle > ring_cycles:
            self.core.extend(core_cycle_of_ring_edge(self.ring.cycle) + 1)
            ring_cycles = ring_cycles_within(self.core.length)
        self.ring.idle_until(ring_cycles + 1)

    def write(self, folder):
        self.finish()
        folder = pathlib.Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / f"{self.name}.core.in", "w") as core:
            for rst_n, start, inverted, samples in self.core.rows():
                valid = sum(bit << group for group, (_, bit) in enumerate(samples))
                sums = " ".join(f"{value & 0xFFFF:04x}" for value, _ in samples)
                core.write(f"{rst_n:x} {start:x} {inverted:x} {valid:02x} {sums}\n")
        with open(folder / f"{self.name}.ring.in", "w") as ring:
            for row in self.ring.rows:
                ring.write(" ".join(f"{field:x}" for field in row) + "\n")
        # the model adds cycles and ring_cycles
        with open(folder / f"{self.name}.info.in", "w") as text:
            for key, value in self.info.items():
                text.write(f"{key} {value}\n")


def output_folder(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("folder", help="where NAME.core.in, NAME.ring.in and NAME.info.in are written")
    parser.add_argument("--core-period-ps", type=int, default=DEFAULT_CORE_PERIOD_PS,
                        help=f"core clock period that the run is timed for (default {DEFAULT_CORE_PERIOD_PS})")
    arguments = parser.parse_args()
    if arguments.core_period_ps <= 0:
        parser.error("the core period must be above 0")
    set_core_period(arguments.core_period_ps)
    return arguments.folder
