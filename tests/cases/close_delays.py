import sys

from stimulus.echoes import Quiet
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients, line_bits

# In every row some of the smallest or largest delays are equal or differ in a single bit, so the
# first or the last group turns on that bit. Together the rows change the choice for most single
# bits held at 0 or 1 in a comparison of two delays.
DELAYS = [
    [124, 124, 114, 102, 65, 65, 117, 65],
    [121, 120, 38, 120, 38, 36, 38, 52],
    [19, 79, 79, 79, 10, 10, 10, 78],
    [71, 71, 69, 9, 9, 26, 9, 8],
    [35, 34, 34, 107, 35, 107, 107, 107],
    [67, 104, 104, 104, 70, 2, 1, 1],
    [119, 92, 121, 120, 75, 74, 88, 120],
    [5, 123, 4, 4, 124, 124, 46, 119],
    [5, 5, 67, 85, 109, 108, 82, 108],
    [14, 13, 42, 13, 13, 63, 101, 100],
    [84, 84, 83, 83, 84, 83, 84, 84],
    [43, 58, 43, 42, 107, 107, 105, 42],
]
LARGEST = max(max(row) for row in DELAYS)
# the inverted firing emits the addresses up to 7 in every line, and the first firing covers them
INVERTED_ROTATIONS = LARGEST + 8
FIRST_ROTATIONS = INVERTED_ROTATIONS + 8
# small enough that no field saturates, so a lost contribution always shows
AMPLITUDE = 2000


def main():
    folder = output_folder("tables whose smallest and largest delays are equal or one bit apart, on every line")
    scenario = Scenario("close_delays", seed=12)
    ring = scenario.ring
    references = [scenario.random.randrange(GROUPS) for _ in DELAYS]
    table = Table(fractional_delay_coefficients(), references[:LINES], DELAYS[:LINES])
    start = scenario.preamble(table)

    # Each pair's table shifts in one line's slice, which moves every line down by one, so that over
    # the twelve pairs every line gets every row. The coefficients take the slices that leave line 0,
    # which is harmless because the quiet samples hold every lag at 0.
    for pair in range(len(DELAYS)):
        first = Quiet(scenario.random, table.references, AMPLITUDE)
        inverted = Quiet(scenario.random, table.references, AMPLITUDE)
        end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
        if pair == len(DELAYS) - 1:
            break
        row = (pair + LINES) % len(DELAYS)
        ring.idle_until_core(start + HANDSHAKE_CYCLES)
        ring.shift_in(line_bits(references[row], DELAYS[row]))
        update = ring.update()
        table = ring.update_stage
        previous = start
        start = scenario.start_after_ring(start, max(end, scenario.copy_start_after(update)))
        scenario.check_update(update, previous, start)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
