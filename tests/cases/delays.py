import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import Scenario, output_folder
from stimulus.table import GROUPS, Table, fractional_delay_coefficients

DEPTHS = 2048
LARGEST = 127
# counted from the end of the longest first firing; a 12-bit depth count would wrap within it
GAP_ROTATIONS = 4097


class AfterEnd:
    # full-scale samples once every line has ended, which an ended line must ignore
    def __init__(self, source, last_depth, random):
        self.source = source
        self.last_depth = last_depth
        self.random = random

    def sample(self, line, group, depth):
        if depth > self.last_depth:
            return self.random.randrange(-32768, 32768), 1
        return self.source.sample(line, group, depth)


def main():
    folder = output_folder("delays from 0 to 127, every address, long gap inside the pair")
    scenario = Scenario("delays", seed=10)
    delays = [
        [0, 127, 64, 1, 126, 2, 63, 65],
        [5, 3, 3, 90, 90, 7, 3, 90],
        [LARGEST] * GROUPS,
        [120, 100, 80, 60, 40, 20, 10, 0],
        [scenario.random.randrange(LARGEST + 1) for _ in range(GROUPS)],
        [64, 0, 127, 0, 127, 64, 0, 32],
    ]
    table = Table(fractional_delay_coefficients(), [0, 3, 7, 5, 2, 6], delays)
    start = scenario.preamble(table)

    rotations = DEPTHS + LARGEST
    shifts = [1, -3, 2, -2, 4, -5]
    first, inverted = echo_firings(scenario.random, table, rotations, amplitude=3000.0,
                                   shift=lambda line, depth: shifts[line])
    first = AfterEnd(first, rotations - 1, scenario.random)
    scenario.pair(start, rotations + GAP_ROTATIONS, rotations, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
