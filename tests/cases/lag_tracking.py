import sys

from stimulus.echoes import ReferenceValues, echo_firings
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

# One window of the last line after its profile holds a single reference sample of -1 against
# the seven stored samples that the interpolator reads. C(-2) = 6 then wins by 1 over five lags
# at 5 and by 2 over +1 at 4, so a peak search that drops bit 1 or bit 2 of that sum picks
# another lag for the next window.
PEAK_LINE = 5
PEAK_WINDOW = len(PROFILES[0]) + 1
PEAK_DEPTH = WINDOW * PEAK_WINDOW + 7
PEAK_STORE = {-3: 0, -2: 1, -1: 3, 0: 5, 1: -4, 2: 0, 3: 0}
PEAK_SAMPLE = -1
# windows after the profile: one of echoes, the narrow peak, and one that uses its lag
EXTRA_WINDOWS = 3


def shift(line, depth):
    profile = PROFILES[line]
    return profile[min(depth // WINDOW, len(profile) - 1)]


def main():
    folder = output_folder("inverted firing moved by a known profile of 1/8-sample steps")
    scenario = Scenario("lag_tracking", seed=83)
    delays = [[scenario.random.randrange(7) for _ in range(GROUPS)] for _ in range(LINES)]
    table = Table(fractional_delay_coefficients(), [0, 7, 3, 4, 2, 5], delays)
    start = scenario.preamble(table)

    inverted_rotations = WINDOW * (len(PROFILES[0]) + EXTRA_WINDOWS) + 8 + table.largest_delay()
    first_rotations = inverted_rotations + 8
    first, inverted = echo_firings(scenario.random, table, first_rotations, amplitude=9000.0, shift=shift,
                                   frequency=0.14, harmonic=0.0, width=0.9)
    reference = table.references[PEAK_LINE]
    store = {PEAK_DEPTH + offset: value for offset, value in PEAK_STORE.items()}
    samples = {depth: 0 for depth in range(WINDOW * PEAK_WINDOW, WINDOW * (PEAK_WINDOW + 1))}
    samples[PEAK_DEPTH] = PEAK_SAMPLE
    first = ReferenceValues(first, PEAK_LINE, reference, store, scenario.random)
    inverted = ReferenceValues(inverted, PEAK_LINE, reference, samples, scenario.random)
    scenario.pair(start, first_rotations, inverted_rotations, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
