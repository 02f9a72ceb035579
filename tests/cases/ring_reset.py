import sys

from stimulus.echoes import quiet_firings
from stimulus.scenario import COPY_CYCLES, HANDSHAKE_CYCLES, TAIL_CYCLES, Scenario, output_folder
from stimulus.table import random_slice, random_table, zero_table
from stimulus.timing import APPLY_DELAY_PS, core_cycle_at, core_cycle_of_ring_edge, ring_cycle_asserted_in, ring_edge

FIRST_ROTATIONS = 40
INVERTED_ROTATIONS = 32
LONG_FIRST_ROTATIONS = 90
LONG_INVERTED_ROTATIONS = 82
SMALL = 12


def asserted_in(ring_cycle):
    # core cycle in which the inputs of that ring cycle change
    return core_cycle_at(ring_edge(ring_cycle - 1) + APPLY_DELAY_PS)


def main():
    folder = output_folder("ring reset alone in mid-traffic, mid-handshake and mid-copy")
    scenario = Scenario("ring_reset", seed=8)
    ring = scenario.ring
    table = random_table(scenario.random, SMALL)
    start = scenario.preamble(table)
    first, inverted = quiet_firings(scenario.random, table)
    end = scenario.pair(start, LONG_FIRST_ROTATIONS, LONG_INVERTED_ROTATIONS, first, inverted)
    copied = start

    # reset in the middle of shifting while pairs leave, with a shift in the first cycle after
    inverted_start = end - 8 * LONG_INVERTED_ROTATIONS
    ring.idle_until_core(inverted_start + 100)
    ring.step(capture=1)
    ring.shift_in(random_slice(scenario.random, SMALL)[:20])
    falls = asserted_in(ring.cycle + 1)
    released = core_cycle_of_ring_edge(ring.reset() - 1)
    leaving = inverted_start + 8 * table.largest_delay() + TAIL_CYCLES
    scenario.expect(leaving <= falls and released < end,
                    f"the ring reset from cycle {falls} to {released} is not inside cycles {leaving} to {end}, "
                    f"in which pairs leave")
    ring.shift_in(random_slice(scenario.random, SMALL))
    scenario.check_update(ring.update(), copied)

    # reset with the request set: the next start keeps the current table
    ring.reset(busy=True)
    ring.step(capture=1)
    ring.shift_in([0, 0, 0])
    if scenario.start_after_ring(start, end) != end:
        raise SystemExit("ring_reset: the ring work does not fit in the first pair")
    start = end
    first, inverted = quiet_firings(scenario.random, table)
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # reset during the copy, with an update in the first cycle after
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.shift_in(random_slice(scenario.random, SMALL))
    update = ring.update()
    table = ring.update_stage
    start = end
    scenario.check_update(update, copied, start)
    first, inverted = quiet_firings(scenario.random, table)
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    ring.idle_until(ring_cycle_asserted_in(start + 4))
    falls = asserted_in(ring.cycle + 1)
    scenario.expect(start < falls <= start + COPY_CYCLES,
                    f"the ring reset falls in cycle {falls}, outside the copy of the start in cycle {start}")
    ring.reset()
    scenario.check_update(ring.update(), start, end)

    start = end
    first, inverted = quiet_firings(scenario.random, zero_table())
    scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
