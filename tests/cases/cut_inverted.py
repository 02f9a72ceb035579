import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients

# The reference groups put the reference sample of lines 1 to 5 in new slot 0, 1 or 2 of a start
# off the boundary, before the line's own start. A start that cuts o cycles into a rotation then
# brings that sample o cycles after the line took it in the same slot of the old rotation.
REFERENCES = [2, 7, 7, 7, 4, 5]
FIRST_ROTATIONS = 64
SHORT_ROTATIONS = 32
# rotations of the inverted firing before the cut, the cut's offset in cycles, and whether the cutting
# start is inverted; depths 15 and 31 end a window
CUTS = [
    (20, 1, False),
    (20, 2, False),
    (15, 3, False),
    (20, 4, False),
    (31, 5, False),
    (15, 6, False),
    (16, 7, False),
    (20, 3, True),
    (24, 1, True),
    (36, 2, False),
]
FINAL_ROTATIONS = 24
SHIFTS = [2, -3, 5, -2, 3, -5]


def main():
    folder = output_folder("starts off the rotation boundary that cut inverted firings")
    scenario = Scenario("cut_inverted", seed=43)
    core = scenario.core
    table = Table(fractional_delay_coefficients(), REFERENCES, [list(range(GROUPS)) for _ in range(LINES)])
    start = scenario.preamble(table)

    # One scene for the whole run. The long first firing writes every address and stored depth that
    # the later firings read, and every first firing after it is short.
    first, inverted = echo_firings(scenario.random, table, FIRST_ROTATIONS + 8, amplitude=6000.0,
                                   shift=lambda line, depth: SHIFTS[line], frequency=0.14, width=0.9)
    core.start(start, False, first)
    inverted_start = core.start(start + 8 * FIRST_ROTATIONS, True, inverted)
    for rotations, offset, cut_inverted in CUTS:
        cut = inverted_start + 8 * rotations + offset
        if cut_inverted:
            inverted_start = core.start(cut, True, inverted)
        else:
            core.start(cut, False, first)
            inverted_start = core.start(cut + 8 * SHORT_ROTATIONS, True, inverted)
    end = core.start(inverted_start + 8 * FINAL_ROTATIONS, False, first)
    core.extend(end + 8 * 4)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
