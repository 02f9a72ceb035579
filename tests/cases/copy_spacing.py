import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder
from stimulus.table import Table, fractional_delay_coefficients, random_table

# cycles from a first-firing start that copies a table to the inverted-firing start, the
# specification's least and one more
SPACINGS = [16, 17]
FIRST_ROTATIONS = 780
INVERTED_ROTATIONS = 64
FINAL_ROTATIONS = 72
SCENE_ROTATIONS = FIRST_ROTATIONS + 8
SMALL = 12
# shift of the inverted firings in eighths of a sample on each line, so that lag phases other than 0
# take the coefficients
SHIFTS = [3, -3, 5, -2, 2, -5]


def moved_coefficients(random):
    return [[tap + random.choice((-2, -1, 1, 2)) for tap in taps] for taps in fractional_delay_coefficients()]


def main():
    folder = output_folder("inverted-firing starts 16 and 17 cycles after a first-firing start that copies a table")
    scenario = Scenario("copy_spacing", seed=25)
    core, ring = scenario.core, scenario.ring
    table = random_table(scenario.random, SMALL)
    start = scenario.preamble(table)

    # One scene for the whole run, so that every inverted firing correlates against the echoes that
    # the long first firing stored. Its ring shifts in two tables that differ from the first one in
    # the coefficients alone, and updates the first of them.
    first, inverted = echo_firings(scenario.random, table, SCENE_ROTATIONS, amplitude=6000.0,
                                   shift=lambda line, depth: SHIFTS[line], frequency=0.14, width=0.9)
    tables = [Table(moved_coefficients(scenario.random), table.references, table.delays) for _ in SPACINGS]
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    ring.idle_until_core(start + HANDSHAKE_CYCLES)
    update = ring.load(tables[0])
    ring.shift_in(ring.fewest_shifts(tables[1]))
    previous = start

    # Each copying start ends an inverted firing whose lags are not 0, runs the stored echoes for
    # two rotations, and the next inverted start follows at the given spacing.
    for index, spacing in enumerate(SPACINGS):
        copy = end
        scenario.check_update(update, previous, copy)
        core.start(copy, False, first)
        inverted_start = core.start(copy + spacing, True, inverted)
        end = inverted_start + 8 * INVERTED_ROTATIONS
        if index + 1 < len(SPACINGS):
            ring.idle_until_core(copy + HANDSHAKE_CYCLES)
            update = ring.update()
            scenario.expect(ring.update_stage.coefficients == tables[index + 1].coefficients,
                            "the update does not take the next table")
            previous = copy

    first, inverted = echo_firings(scenario.random, table, FINAL_ROTATIONS + 8, amplitude=6000.0,
                                   shift=lambda line, depth: SHIFTS[line], frequency=0.14, width=0.9)
    scenario.pair(end, FINAL_ROTATIONS + 8, FINAL_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
