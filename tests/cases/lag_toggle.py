import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients

DEPTHS = 2048
WINDOW = 16


def shift(line, depth):
    # -1/8 and +1/8 of a sample in turn, odd lines starting on the other side
    return 1 if (depth // WINDOW + line) % 2 else -1


def main():
    folder = output_folder("shift alternating between -1/8 and +1/8 sample, every address emitted")
    scenario = Scenario("lag_toggle", seed=4)
    delays = [[scenario.random.randrange(9) for _ in range(GROUPS)] for _ in range(LINES)]
    table = Table(fractional_delay_coefficients(), [1, 6, 0, 3, 5, 2], delays)
    start = scenario.preamble(table)

    rotations = DEPTHS + table.largest_delay()
    first, inverted = echo_firings(scenario.random, table, rotations, amplitude=9000.0, shift=shift,
                                   frequency=0.14, harmonic=0.0, width=0.9)
    scenario.pair(start, rotations, rotations, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
