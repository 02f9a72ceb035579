import sys

from stimulus.echoes import quiet_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder
from stimulus.table import random_slice, random_table

FIRST_ROTATIONS = 40
INVERTED_ROTATIONS = 32
SMALL = 12
RESET_CYCLES = 3


def main():
    folder = output_folder("core reset alone in mid-traffic, mid-handshake and mid-copy")
    scenario = Scenario("core_reset", seed=7)
    core, ring = scenario.core, scenario.ring
    table = random_table(scenario.random, SMALL)
    start = scenario.preamble(table)
    first, inverted = quiet_firings(scenario.random, table)
    scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # a request left waiting for the next first-firing start
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.step(capture=1)
    ring.shift_in(random_slice(scenario.random, SMALL))
    ring.update()
    waiting = ring.update_stage

    # reset while pairs leave, then an inverted start in the first cycle after (lines are idle)
    reset = start + 8 * FIRST_ROTATIONS + 180
    first_after = core.reset(reset, RESET_CYCLES)
    core.start(first_after - 1, True, None)
    core.start(first_after, True, None)

    # status read while table_loaded is 0, and the next table shifted in behind it
    ring.idle_until_core(reset + 14)
    ring.step(capture=1)
    ring.shift_in(random_slice(scenario.random, SMALL))
    next_table = ring.preview([])

    # the waiting request is copied by the next first-firing start, which a reset then cuts
    start = first_after + 8 * 3
    first, _ = quiet_firings(scenario.random, waiting)
    core.start(start, False, first)
    first_after = core.reset(start + 6, RESET_CYCLES)

    # a first-firing start in the first cycle after the reset
    start = first_after
    first, inverted = quiet_firings(scenario.random, waiting)
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    start = end
    first, inverted = quiet_firings(scenario.random, waiting)
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # reset while acknowledge is set and the ring has not yet dropped the request
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.step(capture=1)
    ring.update()
    start = end
    first, _ = quiet_firings(scenario.random, next_table)
    core.start(start, False, first)
    first_after = core.reset(start + 18, RESET_CYCLES)
    start = first_after
    first, inverted = quiet_firings(scenario.random, next_table)
    scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
