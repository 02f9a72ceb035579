from collections import deque

CLOCK_PERIOD = 9009
RING_PERIOD = 40040
RING_OFFSET = 500
INPUT_DELAY = 2000

MIN_LINES = 4
MAX_LINES = 7
DEPTHS = 2048
WINDOW = 16
HISTORY = 80
OUTPUT_LATENCY = 10
LAG_LATENCY = 5
COPY_CYCLES = 16
RING_RESET_CYCLES = 6
RESET_SHADOW = 8

FIRST = 0
INVERTED = 1

IDLE = "idle"
RUNNING = "running"
ENDED = "ended"

INTERPOLATOR = (
    None,
    (2, -9, 122, 17, -5, 1),
    (3, -15, 112, 35, -9, 2),
    (3, -16, 95, 57, -14, 3),
    (4, -17, 77, 77, -17, 4),
    (3, -14, 57, 95, -16, 3),
    (2, -9, 35, 112, -15, 3),
    (1, -5, 17, 122, -9, 2),
)

# tie order of the peak search: smaller magnitude first, negative before positive
LAG_ORDER = (0,) + tuple(sign * step for step in range(1, 9) for sign in (-1, 1))


class ModelError(Exception):
    pass


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ring_length(lines):
    return 292 + 59 * lines


class LineTable:
    __slots__ = ("delays", "reference", "first", "last", "dmax")

    def __init__(self, delays=(0,) * 8, reference=0):
        self.delays = tuple(delays)
        self.reference = reference
        low = min(self.delays)
        high = max(self.delays)
        self.first = self.delays.index(low)
        self.last = 7 - self.delays[::-1].index(high)
        self.dmax = high


class Table:
    def __init__(self, lines, coefficients=None, references=None, delays=None):
        self.lines = lines
        if coefficients:
            self.coefficients = [list(phase) for phase in coefficients]
        else:
            self.coefficients = [[0] * 8 for _ in range(4)]
        self.references = list(references) if references else [0] * lines
        self.delays = [list(row) for row in delays] if delays else [[0] * 8 for _ in range(lines)]

    @classmethod
    def from_bits(cls, bits, lines):
        def field(position, width):
            return (bits >> position) & ((1 << width) - 1)

        coefficients = [[signed(field(9 * (8 * phase + tap), 9), 9) for tap in range(8)] for phase in range(4)]
        references = []
        delays = []
        for line in range(lines):
            base = 288 + 59 * line
            references.append(field(base, 3))
            delays.append([field(base + 3 + 7 * group, 7) for group in range(8)])
        return cls(lines, coefficients, references, delays)

    def to_bits(self):
        bits = 0
        for phase in range(4):
            for tap in range(8):
                value = self.coefficients[phase][tap]
                if not -256 <= value <= 255:
                    raise ValueError(f"coefficient {value} does not fit 9 bits")
                bits |= (value & 0x1FF) << (9 * (8 * phase + tap))
        for line in range(self.lines):
            base = 288 + 59 * line
            if not 0 <= self.references[line] <= 7:
                raise ValueError(f"reference group {self.references[line]} out of range")
            bits |= self.references[line] << base
            for group in range(8):
                delay = self.delays[line][group]
                if not 0 <= delay <= 127:
                    raise ValueError(f"delay {delay} out of range")
                bits |= delay << (base + 3 + 7 * group)
        return bits

    def shift_sequence(self):
        # ring_in values for a full load, bit 0 of the shift stage first
        bits = self.to_bits() << 4
        return [(bits >> position) & 1 for position in range(ring_length(self.lines))]

    def line_table(self, line):
        return LineTable(self.delays[line], self.references[line])

    def coefficient_sets(self):
        sets = [(0, 0, 0, 128, 0, 0, 0, 0)]
        for phase in range(1, 5):
            sets.append(tuple(self.coefficients[phase - 1]))
        for phase in range(5, 8):
            sets.append(tuple(reversed(self.coefficients[8 - phase - 1])))
        return sets


class Estimator:
    def __init__(self):
        self.store = [0] * DEPTHS
        self.written = bytearray(DEPTHS)
        self.rows = {}
        self.sums = [0] * 17
        self.undefined = False

    def stored(self, depth):
        if 0 <= depth < DEPTHS:
            return self.store[depth]
        return 0

    def write(self, depth, sample):
        self.store[depth] = sample >> 8
        self.written[depth] = 1
        for position in range(depth - 3, depth + 3):
            self.rows.pop(position, None)

    def forget(self, depth):
        self.written[depth] = 0

    def interpolate(self, position, phase):
        if phase == 0:
            return self.stored(position)
        taps = INTERPOLATOR[phase]
        total = 64
        for offset in range(6):
            total += taps[offset] * self.stored(position - 2 + offset)
        return sat(total >> 7, 8)

    def row(self, position):
        values = self.rows.get(position)
        if values is None:
            values = tuple(self.interpolate(position, phase) for phase in range(8))
            self.rows[position] = values
        return values

    def correlate(self, depth, sample, disturbed=False):
        if depth % WINDOW == 0:
            self.sums = [0] * 17
            self.undefined = False
        if disturbed:
            self.undefined = True
        for position in range(depth - 3, depth + 4):
            if 0 <= position < DEPTHS and not self.written[position]:
                self.undefined = True

        # lags -8 to -1, 0 to 7, then +8
        values = self.row(depth - 1) + self.row(depth) + (self.stored(depth + 1),)
        quantized = sample >> 8
        sums = self.sums
        for index in range(17):
            sums[index] -= quantized * values[index]
            if not -(1 << 19) <= sums[index] < (1 << 19):
                raise ModelError("correlator sum exceeds 20 bits")

        if depth % WINDOW != WINDOW - 1:
            return None
        best = 0
        for lag in LAG_ORDER:
            if sums[lag + 8] > sums[best + 8]:
                best = lag
        return best, not self.undefined


class Line:
    def __init__(self, index):
        self.index = index
        self.bank_sum = [0] * DEPTHS
        self.bank_diff = [0] * DEPTHS
        self.bank_written = bytearray(DEPTHS)
        self.estimator = Estimator()
        self.lag_trace = []
        self.recent_bank = [(-HISTORY, 0)] * 16
        self.recent_store = [(-HISTORY, 0)] * 16
        self.clear()

    def clear(self):
        self.state = IDLE
        self.firing = FIRST
        self.depth = 0
        self.cut = False
        self.table = LineTable()
        self.pending_start = None
        self.pending_table = None
        self.lag = 0
        self.lag_defined = True
        self.lag_events = deque()
        self.history = [0] * HISTORY
        self.last_pair = None

    def reset(self, cycle):
        # writes still in the pipeline when the reset falls never reach the macros (six cycles, two of margin)
        for written, address in self.recent_bank:
            if written >= cycle - RESET_SHADOW:
                self.bank_written[address] = 0
        for written, depth in self.recent_store:
            if written >= cycle - RESET_SHADOW:
                self.estimator.forget(depth)
        self.recent_bank = [(-HISTORY, 0)] * 16
        self.recent_store = [(-HISTORY, 0)] * 16
        self.clear()

    def start(self, kind):
        self.pending_start = None
        if self.pending_table is not None:
            self.table = self.pending_table
            self.pending_table = None
        if kind == INVERTED and self.state == IDLE:
            return
        self.state = RUNNING
        self.firing = kind
        self.depth = 0
        self.cut = False
        self.lag = 0
        self.lag_defined = True
        self.lag_events.clear()
        self.last_pair = None

    def advance(self):
        if self.depth == DEPTHS - 1 + self.table.dmax:
            self.state = ENDED
        else:
            self.depth += 1

    def disturb(self):
        # A reference sample in a cut slot can come within the estimator's pipeline of the one
        # before, so the lags still on their way are undefined, as is the lag of its own window.
        events = self.lag_events
        for index, (cycle, lag, _) in enumerate(events):
            events[index] = (cycle, lag, False)

    def emitting(self):
        return self.firing == INVERTED and not self.cut

    def filter(self, cycle, coefficient_sets):
        history = self.history
        depth = self.depth
        if self.firing == FIRST:
            offset, phase = 0, 0
        else:
            offset, phase = divmod(self.lag, 8)
        window = 1 + offset
        if phase == 0:
            age = window + 3
            return history[(cycle - 8 * age) % HISTORY] if age <= depth else 0
        total = 64
        for tap, coefficient in enumerate(coefficient_sets[phase]):
            age = window + tap
            if coefficient and age <= depth:
                total += coefficient * history[(cycle - 8 * age) % HISTORY]
        return sat16(total >> 7)

    def accumulate(self, cycle, group, address, value, defined):
        if self.firing == FIRST:
            if group == self.table.first:
                self.bank_sum[address] = value
                self.bank_diff[address] = value
                self.bank_written[address] = 1
            else:
                self.bank_sum[address] = sat16(self.bank_sum[address] + value)
                self.bank_diff[address] = sat16(self.bank_diff[address] + value)
        else:
            self.bank_sum[address] = sat16(self.bank_sum[address] + value)
            self.bank_diff[address] = sat16(self.bank_diff[address] - value)
            if not defined:
                self.bank_written[address] = 0
        self.recent_bank[cycle % 16] = (cycle, address)

    def sample(self, cycle, group, value, coefficient_sets):
        if group == 0:
            if self.pending_start is not None:
                self.start(self.pending_start)
            elif self.state == RUNNING:
                self.advance()
        if self.state != RUNNING:
            return None

        self.history[cycle % HISTORY] = value
        depth = self.depth
        table = self.table

        # lag in force at this port cycle
        events = self.lag_events
        while events and events[0][0] <= cycle:
            _, self.lag, self.lag_defined = events.popleft()

        filtered = self.filter(cycle, coefficient_sets)
        defined = self.firing == FIRST or self.lag_defined
        address = depth - table.delays[group]
        if 0 <= address < DEPTHS:
            self.accumulate(cycle, group, address, filtered, defined)

        # motion estimator
        if group == table.reference and depth < DEPTHS:
            if self.firing == FIRST:
                self.estimator.write(depth, value)
                self.recent_store[cycle % 16] = (cycle, depth)
            else:
                if self.cut:
                    self.disturb()
                peak = self.estimator.correlate(depth, value, disturbed=self.cut)
                if peak is not None:
                    lag, lag_defined = peak
                    events.append((cycle + LAG_LATENCY, lag, lag_defined))
                    self.lag_trace.append((self.index, cycle, lag))

        # output of a whole rotation of an inverted firing
        if group == table.last:
            self.last_pair = (depth, address) if 0 <= address < DEPTHS else None
        if group == 7 and self.emitting():
            pair = self.last_pair
            if pair is not None and pair[0] == depth:
                address = pair[1]
                if not self.bank_written[address]:
                    raise ModelError(
                        f"line {self.index} emits address {address} in cycle {cycle + OUTPUT_LATENCY}, whose data "
                        "was never written since power-up, was lost at a core reset, or was filtered with a lag "
                        "from reference-store depths never written or from a window that a cut rotation disturbed")
                return self.bank_sum[address], self.bank_diff[address]
        return None


class Core:
    def __init__(self, lines, scan_mode=False):
        self.lines = [Line(index) for index in range(lines)]
        self.line_count = lines
        self.scan_mode = scan_mode
        self.outputs = {}
        self.rs1 = 0
        self.rs2 = 0
        self.cleared = False
        self.reset(0)

    def reset(self, cycle):
        self.rs1 = 0
        self.rs2 = 0
        if self.cleared:
            return
        self.cleared = True
        self.req1 = 0
        self.req2 = 0
        self.acknowledge = 0
        self.table_loaded = 0
        self.copy_edge = None
        self.acknowledge_edge = None
        self.next_coefficients = None
        self.coefficient_sets = Table(self.line_count).coefficient_sets()
        self.last_start = None
        self.outputs.clear()
        for line in self.lines:
            line.reset(cycle)

    def edge(self, cycle, row, request, update_stage):
        reset_pin, start, inverted, valid, sums = row
        # scan_mode bypasses the reset synchronizer
        active = reset_pin if self.scan_mode else self.rs2
        if reset_pin:
            self.rs2 = self.rs1
            self.rs1 = 1
        if not active:
            return
        self.cleared = False

        # handshake
        request_seen = self.req2
        self.req2 = self.req1
        self.req1 = request
        if self.acknowledge and not request_seen:
            self.acknowledge = 0
        if self.copy_edge == cycle:
            self.copy_edge = None
        if self.acknowledge_edge == cycle:
            self.acknowledge = 1
            self.table_loaded = 1
            self.acknowledge_edge = None

        # table copy and firing starts
        if start:
            kind = INVERTED if inverted else FIRST
            if kind == FIRST and self.req2 and not self.acknowledge:
                table = Table.from_bits(update_stage, self.line_count)
                for line in self.lines:
                    line.pending_table = table.line_table(line.index)
                self.next_coefficients = table.coefficient_sets()
                self.copy_edge = cycle + COPY_CYCLES - 1
                self.acknowledge_edge = cycle + COPY_CYCLES
            whole = self.last_start is None or (cycle - self.last_start) % 8 == 0
            self.last_start = cycle
            for line in self.lines:
                line.pending_start = kind
                if not whole:
                    line.cut = True

        # line samples
        if self.last_start is not None:
            slot = (cycle - self.last_start) % 8
            for line in self.lines:
                group = (slot - line.index) % 8
                value = sums[group] if (valid >> group) & 1 else 0
                pair = line.sample(cycle, group, value, self.coefficient_sets)
                if pair is not None:
                    if cycle + OUTPUT_LATENCY in self.outputs:
                        raise ModelError(f"two pairs for output cycle {cycle + OUTPUT_LATENCY}")
                    self.outputs[cycle + OUTPUT_LATENCY] = (line.index,) + pair

        # coefficients change for samples from port cycle c + 16 on
        if self.next_coefficients is not None and self.copy_edge is None:
            self.coefficient_sets = self.next_coefficients
            self.next_coefficients = None


class Ring:
    def __init__(self, lines, scan_mode=False):
        self.length = ring_length(lines)
        self.scan_mode = scan_mode
        self.top = 1 << (self.length - 1)
        self.update = 0
        self.reset()

    def reset(self):
        self.rs1 = 0
        self.rs2 = 0
        self.shift = 0
        self.request = 0
        self.ack1 = 0
        self.ack2 = 0
        self.loaded1 = 0
        self.loaded2 = 0

    def edge(self, row, acknowledge, table_loaded):
        reset_pin, shift, capture, update, data = row
        active = reset_pin if self.scan_mode else self.rs2
        if reset_pin:
            self.rs2 = self.rs1
            self.rs1 = 1
        if not active:
            return

        pending = self.pending
        before = self.shift
        if capture:
            self.shift = (before & ~15) | pending | (self.loaded2 << 1)
        elif shift:
            self.shift = (before >> 1) | (self.top if data else 0)
        if update and not pending:
            self.update = before >> 4
            self.request = 1
        elif self.ack2:
            self.request = 0

        self.ack2 = self.ack1
        self.ack1 = acknowledge
        self.loaded2 = self.loaded1
        self.loaded1 = table_loaded

    @property
    def pending(self):
        return self.request | self.ack2

    @property
    def out(self):
        return self.shift & 1


class Result:
    def __init__(self, core, ring, lags):
        self.core = core
        self.ring = ring
        self.lags = lags


def check_rows(core_rows, ring_rows, clock_period=CLOCK_PERIOD):
    if not core_rows:
        raise ModelError("the run has no core cycle")
    if core_rows[0][0] != 0:
        raise ModelError("rst_n must be 0 in core cycle 1")
    if ring_rows and ring_rows[0][0] != 0:
        raise ModelError("ring_rst_n must be 0 in ring cycle 1")

    cycles = len(core_rows)
    last_edge = (clock_period * cycles - RING_OFFSET) // RING_PERIOD
    if len(ring_rows) > last_edge:
        raise ModelError(f"{len(ring_rows)} ring cycles do not fit in {cycles} core cycles (at most {last_edge})")

    low = 0
    for number, row in enumerate(list(ring_rows) + [(1,)], start=1):
        if row[0] == 0:
            low += 1
            continue
        if 0 < low < RING_RESET_CYCLES:
            raise ModelError(f"ring_rst_n is low for {low} ring cycles before ring cycle {number}, "
                             f"at least {RING_RESET_CYCLES} are required")
        low = 0


def simulate(core_rows, ring_rows=(), lines=6, clock_period=CLOCK_PERIOD, scan_mode=False, reset_pulses=(),
             scan_shift_from=None):
    # reset_pulses: core cycles in which rst_n falls and rises again between the two clock edges
    # scan_shift_from: first core cycle with scan_en at 1, from which no output is known
    if not MIN_LINES <= lines <= MAX_LINES:
        raise ModelError(f"LINES must be {MIN_LINES} to {MAX_LINES}")
    if clock_period <= INPUT_DELAY:
        raise ModelError(f"a core period of {clock_period} ps ends before the inputs change at {INPUT_DELAY} ps")
    core_rows = [normalize_core(row) for row in core_rows]
    ring_rows = [tuple(int(value) for value in row) for row in ring_rows]
    check_rows(core_rows, ring_rows, clock_period)

    core = Core(lines, scan_mode)
    ring = Ring(lines, scan_mode)
    pulses = set(reset_pulses)
    idle = (1, 0, 0, 0, 0)
    core_out = []
    ring_out = []
    ring_cycle = 1
    ring_row = idle
    ring_input_next = True

    def ring_until(limit):
        nonlocal ring_cycle, ring_row, ring_input_next
        while True:
            if ring_input_next:
                time = RING_OFFSET + RING_PERIOD * (ring_cycle - 1) + INPUT_DELAY
                if time >= limit:
                    return
                ring_row = ring_rows[ring_cycle - 1] if ring_cycle <= len(ring_rows) else idle
                if not ring_row[0]:
                    ring.reset()
                if ring_cycle <= len(ring_rows):
                    ring_out.append(ring.out)
                ring_input_next = False
            else:
                time = RING_OFFSET + RING_PERIOD * ring_cycle
                if time >= limit:
                    return
                ring.edge(ring_row, core.acknowledge, core.table_loaded)
                ring_cycle += 1
                ring_input_next = True

    for cycle, row in enumerate(core_rows, start=1):
        ring_until(clock_period * (cycle - 1) + INPUT_DELAY)
        if not row[0] or cycle in pulses:
            core.reset(cycle)
        pair = core.outputs.pop(cycle, None)
        core_out.append((1,) + pair if pair else (0, 0, 0, 0))
        ring_until(clock_period * cycle)
        core.edge(cycle, row, ring.request, ring.update)

    # scan_en opens every clock gate, so each edge from its rise on leaves the state unknown
    if scan_shift_from is not None:
        rise = clock_period * (scan_shift_from - 1) + INPUT_DELAY
        core_out[scan_shift_from - 1:] = [None] * (len(core_out) - scan_shift_from + 1)
        for index in range(len(ring_out)):
            if RING_OFFSET + RING_PERIOD * index >= rise:
                ring_out[index] = None

    lags = [entry for line in core.lines for entry in line.lag_trace]
    lags.sort(key=lambda entry: (entry[1], entry[0]))
    return Result(core_out, ring_out, lags)


def normalize_core(row):
    values = [int(value) for value in row]
    if len(values) != 12:
        raise ModelError(f"a core row has 12 fields, not {len(values)}")
    sums = tuple(signed(value, 16) for value in values[4:12])
    return values[0], values[1], values[2], values[3], sums
