import sys

from stimulus.echoes import ReferenceValues, echo_firings
from stimulus.scenario import Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients

DEPTHS = 2048
WINDOW = 16

# The last window of one line correlates only its last two depths, which read the store up to
# depth 2049. With S(2048) and S(2049) at zero the lag is +3. Either of them at 1 gives -6 or -3,
# which the line's last samples then use.
EDGE_LINE = 1
EDGE_STORE = {2044: 0, 2045: 23, 2046: 2, 2047: 21}
EDGE_SAMPLES = {2046: -84, 2047: -89}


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
    reference = table.references[EDGE_LINE]
    samples = {depth: EDGE_SAMPLES.get(depth, 0) for depth in range(DEPTHS - WINDOW, DEPTHS)}
    first = ReferenceValues(first, EDGE_LINE, reference, EDGE_STORE, scenario.random)
    inverted = ReferenceValues(inverted, EDGE_LINE, reference, samples, scenario.random)
    scenario.pair(start, rotations, rotations, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
