import math

from combiner_model import DEPTHS, OUTPUT_LATENCY, Table, sat16


def sinc_coefficients():
    # 8-tap windowed sinc at phases 1 to 4, sampling between taps 3 and 4
    phases = []
    for phase in range(1, 5):
        taps = []
        for tap in range(8):
            position = tap - 3 - phase / 8
            window = 0.5 + 0.5 * math.cos(math.pi * position / 4.5)
            value = math.sin(math.pi * position) / (math.pi * position) if position else 1.0
            taps.append(round(128 * value * window))
        phases.append(taps)
    return phases


def make_table(lines, delays, references, coefficients=None):
    return Table(lines, coefficients or sinc_coefficients(), references, delays)


def filtered(data, line, depth, group):
    if depth < 4:
        return 0
    value = data(line, depth - 4, group)
    return 0 if value is None else value


def expected_pairs(delays, first, inverted, inverted_start, lines, rotations):
    # inverted firing outputs at lag 0, accumulated in port order
    outputs = {}
    for line in range(lines):
        row = delays[line]
        order = sorted(range(8), key=lambda group: (row[group], group))
        dmax = max(row)
        for address in range(min(DEPTHS, rotations - dmax)):
            total = difference = 0
            for position, group in enumerate(order):
                value = filtered(first, line, address + row[group], group)
                if position == 0:
                    total = difference = value
                else:
                    total = sat16(total + value)
                    difference = sat16(difference + value)
            for group in order:
                value = filtered(inverted, line, address + row[group], group)
                total = sat16(total + value)
                difference = sat16(difference - value)
            cycle = inverted_start + line + 8 * (address + dmax) + 7 + OUTPUT_LATENCY
            outputs[cycle] = (1, line, total, difference)
    return outputs


def compare(actual, expected, first_cycle=1, last_cycle=None):
    last_cycle = last_cycle or len(actual)
    late = [cycle for cycle in expected if cycle > last_cycle]
    assert not late, f"the run ends before {len(late)} expected pairs"
    misses = []
    for cycle in range(first_cycle, last_cycle + 1):
        want = expected.get(cycle, (0, 0, 0, 0))
        got = tuple(actual[cycle - 1])
        if got != want:
            misses.append(f"cycle {cycle}: expected {want}, model {got}")
    assert not misses, f"{len(misses)} cycles differ, first: " + "; ".join(misses[:5])
