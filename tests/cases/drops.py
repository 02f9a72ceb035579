import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import Scenario, output_folder
from stimulus.table import random_table

FIRST_ROTATIONS = 100
INVERTED_ROTATIONS = 92


def main():
    folder = output_folder("random grp_valid drops on every group in both firings")
    scenario = Scenario("drops", seed=9)
    table = random_table(scenario.random, 20)
    start = scenario.preamble(table)

    shifts = [3, -2, 1, -4, 5, -6]
    first, inverted = echo_firings(scenario.random, table, FIRST_ROTATIONS, amplitude=6000.0, drop=0.15,
                                   shift=lambda line, depth: shifts[line], frequency=0.14, width=0.9)
    start = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    first, inverted = echo_firings(scenario.random, table, FIRST_ROTATIONS, amplitude=6000.0, drop=0.5,
                                   inverted_drop=0.3, shift=lambda line, depth: -shifts[line],
                                   frequency=0.14, width=0.9)
    scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
