import sys

from stimulus.echoes import Firing, Scene
from stimulus.scenario import Scenario, output_folder
from stimulus.table import GROUPS, LINES, Table, fractional_delay_coefficients

DEPTHS = 2048
APODIZATION = [0.6, 0.8, 0.95, 1.0, 1.0, 0.95, 0.8, 0.6]


def steering_table():
    delays = []
    for line in range(LINES):
        steer = (line - 2.5) * 2.0
        profile = [1.2 * (group - 3.5) ** 2 + steer * (group - 3.5) for group in range(GROUPS)]
        lowest = min(profile)
        delays.append([round(value - lowest) + 2 for value in profile])
    return Table(fractional_delay_coefficients(), [3, 4, 2, 5, 3, 4], delays)


def main():
    folder = output_folder("full-length firing pair with random echoes and a moving reflector")
    scenario = Scenario("workload", seed=1, quiet=True)
    table = steering_table()
    start = scenario.preamble(table)

    largest = table.largest_delay()
    rotations = DEPTHS + largest
    scene = Scene(scenario.random, rotations + 16, amplitude=2000.0, attenuation=1.0 / DEPTHS)
    for line in range(LINES):
        scene.reflector(line, 700 + 60 * line, 16000.0)
    first = Firing(scene, table, False, scenario.random, gains=APODIZATION, noise=40.0)
    inverted = Firing(scene, table, True, scenario.random, gains=APODIZATION, noise=40.0,
                      moving_shift=lambda line: line - 2)
    scenario.pair(start, rotations, rotations, first, inverted)

    # every line emits in rotations dmax(L) to 2047 + dmax(L), line L in slot L + 17 of each
    inverted_start = start + 8 * rotations
    earliest = max(table.dmax(line) for line in range(LINES))
    latest = DEPTHS - 1 + min(table.dmax(line) for line in range(LINES))
    scenario.info["steady_first"] = inverted_start + 8 * earliest + 17
    scenario.info["steady_cycles"] = 8 * (latest - earliest + 1)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
