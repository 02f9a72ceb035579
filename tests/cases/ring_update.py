import sys

from stimulus.echoes import quiet_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder, update_taken_from
from stimulus.table import random_slice, random_table
from stimulus.timing import core_cycle_of_ring_edge

FIRST_ROTATIONS = 36
INVERTED_ROTATIONS = 28
SMALL = 12
# update edges placed 3, 2, 1 and 0 core cycles before a first-firing start
LEADS = [3, 2, 1, 0]


def observe(scenario, start, table):
    first, inverted = quiet_firings(scenario.random, table)
    return scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)


def main():
    folder = output_folder("ring updates against first-firing starts, during firings and while pending")
    scenario = Scenario("ring_update", seed=6)
    ring = scenario.ring
    table = random_table(scenario.random, SMALL)
    start = scenario.preamble(table)
    end = observe(scenario, start, table)
    inverted_start = end - 8 * INVERTED_ROTATIONS

    # capture with shift, then a new table updated during the inverted firing
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    ring.step(capture=1, shift=1)
    fresh = random_slice(scenario.random, SMALL)
    ring.shift_in(fresh[:-1])
    ring.idle_until_core(inverted_start + 8)
    update = ring.update(shift=1, data=fresh[-1])
    table = ring.update_stage
    scenario.check_update(update, start, end)
    scenario.expect(core_cycle_of_ring_edge(update) > inverted_start,
                    f"the update in ring cycle {update} comes before the inverted start in cycle {inverted_start}")

    # shifting straight after the update, then an update while update_pending is 1
    ring.shift_in(random_slice(scenario.random, SMALL)[:7])
    ignored = ring.update(ignored=True)
    scenario.expect(ignored < update_taken_from(end),
                    f"the update in ring cycle {ignored} comes after the handshake of the copy in cycle {end}")
    ring.step(capture=1)
    ring.shift_in([0, 1, 0])

    start = end
    end = observe(scenario, start, table)
    copied = start

    # updates 3, 2, 1 and 0 core cycles before the start that should copy them
    pending = None
    for lead in LEADS:
        inverted_start = end - 8 * INVERTED_ROTATIONS
        ring.idle_until_core(start + HANDSHAKE_CYCLES)
        ring.step(capture=1)
        ring.shift_in(random_slice(scenario.random, SMALL))
        update = ring.cycle + 1
        while True:
            candidate = core_cycle_of_ring_edge(update) + lead
            if candidate >= inverted_start + 8 * INVERTED_ROTATIONS and (candidate - inverted_start) % 8 == 0:
                break
            update += 1
        ring.idle_until(update)
        ring.update(capture=int(lead == 2))
        scenario.check_update(update, copied)
        copies = scenario.copy_start_after(update, margin=0) <= candidate
        scenario.expect(copies == (lead > 0), f"the start in cycle {candidate}, {lead} cycles after the update in "
                        f"ring cycle {update}, {'copies' if copies else 'does not copy'} it")
        start = candidate
        if lead > 0:
            copied = start
            table = ring.update_stage
        else:
            pending = ring.update_stage
        end = observe(scenario, start, table)

    # the update that came too late is served by the next start
    start = end
    observe(scenario, start, pending)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
