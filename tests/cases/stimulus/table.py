import math

LINES = 6
GROUPS = 8
PHASES = 4
TAPS = 8
STATUS_BITS = 4
COEFFICIENT_BITS = 9
REFERENCE_BITS = 3
DELAY_BITS = 7
LINE_BITS = REFERENCE_BITS + GROUPS * DELAY_BITS
LINE_BASE = STATUS_BITS + PHASES * TAPS * COEFFICIENT_BITS
RING_LENGTH = LINE_BASE + LINES * LINE_BITS
UNITY = 128


def to_bits(value, width):
    return [(value >> index) & 1 for index in range(width)]


def from_bits(bits, signed=False):
    value = sum(bit << index for index, bit in enumerate(bits))
    if signed and bits[-1]:
        value -= 1 << len(bits)
    return value


def fractional_delay_coefficients():
    # windowed sinc, phase p samples the history at tap 3 + p/8
    phases = []
    for phase in range(1, PHASES + 1):
        fraction = phase / 8
        weights = []
        for tap in range(TAPS):
            x = tap - 3 - fraction
            sinc = math.sin(math.pi * x) / (math.pi * x)
            window = 0.5 + 0.5 * math.cos(math.pi * x / 4.5)
            weights.append(sinc * window)
        scale = UNITY / sum(weights)
        taps = [round(weight * scale) for weight in weights]
        correction = UNITY - sum(taps)
        if phase == PHASES:
            taps[3] += correction // 2
            taps[4] += correction // 2
        else:
            taps[3] += correction
        phases.append(taps)
    return phases


class Table:
    def __init__(self, coefficients, references, delays):
        self.coefficients = [list(taps) for taps in coefficients]
        self.references = list(references)
        self.delays = [list(line) for line in delays]

    def bits(self):
        # bits 4 to 645 of the shift stage, lowest position first
        bits = []
        for taps in self.coefficients:
            for coefficient in taps:
                bits += to_bits(coefficient & 0x1FF, COEFFICIENT_BITS)
        for line in range(LINES):
            bits += to_bits(self.references[line], REFERENCE_BITS)
            for delay in self.delays[line]:
                bits += to_bits(delay, DELAY_BITS)
        return bits

    @classmethod
    def from_table_bits(cls, bits):
        position = 0

        def take(width, signed=False):
            nonlocal position
            value = from_bits(bits[position:position + width], signed)
            position += width
            return value

        coefficients = [[take(COEFFICIENT_BITS, True) for _ in range(TAPS)] for _ in range(PHASES)]
        references, delays = [], []
        for _ in range(LINES):
            references.append(take(REFERENCE_BITS))
            delays.append([take(DELAY_BITS) for _ in range(GROUPS)])
        return cls(coefficients, references, delays)

    def dmax(self, line):
        return max(self.delays[line])

    def largest_delay(self):
        return max(self.dmax(line) for line in range(LINES))

    def __repr__(self):
        rows = [f"line {line}: reference {self.references[line]} delays {self.delays[line]}" for line in range(LINES)]
        return "\n".join(rows + [f"phase {phase + 1}: {taps}" for phase, taps in enumerate(self.coefficients)])


def zero_table():
    return Table([[0] * TAPS for _ in range(PHASES)], [0] * LINES, [[0] * GROUPS for _ in range(LINES)])


def random_table(random, largest_delay, coefficients=None):
    references = [random.randrange(GROUPS) for _ in range(LINES)]
    delays = [[random.randrange(largest_delay + 1) for _ in range(GROUPS)] for _ in range(LINES)]
    return Table(coefficients or fractional_delay_coefficients(), references, delays)


def line_bits(reference, delays):
    bits = to_bits(reference, REFERENCE_BITS)
    for delay in delays:
        bits += to_bits(delay, DELAY_BITS)
    return bits


def random_slice(random, largest_delay):
    # one line's slice of the shift stage, for a table that moves every line down by one
    return line_bits(random.randrange(GROUPS), [random.randrange(largest_delay + 1) for _ in range(GROUPS)])
