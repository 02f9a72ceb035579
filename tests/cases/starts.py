import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder, update_taken_from
from stimulus.table import random_slice, random_table
from stimulus.timing import first_ring_cycle_in

FIRST_ROTATIONS = 40
INVERTED_ROTATIONS = 32
SMALL = 12
# a start in the last step of a running copy
RESTART_CYCLES = 15


def firings(scenario, table, shifts):
    return echo_firings(scenario.random, table, FIRST_ROTATIONS, amplitude=6000.0,
                        shift=lambda line, depth: shifts[line], frequency=0.14, width=0.9)


def main():
    folder = output_folder("starts off the rotation boundary and first-firing starts within 16 cycles")
    scenario = Scenario("starts", seed=11)
    core, ring = scenario.core, scenario.ring
    table = random_table(scenario.random, SMALL)
    start = scenario.preamble(table)
    copied = start

    # inverted start 3 cycles past a rotation, then a first start 2 cycles past one, which lines 3 to 5
    # meet after their own group 7 and before their start slot
    first, inverted = firings(scenario, table, [3, -3, 5, -5, 2, -2])
    core.start(start, False, first)
    inverted_start = core.start(start + 8 * FIRST_ROTATIONS + 3, True, inverted)
    start = inverted_start + 8 * INVERTED_ROTATIONS + 2
    first, inverted = firings(scenario, table, [-1, 4, -6, 6, -3, 1])
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # two first-firing starts 8 cycles apart while a copy runs
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.shift_in(random_slice(scenario.random, SMALL))
    scenario.check_update(ring.update(), copied, end)
    table = ring.update_stage
    core.start(end, False, None)
    start = end + 8
    copied = start
    first, inverted = firings(scenario, table, [5, 3, -5, -3, 6, -6])
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # the same 11 cycles apart, the second start off the rotation boundary
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.shift_in(random_slice(scenario.random, SMALL))
    scenario.check_update(ring.update(), copied, end)
    table = ring.update_stage
    core.start(end, False, None)
    start = end + 11
    copied = start
    first, inverted = firings(scenario, table, [-5, 6, 3, -6, -3, 5])
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # The second start comes 15 cycles after the first, so it copies in the last step of the running
    # copy. The status is captured in every ring cycle until the handshake is over, because only the
    # time at which update_pending falls shows whether the copy restarted.
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.shift_in(random_slice(scenario.random, SMALL))
    scenario.check_update(ring.update(), copied, end)
    table = ring.update_stage
    ring.idle_until_core(end - 8)
    core.start(end, False, None)
    start = end + RESTART_CYCLES
    first, inverted = firings(scenario, table, [4, -4, 2, -2, 6, -1])
    scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    while ring.cycle < first_ring_cycle_in(start + HANDSHAKE_CYCLES):
        ring.step(capture=1)
    scenario.expect(ring.cycle >= update_taken_from(start),
                    f"the captures end in ring cycle {ring.cycle}, before update_pending falls")
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
