import sys

from stimulus.echoes import echo_firings
from stimulus.scenario import HANDSHAKE_CYCLES, Scenario, output_folder
from stimulus.table import random_table

FIRST_ROTATIONS = 40
INVERTED_ROTATIONS = 40
SMALL = 12
SHIFTS = [3, -3, 5, -2, 2, -5]
# the reset pulse and the scan shift come once every line has taken a lag other than 0
PULSE_ROTATION = 25
SHIFT_ROTATION = 22
SHIFT_CYCLES = 40
# cycles run after the shift, which compare nothing
TAIL_CYCLES = 16


def firings(scenario, table):
    return echo_firings(scenario.random, table, FIRST_ROTATIONS + 8, amplitude=6000.0,
                        shift=lambda line, depth: SHIFTS[line], frequency=0.14, width=0.9)


def main():
    folder = output_folder("scan_mode: a core reset pulse between two clock edges, and a scan shift")
    scenario = Scenario("scan_mode", seed=31)
    core, ring = scenario.core, scenario.ring
    scenario.info["scan_mode"] = 1
    table = random_table(scenario.random, SMALL)
    start = scenario.preamble(table)

    # The pulse falls and rises between two clock edges in mid-rotation of the inverted firing. The
    # bypassed synchronizer leaves the core in reset for no edge, and the lines are idle after it.
    first, inverted = firings(scenario, table)
    end = scenario.pair(start, FIRST_ROTATIONS, INVERTED_ROTATIONS, first, inverted)
    copied = start
    pulse = end - 8 * (INVERTED_ROTATIONS - PULSE_ROTATION) + 3
    scenario.info["reset_pulse"] = pulse

    # the reset cleared the active stage, so the same table is updated again and copied
    ring.idle_until_core(max(start + HANDSHAKE_CYCLES, pulse + 8))
    update = ring.update()
    start = max(end, scenario.copy_start_after(update))
    scenario.check_update(update, copied, start)
    first, inverted = firings(scenario, table)
    core.start(start, False, first)
    inverted_start = core.start(start + 8 * FIRST_ROTATIONS, True, inverted)

    # scan_en opens every clock gate while the lags are in use, and the run ends soon after
    shift = inverted_start + 8 * SHIFT_ROTATION + 5
    scenario.info["scan_en_first"] = shift
    scenario.info["scan_en_cycles"] = SHIFT_CYCLES
    core.extend(shift + SHIFT_CYCLES + TAIL_CYCLES)
    scenario.write(folder)


if __name__ == "__main__":
    sys.exit(main())
