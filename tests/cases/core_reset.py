import sys

from stimulus.echoes import quiet_firings
from stimulus.scenario import COPY_CYCLES, HANDSHAKE_CYCLES, Scenario, output_folder, request_cleared
from stimulus.table import random_slice, random_table
from stimulus.timing import APPLY_DELAY_PS, core_edge, ring_edge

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
    copied = start

    # a request left waiting for the next first-firing start
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.step(capture=1)
    ring.shift_in(random_slice(scenario.random, SMALL))
    waiting_update = ring.update()
    waiting = ring.update_stage

    # reset while pairs leave, then an inverted start in the first cycle after (lines are idle)
    reset = start + 8 * FIRST_ROTATIONS + 180
    first_after = core.reset(reset, RESET_CYCLES)
    core.start(first_after - 1, True, None)
    core.start(first_after, True, None)

    # status read while table_loaded is 0, and the next table shifted in behind it
    ring.idle_until_core(reset + 14)
    capture = ring.step(capture=1)
    ring.shift_in(random_slice(scenario.random, SMALL))
    next_table = ring.preview([])

    # the waiting request is copied by the next first-firing start, which a reset then cuts
    start = first_after + 8 * 3
    scenario.check_update(waiting_update, copied, start)

    # the capture reads table_loaded as the ring sampled it two edges before, after rst_n fell
    scenario.expect(core_edge(reset - 1) + APPLY_DELAY_PS < ring_edge(capture - 2) < core_edge(start + COPY_CYCLES),
                    f"the capture in ring cycle {capture} reads table_loaded outside the reset and the next copy")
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
    copied = start

    # reset while acknowledge is set and the ring has not yet dropped the request
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.step(capture=1)
    update = ring.update()
    start = end
    scenario.check_update(update, copied, start)
    first, _ = quiet_firings(scenario.random, next_table)
    core.start(start, False, first)
    reset = start + 18
    fall = core_edge(reset - 1) + APPLY_DELAY_PS
    scenario.expect(core_edge(start + COPY_CYCLES) < fall < ring_edge(request_cleared(start)),
                    f"the reset in cycle {reset} does not fall between acknowledge and the ring's clearing of request")
    first_after = core.reset(reset, RESET_CYCLES)
    start = first_after
    first, inverted = quiet_firings(scenario.random, next_table)
    scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
