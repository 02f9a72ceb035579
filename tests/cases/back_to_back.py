import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients, line_bits

LARGEST = 127
FIRST_ROTATIONS = 158
INVERTED_ROTATIONS = 150


def last_line_delays(random):
    # group 7 of the last line carries the largest delay and is its last group
    return [random.randrange(LARGEST) for _ in range(GROUPS - 1)] + [LARGEST]


def main():
    folder = output_folder("back-to-back firings and pairs, largest delay on group 7 of the last line")
    scenario = Scenario("back_to_back", seed=5)
    delays = [[scenario.random.randrange(61) for _ in range(GROUPS)] for _ in range(LINES - 1)]
    delays.append(last_line_delays(scenario.random))
    table = Table(fractional_delay_coefficients(), [2, 5, 7, 0, 4, 1], delays)
    start = scenario.preamble(table)

    shifts = [2, -3, 5, -6, 3, -1]
    first, inverted = echo_firings(scenario.random, table, FIRST_ROTATIONS, amplitude=5000.0,
                                   shift=lambda line, depth: shifts[line], frequency=0.14, width=0.9)
    second_start = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # the next pair runs on a new table, copied at its first start with no idle cycle before it
    scenario.ring.idle_until_core(start + HANDSHAKE_CYCLES)
    fresh = line_bits(6, last_line_delays(scenario.random))
    second_table = scenario.ring.preview(fresh)
    scenario.ring.shift_in(fresh)
    scenario.check_update(scenario.ring.update(), start, second_start)

    shifts = [-4, 6, -2, 1, -5, 4]
    first, inverted = echo_firings(scenario.random, second_table, FIRST_ROTATIONS, amplitude=5000.0,
                                   shift=lambda line, depth: shifts[line], frequency=0.14, width=0.9)
    scenario.pair(second_start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
