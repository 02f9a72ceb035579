import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients

WINDOW = 16

# shift of the inverted firing in eighths of a sample, one entry per window
PROFILES = [
    [0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 8, 7, 6, 5, 4, 3],
    [0, 0, -1, -2, -3, -4, -5, -6, -7, -8, -8, -7, -6, -5, -4, -3],
    [0, 0, 1, 2, 3, 2, 1, 0, -1, -2, -3, -4, -3, -2, -1, 0],
    [0, 0, -1, -2, -3, -2, -1, 0, 1, 2, 3, 4, 3, 2, 1, 0],
    [0, 0, 1, 2, 3, 4, 5, 6, 7, 6, 5, 4, 3, 2, 1, 0],
    [0, 0, -1, -2, -3, -4, -5, -6, -7, -6, -5, -4, -3, -2, -1, 0],
]


def shift(line, depth):
    profile = PROFILES[line]
    return profile[min(depth // WINDOW, len(profile) - 1)]


def main():
    folder = output_folder("inverted firing moved by a known profile of 1/8-sample steps")
    scenario = Scenario("lag_tracking", seed=83)
    delays = [[scenario.random.randrange(7) for _ in range(GROUPS)] for _ in range(LINES)]
    table = Table(fractional_delay_coefficients(), [0, 7, 3, 4, 2, 5], delays)
    start = scenario.preamble(table)

    inverted_rotations = WINDOW * len(PROFILES[0]) + 8 + table.largest_delay()
    first_rotations = inverted_rotations + 8
    first, inverted = echo_firings(scenario.random, table, first_rotations, amplitude=9000.0, shift=shift,
                                   frequency=0.14, harmonic=0.0, width=0.9)
    scenario.pair(start, first_rotations, inverted_rotations, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
