import sys

from stimulus.echoes import quiet_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder
from stimulus.table import random_slice, random_table, zero_table
from stimulus.timing import ring_cycle_asserted_in

FIRST_ROTATIONS = 40
INVERTED_ROTATIONS = 32
LONG_FIRST_ROTATIONS = 90
LONG_INVERTED_ROTATIONS = 82
SMALL = 12


def main():
    folder = output_folder("ring reset alone in mid-traffic, mid-handshake and mid-copy")
    scenario = Scenario("ring_reset", seed=8)
    ring = scenario.ring
    table = random_table(scenario.random, SMALL)
    start = scenario.preamble(table)
    first, inverted = quiet_firings(scenario.random, table)
    end = scenario.pair(start, LONG_FIRST_ROTATIONS, LONG_INVERTED_ROTATIONS, first, inverted)

    # reset in the middle of shifting while pairs leave, with a shift in the first cycle after
    ring.idle_until_core(end - 8 * LONG_INVERTED_ROTATIONS + 100)
    ring.step(capture=1)
    ring.shift_in(random_slice(scenario.random, SMALL)[:20])
    ring.reset()
    ring.shift_in(random_slice(scenario.random, SMALL))
    ring.update()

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
    ring.update()
    table = ring.update_stage
    start = end
    first, inverted = quiet_firings(scenario.random, table)
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    ring.idle_until(ring_cycle_asserted_in(start + 4))
    ring.reset()
    ring.update()

    start = end
    first, inverted = quiet_firings(scenario.random, zero_table())
    scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
