import random

import pytest

import combiner_model
from combiner_model import DEPTHS, FIRST, IDLE, INVERTED, Line, Ring, Table, simulate
from model_echo import firing_pair, speckle
from model_expect import compare, expected_pairs, make_table
from model_stimulus import Stimulus, first_copying_cycle, ring_cycle_after, zero

LINES = 6


def noise(seed, amplitude=1900, quiet_group=None):
    def data(line, depth, group):
        if group == quiet_group:
            return 0
        mixed = (depth * 7919 + group * 104729 + line * 1299709 + seed * 15485863) * 2654435761
        return (mixed >> 7) % (2 * amplitude + 1) - amplitude
    return data


def loaded(table):
    stimulus = Stimulus(LINES)
    stimulus.core_reset()
    stimulus.ring_reset()
    stimulus.ring_idle(2)
    update = stimulus.load_table(table)
    stimulus.idle(first_copying_cycle(update) - stimulus.cycle)
    return stimulus


def pair(stimulus, rotations, first, inverted):
    stimulus.firing(FIRST, 8 * rotations, first)
    start = stimulus.firing(INVERTED, 8 * rotations, inverted)
    return start


def close(stimulus):
    # a new first firing lets the last inverted rotations drain without emitting more
    stimulus.firing(FIRST, 8 * 4, zero)
    return stimulus.finish()


# first firing

def check_first_firing_silent():
    stimulus = Stimulus(LINES)
    stimulus.core_reset()
    stimulus.firing(FIRST, 8 * (DEPTHS + 20), noise(1, amplitude=32767))
    core, ring = stimulus.finish()
    compare(simulate(core, ring).core, {})


def test_first_firing_silent():
    check_first_firing_silent()


def test_first_firing_silent_fails_when_first_firing_emits(monkeypatch):
    monkeypatch.setattr(Line, "emitting", lambda line: not line.cut)
    with pytest.raises(AssertionError):
        check_first_firing_silent()


# every address once, at its cycle

def spread_delays():
    generator = random.Random(7)
    delays = [[generator.randrange(0, 100) for _ in range(8)] for _ in range(LINES)]
    delays[LINES - 1][7] = 127
    delays[0] = [5] * 8
    return delays


def check_every_address_once():
    delays = spread_delays()
    table = make_table(LINES, delays, [3] * LINES)
    stimulus = loaded(table)
    rotations = DEPTHS + 127
    first = noise(2)
    inverted = noise(3, quiet_group=3)
    start = pair(stimulus, rotations, first, inverted)
    core, ring = close(stimulus)
    result = simulate(core, ring)

    expected = expected_pairs(delays, first, inverted, start, LINES, rotations)
    for line in range(LINES):
        assert sum(1 for out in expected.values() if out[1] == line) == DEPTHS
    compare(result.core, expected)


def test_every_address_once():
    check_every_address_once()


def test_every_address_once_fails_with_latency_11(monkeypatch):
    monkeypatch.setattr(combiner_model, "OUTPUT_LATENCY", 11)
    with pytest.raises(AssertionError):
        check_every_address_once()


# saturation

def saturating(values):
    def data(line, depth, group):
        if group == 7:
            return 0
        return values[depth % len(values)][group]
    return data


FIRST_BLOCKS = [
    [32767] * 8,
    [-32768] * 8,
    [30000, 30000, -20000, 30000, -30000, -30000, 12000, 0],
    [100, -200, 300, -400, 500, -600, 700, 0],
]
INVERTED_BLOCKS = [
    [32767] * 8,
    [-32768] * 8,
    [-30000, 25000, 25000, -30000, -30000, 25000, 25000, 0],
    [-32768, 32767, -32768, 32767, -32768, 32767, -32768, 0],
]


def check_saturation():
    delays = [[line] * 8 for line in range(LINES)]
    table = make_table(LINES, delays, [7] * LINES)
    stimulus = loaded(table)
    rotations = 64
    first = saturating(FIRST_BLOCKS)
    inverted = saturating(INVERTED_BLOCKS)
    start = pair(stimulus, rotations, first, inverted)
    core, ring = close(stimulus)
    expected = expected_pairs(delays, first, inverted, start, LINES, rotations)
    pairs = {out[2:] for out in expected.values()}
    assert (32767, -32768) in pairs and (-32768, 32767) in pairs
    compare(simulate(core, ring).core, expected)


def test_saturation():
    check_saturation()


def test_saturation_fails_when_sums_wrap(monkeypatch):
    monkeypatch.setattr(combiner_model, "sat16", lambda value: combiner_model.signed(value, 16))
    with pytest.raises(AssertionError):
        check_saturation()


# dropped sample of the first group

DROP_DELAYS = [[10, 12, 3, 3, 20, 7, 15, 9] for _ in range(LINES)]
DROPPED_DEPTHS = {20, 41, 57}


def first_group_only(line, depth, group):
    if group != 2:
        return 0
    if depth in DROPPED_DEPTHS:
        return None
    return noise(5)(line, depth, group)


def check_dropped_first_group():
    table = make_table(LINES, DROP_DELAYS, [7] * LINES)
    stimulus = loaded(table)
    rotations = 96
    old_first = noise(4, quiet_group=7)
    old_inverted = noise(6, quiet_group=7)
    old_start = pair(stimulus, rotations, old_first, old_inverted)
    new_start = pair(stimulus, rotations, first_group_only, zero)
    core, ring = close(stimulus)

    expected = expected_pairs(DROP_DELAYS, old_first, old_inverted, old_start, LINES, rotations)
    expected.update(expected_pairs(DROP_DELAYS, first_group_only, zero, new_start, LINES, rotations))
    # group 2 is the first group; its sample at depth m is written at depth m + 4 to address m + 1
    for depth in DROPPED_DEPTHS:
        cycle = new_start + 8 * (depth + 1 + 20) + 7 + 10
        assert expected[cycle] == (1, 0, 0, 0)
    compare(simulate(core, ring).core, expected)


def test_dropped_first_group():
    check_dropped_first_group()


def test_dropped_first_group_fails_when_zero_is_not_written(monkeypatch):
    original = Line.accumulate

    # a zero from the first group is added to the old pair instead of replacing it
    def accumulate(line, cycle, group, address, value, defined):
        if line.firing == FIRST and group == line.table.first and value == 0 and line.bank_written[address]:
            return
        original(line, cycle, group, address, value, defined)

    monkeypatch.setattr(Line, "accumulate", accumulate)
    with pytest.raises(AssertionError):
        check_dropped_first_group()


# idle after reset

def check_idle_after_reset():
    stimulus = Stimulus(LINES)
    stimulus.core_reset()
    rotations = 40
    delays = [[0] * 8] * LINES
    old_first = noise(8)
    old_inverted = noise(9, quiet_group=0)
    old_start = pair(stimulus, rotations, old_first, old_inverted)
    stimulus.firing(FIRST, 8 * 2 * rotations, zero)

    # the two cycles after rst_n rises are still ignored, with their starts
    stimulus.core_reset(3, release=False)
    stimulus.firing(FIRST, 1, noise(10))
    stimulus.firing(FIRST, 1, noise(10))
    stimulus.firing(INVERTED, 8 * rotations, noise(11))
    stimulus.firing(INVERTED, 8 * rotations, noise(12))
    first = noise(13)
    inverted = noise(14, quiet_group=0)
    start = pair(stimulus, rotations, first, inverted)
    core, ring = close(stimulus)

    expected = expected_pairs(delays, old_first, old_inverted, old_start, LINES, rotations)
    expected.update(expected_pairs(delays, first, inverted, start, LINES, rotations))
    compare(simulate(core, ring).core, expected)


def test_idle_after_reset():
    check_idle_after_reset()


def test_idle_after_reset_fails_when_inverted_start_wakes_idle_lines(monkeypatch):
    original = Line.start

    def start(line, kind):
        if kind == INVERTED and line.state == IDLE:
            line.state = combiner_model.ENDED
        original(line, kind)

    monkeypatch.setattr(Line, "start", start)
    with pytest.raises(AssertionError):
        check_idle_after_reset()


def test_idle_after_reset_fails_when_reset_releases_one_edge_early(monkeypatch):
    original = combiner_model.Core.edge

    def edge(core, cycle, row, request, update_stage):
        if row[0] and not core.rs2 and core.rs1:
            core.rs2 = 1
        original(core, cycle, row, request, update_stage)

    monkeypatch.setattr(combiner_model.Core, "edge", edge)
    with pytest.raises(AssertionError):
        check_idle_after_reset()


# end of firing and a long gap

def check_end_of_firing_after_gap():
    delays = spread_delays()
    table = make_table(LINES, delays, [1] * LINES)
    stimulus = loaded(table)
    rotations = DEPTHS + 127
    gap = 4100
    first = noise(13)
    inverted = noise(14, quiet_group=1)
    stimulus.firing(FIRST, 8 * (rotations + gap), first)
    start = stimulus.firing(INVERTED, 8 * rotations, inverted)
    core, ring = close(stimulus)
    compare(simulate(core, ring).core, expected_pairs(delays, first, inverted, start, LINES, rotations))


def test_end_of_firing_after_gap():
    check_end_of_firing_after_gap()


def test_end_of_firing_fails_with_wrapping_depth(monkeypatch):
    def advance(line):
        line.depth = (line.depth + 1) % 4096

    monkeypatch.setattr(Line, "advance", advance)
    with pytest.raises(AssertionError):
        check_end_of_firing_after_gap()


# register ring

def ring_pattern(length, seed):
    generator = random.Random(seed)
    bits = [generator.randrange(2) for _ in range(length)]
    bits[0:4] = [1, 1, 1, 1]
    return bits


def captured_status(stimulus):
    # capture, then two shifts: ring_out shows update_pending and then table_loaded
    capture = stimulus.ring_op(capture=1, shift=1)
    stimulus.ring_op(shift=1)
    stimulus.ring_op(shift=1)
    return capture + 1


def check_ring():
    length = combiner_model.ring_length(LINES)
    stimulus = Stimulus(LINES)
    stimulus.core_reset()
    stimulus.ring_reset()
    # cycles 7 and 8 fall before the ring leaves reset and must be ignored
    stimulus.ring_shift([1, 1])
    pattern = ring_pattern(length, 1)
    stimulus.ring_shift(pattern)
    capture = stimulus.ring_op(capture=1, shift=1)
    stimulus.ring_shift([0] * length)

    expected_ring = {capture: pattern[0]}
    expected_ring.update({capture + 1 + position: 0 for position in range(4)})
    expected_ring.update({capture + 5 + position: pattern[4 + position] for position in range(length - 4)})

    # the second update comes while the first is pending and must be ignored
    loaded_delays = [[line] * 8 for line in range(LINES)]
    ignored_delays = [[40 + line] * 8 for line in range(LINES)]
    first_update = stimulus.load_table(make_table(LINES, loaded_delays, [7] * LINES))
    status = captured_status(stimulus)
    expected_ring[status] = 1
    expected_ring[status + 1] = 0
    second_update = stimulus.load_table(make_table(LINES, ignored_delays, [7] * LINES))
    assert first_copying_cycle(first_update) < first_copying_cycle(second_update)

    stimulus.idle(first_copying_cycle(second_update) - stimulus.cycle)
    rotations = 160
    first = noise(15, quiet_group=7)
    inverted = noise(16, quiet_group=7)
    start = pair(stimulus, rotations, first, inverted)
    stimulus.ring_until(ring_cycle_after(start + 100))
    status = captured_status(stimulus)
    expected_ring[status] = 0
    expected_ring[status + 1] = 1
    core, ring = close(stimulus)

    result = simulate(core, ring)
    compare(result.core, expected_pairs(loaded_delays, first, inverted, start, LINES, rotations))
    misses = [(cycle, value, result.ring[cycle - 1]) for cycle, value in sorted(expected_ring.items())
              if result.ring[cycle - 1] != value]
    assert not misses, f"ring_out differs in {len(misses)} cycles, first (cycle, expected, model): {misses[:5]}"


def test_ring():
    check_ring()


def test_ring_fails_when_capture_loses_to_shift(monkeypatch):
    original = Ring.edge

    def edge(ring, row, acknowledge, table_loaded):
        reset_pin, shift, capture, update, data = row
        if capture and shift:
            row = (reset_pin, shift, 0, update, data)
        original(ring, row, acknowledge, table_loaded)

    monkeypatch.setattr(Ring, "edge", edge)
    with pytest.raises(AssertionError):
        check_ring()


def test_ring_fails_when_update_is_taken_while_pending(monkeypatch):
    original = Ring.edge

    def edge(ring, row, acknowledge, table_loaded):
        if row[3] and ring.rs2:
            ring.request = 0
            ring.ack2 = 0
        original(ring, row, acknowledge, table_loaded)

    monkeypatch.setattr(Ring, "edge", edge)
    with pytest.raises(AssertionError):
        check_ring()


# request crossing at a first-firing start

def copied(update, start):
    stimulus = Stimulus(LINES)
    stimulus.core_reset()
    stimulus.ring_reset()
    stimulus.ring_idle(update - stimulus.ring_cycle)
    stimulus.ring_op(update=1)
    stimulus.idle(start - stimulus.cycle)
    stimulus.firing(FIRST, 8, zero)
    stimulus.ring_idle(20)
    status = captured_status(stimulus)
    core, ring = stimulus.finish()
    result = simulate(core, ring)
    pending, table_loaded = result.ring[status - 1], result.ring[status]
    assert (pending, table_loaded) in ((0, 1), (1, 0))
    return table_loaded == 1


def check_copy_boundary(offset=0):
    # nine ring cycles cover the nine phases of the ring edge against the core clock
    for update in range(9, 18):
        boundary = first_copying_cycle(update) + offset
        assert copied(update, boundary), f"update in ring cycle {update}, start in cycle {boundary}: no copy"
        early = boundary - 1
        assert not copied(update, early), f"update in ring cycle {update}, start in cycle {early}: copy"


def test_copy_boundary():
    check_copy_boundary()


def test_copy_boundary_fails_one_cycle_early():
    with pytest.raises(AssertionError):
        check_copy_boundary(offset=-1)


# realignment of a shifted inverted echo

def check_realignment(lag=6):
    table = make_table(LINES, [[0] * 8] * LINES, [0] * LINES)
    stimulus = loaded(table)
    echo_first, echo_inverted = firing_pair(speckle(seed=3), lag, peak=16000)

    def first(line, depth, group):
        return echo_first[depth] if group == 0 and depth < DEPTHS else 0

    def inverted(line, depth, group):
        return echo_inverted[depth] if group == 0 and depth < DEPTHS else 0

    start = pair(stimulus, DEPTHS, first, inverted)
    core, ring = close(stimulus)
    result = simulate(core, ring)
    outputs = [out for out in result.core[start:] if out[0] and out[1] == 0]
    assert len(outputs) == DEPTHS
    # the first windows still run at lag 0
    settled = outputs[64:]
    harmonic = sum(out[2] ** 2 for out in settled)
    fundamental = sum(out[3] ** 2 for out in settled)
    assert harmonic < 0.04 * fundamental, f"sum to difference power ratio {harmonic / fundamental:.3f}"
    assert any(entry[2] == lag for entry in result.lags)


def test_realignment():
    check_realignment()


def test_realignment_fails_with_reversed_lag(monkeypatch):
    original = Line.filter

    def reversed_filter(line, cycle, coefficient_sets):
        line.lag = -line.lag
        value = original(line, cycle, coefficient_sets)
        line.lag = -line.lag
        return value

    monkeypatch.setattr(Line, "filter", reversed_filter)
    with pytest.raises(AssertionError):
        check_realignment()


# a start that cuts an inverted firing just after a window ends

def check_cut_lag_undefined():
    # Lines 4 and 5 take reference group 4 at depth 15, 3 cycles before the inverted start cuts
    # their rotation and brings it again in a cut slot, while the window's lag is on its way. The
    # new firing emits address 15, which the later cut slots filtered with that lag.
    table = make_table(LINES, [[0] * 8] * LINES, [4] * LINES)
    stimulus = loaded(table)
    stimulus.firing(FIRST, 8 * 40, noise(19))
    stimulus.firing(INVERTED, 8 * 16 + 3, noise(20))
    stimulus.firing(INVERTED, 8 * 40, noise(21))
    core, ring = close(stimulus)
    try:
        simulate(core, ring)
    except combiner_model.ModelError as error:
        assert "a cut rotation disturbed" in str(error)
        return
    assert False, "the model emits a contribution filtered with a lag that a cut slot disturbed"


def test_cut_lag_undefined():
    check_cut_lag_undefined()


def test_cut_lag_undefined_fails_when_cut_slots_leave_the_lag_alone(monkeypatch):
    monkeypatch.setattr(Line, "disturb", lambda line: None)
    with pytest.raises(AssertionError):
        check_cut_lag_undefined()


# scan_mode

def check_reset_pulse(scan_mode=True):
    # A pulse between two clock edges stops the inverted firing, and with the synchronizer bypassed
    # a first-firing start in the same cycle is taken at the next edge.
    stimulus = Stimulus(LINES)
    stimulus.core_reset()
    rotations = 40
    delays = [[0] * 8] * LINES
    old_first = noise(22)
    old_inverted = noise(23, quiet_group=0)
    stimulus.firing(FIRST, 8 * rotations, old_first)
    old_start = stimulus.firing(INVERTED, 8 * 10 + 3, old_inverted)
    pulse = stimulus.cycle
    first = noise(25)
    inverted = noise(26, quiet_group=0)
    start = pair(stimulus, rotations, first, inverted)
    core, ring = close(stimulus)

    expected = {cycle: value for cycle, value in
                expected_pairs(delays, old_first, old_inverted, old_start, LINES, rotations).items() if cycle < pulse}
    expected.update(expected_pairs(delays, first, inverted, start, LINES, rotations))
    compare(simulate(core, ring, scan_mode=scan_mode, reset_pulses=(pulse,)).core, expected)


def test_reset_pulse():
    check_reset_pulse()


def test_reset_pulse_fails_when_the_synchronizer_stays_in_use():
    with pytest.raises(AssertionError):
        check_reset_pulse(scan_mode=False)


# ring map and other sizes

def check_ring_map():
    table = Table(LINES)
    table.delays[4][5] = 0b1000001
    table.references[2] = 5
    table.coefficients[2][6] = -2
    bits = table.shift_sequence()
    delay = 292 + 59 * 4 + 3 + 7 * 5
    reference = 292 + 59 * 2
    coefficient = 4 + 9 * (8 * (3 - 1) + 6)
    ones = {delay, delay + 6, reference, reference + 2} | set(range(coefficient + 1, coefficient + 9))
    assert len(bits) == 646
    assert {position for position, bit in enumerate(bits) if bit} == ones
    again = Table.from_bits(table.to_bits(), LINES)
    assert again.delays == table.delays
    assert again.references == table.references
    assert again.coefficients == table.coefficients


def test_ring_map():
    check_ring_map()


def test_ring_map_fails_with_shifted_line_base(monkeypatch):
    original = Table.to_bits
    monkeypatch.setattr(Table, "to_bits", lambda table: original(table) << 1)
    with pytest.raises(AssertionError):
        check_ring_map()


@pytest.mark.parametrize("lines", [4, 7])
def test_other_sizes(lines):
    stimulus = Stimulus(lines)
    stimulus.core_reset()
    rotations = 40
    first = noise(17)
    inverted = noise(18, quiet_group=0)
    start = pair(stimulus, rotations, first, inverted)
    core, ring = close(stimulus)
    expected = expected_pairs([[0] * 8] * lines, first, inverted, start, lines, rotations)
    assert {out[1] for out in expected.values()} == set(range(lines))
    compare(simulate(core, ring, lines).core, expected)
    assert combiner_model.ring_length(lines) == 292 + 59 * lines
