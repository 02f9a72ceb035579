import math
import sys

from stimulus.echoes import clamp16
from stimulus.scenario import Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients

DEPTHS = 2048
TONES = 12
SPREAD = 0.03
REFERENCE_RMS = 5000.0
REFERENCE_CLIP = 12000
OTHER_RMS = 200.0

# shift of the inverted firing in eighths of a sample, none on a still line
SHIFTS = [0, 8, 0, -2, 0, 2]
# centre of each line's echo band in cycles per sample, drawn from 0.10 to 0.20 where not given
CENTRES = {0: 0.16, 2: 0.16, 4: 0.18}


class Tones:
    # a few tones of random phase near one centre, scaled to an rms and clipped
    def __init__(self, random, centre, rms, clip=32767):
        self.clip = clip
        self.parts = [(random.uniform(centre - SPREAD, centre + SPREAD), random.uniform(0.0, 2.0 * math.pi))
                      for _ in range(TONES)]
        self.amplitude = rms * math.sqrt(2.0 / TONES)

    def value(self, time):
        total = sum(math.cos(2.0 * math.pi * frequency * time + phase) for frequency, phase in self.parts)
        return max(-self.clip, min(self.clip, round(self.amplitude * total)))


class Echoes:
    # The inverted firing of a still line is exactly the first one negated, so every window that
    # keeps lag 0 leaves a sum field of exactly 0.
    def __init__(self, lines, inverted):
        self.lines = lines
        self.inverted = inverted

    def sample(self, line, group, depth):
        tones = self.lines[line][group]
        if not self.inverted:
            return tones.value(depth), 1
        return clamp16(-tones.value(depth - SHIFTS[line] / 8)), 1


def main():
    folder = output_folder("still lines with echoes near 0.16 cycles per sample, moved lines beside them")
    scenario = Scenario("still_lines", seed=25)
    delays = [[3 + line] * GROUPS for line in range(LINES)]
    references = [(3 * line + 1) % GROUPS for line in range(LINES)]
    table = Table(fractional_delay_coefficients(), references, delays)
    start = scenario.preamble(table)

    lines = []
    for line in range(LINES):
        centre = CENTRES.get(line, scenario.random.uniform(0.10, 0.20))
        lines.append([Tones(scenario.random, centre, REFERENCE_RMS, REFERENCE_CLIP) if group == references[line]
                      else Tones(scenario.random, centre, OTHER_RMS) for group in range(GROUPS)])
    rotations = DEPTHS + table.largest_delay()
    scenario.pair(start, rotations, rotations, Echoes(lines, False), Echoes(lines, True))

    for line in range(LINES):
        if SHIFTS[line] == 0:
            scenario.info[f"still_line_{line}"] = delays[line][0]
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
