import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder
from stimulus.table import GROUPS, Table, fractional_delay_coefficients, line_bits

HIGH = 32767
LOW = -32768
FIRST_ROTATIONS = 72
INVERTED_ROTATIONS = 64


class FullScale:
    # one pattern per line and address, so that all eight groups of an address drive both fields to their ends
    PATTERNS = ["high", "low", "high_then_low", "low_then_high", "alternate", "mixed", "echo"]

    def __init__(self, random, table, spare_reference=False):
        self.random = random
        self.table = table
        self.spare_reference = spare_reference
        self.chosen = {}

    def __call__(self, line, group, depth, inverted):
        if self.spare_reference and group == self.table.references[line]:
            return None
        address = depth - self.table.delays[line][group]
        key = (line, address)
        if key not in self.chosen:
            self.chosen[key] = (self.random.choice(self.PATTERNS), self.random.getrandbits(8))
        pattern, bits = self.chosen[key]
        if pattern == "high":
            return HIGH
        if pattern == "low":
            return LOW
        if pattern == "high_then_low":
            return LOW if inverted else HIGH
        if pattern == "low_then_high":
            return HIGH if inverted else LOW
        if pattern == "alternate":
            return HIGH if (group + inverted) % 2 == 0 else LOW
        if pattern == "mixed":
            return HIGH if (bits >> group) & 1 else LOW
        return None


def main():
    folder = output_folder("equal delays in each line and full-scale samples")
    scenario = Scenario("accumulate", seed=2)
    equal = [0, 3, 12, 21, 40, 7]
    table = Table(fractional_delay_coefficients(), [0, 1, 2, 3, 4, 5], [[delay] * GROUPS for delay in equal])
    start = scenario.preamble(table)

    first, inverted = echo_firings(scenario.random, table, FIRST_ROTATIONS, amplitude=6000.0,
                                   full_scale=FullScale(scenario.random, table))
    second_start = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)

    # second table: lines move down by one slice and the coefficients come out scrambled and large
    scenario.ring.idle_until_core(start + HANDSHAKE_CYCLES)
    fresh = line_bits(5, [17] * GROUPS)
    second_table = scenario.ring.preview(fresh)
    scenario.ring.shift_in(fresh)
    scenario.check_update(scenario.ring.update(), start, second_start)

    # the reference group carries a moved echo so that the lag leaves phase 0 and the coefficients act
    shifts = [3, -5, 6, -2, 7, -7]
    first, inverted = echo_firings(scenario.random, second_table, FIRST_ROTATIONS, amplitude=6000.0,
                                   shift=lambda line, depth: shifts[line],
                                   full_scale=FullScale(scenario.random, second_table, spare_reference=True))
    scenario.pair(second_start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
