import bisect
import math

from .table import GROUPS, LINES

# pulse shapes are tabulated at 1/64 sample, so shifts of 1/8 sample fall on the grid
STEPS = 64
REACH = 6


def clamp16(value):
    return max(-32768, min(32767, value))


class Scene:
    def __init__(self, random, length, density=0.8, amplitude=3000.0, frequency=0.22, width=1.4,
                 harmonic=0.25, attenuation=0.0):
        self.random = random
        self.fundamental = [math.exp(-0.5 * (step / STEPS / width) ** 2) * math.cos(2 * math.pi * frequency * step / STEPS)
                            for step in range(-REACH * STEPS, REACH * STEPS + 1)]
        self.harmonic = [harmonic * math.exp(-0.5 * (step / STEPS / width) ** 2) * math.cos(4 * math.pi * frequency * step / STEPS)
                         for step in range(-REACH * STEPS, REACH * STEPS + 1)]
        self.positions = []
        self.scatterers = []
        for _ in range(LINES):
            count = int(density * (length + 2 * REACH))
            points = []
            for _ in range(count):
                position = self.random.randrange((-REACH) * STEPS, (length + REACH) * STEPS)
                gain = amplitude * math.exp(-attenuation * max(position, 0) / STEPS) * self.random.gauss(0.0, 1.0)
                points.append((position, gain, False))
            points.sort()
            self.positions.append([point[0] for point in points])
            self.scatterers.append(points)

    def reflector(self, line, position, gain, spread=3):
        # a specular reflector built from a few strong points that can move between firings
        for offset in range(spread):
            point = (int((position + offset * 0.7) * STEPS), gain * (1.0 - 0.25 * offset), True)
            index = bisect.bisect(self.positions[line], point[0])
            self.positions[line].insert(index, point[0])
            self.scatterers[line].insert(index, point)

    def echo(self, line, time, shift, moving_shift, inverted):
        # time in samples, shifts in eighths of a sample
        still = int(time * STEPS + shift * STEPS // 8)
        moved = still + moving_shift * STEPS // 8
        low = bisect.bisect_left(self.positions[line], min(still, moved) - REACH * STEPS)
        high = bisect.bisect_right(self.positions[line], max(still, moved) + REACH * STEPS)
        total = 0.0
        for position, gain, moving in self.scatterers[line][low:high]:
            offset = (moved if moving else still) - position
            if -REACH * STEPS <= offset <= REACH * STEPS:
                fundamental = self.fundamental[offset + REACH * STEPS]
                harmonic = self.harmonic[offset + REACH * STEPS]
                total += gain * ((-fundamental if inverted else fundamental) + harmonic)
        return total


class Firing:
    def __init__(self, scene, table, inverted, random, shift=None, moving_shift=None, gains=None,
                 noise=0.0, drop=0.0, full_scale=None):
        self.scene = scene
        self.table = table
        self.inverted = inverted
        self.random = random
        self.shift = shift
        self.moving_shift = moving_shift
        self.gains = gains or [1.0] * GROUPS
        self.noise = noise
        self.drop = drop
        self.full_scale = full_scale

    def sample(self, line, group, depth):
        if self.drop and self.random.random() < self.drop:
            return self.random.randrange(-32768, 32768), 0
        if self.full_scale is not None:
            forced = self.full_scale(line, group, depth, self.inverted)
            if forced is not None:
                return forced, 1
        time = depth - self.table.delays[line][group]
        shift = self.shift(line, depth) if self.inverted and self.shift else 0
        moving = self.moving_shift(line) if self.inverted and self.moving_shift else 0
        value = self.gains[group] * self.scene.echo(line, time, shift, moving, self.inverted)
        if self.noise:
            value += self.random.gauss(0.0, self.noise)
        return clamp16(round(value)), 1


class Quiet:
    # samples whose 8-bit reference value is 0, so every correlation is 0 and the lag stays 0
    def __init__(self, random, references, amplitude=12000):
        self.random = random
        self.references = references
        self.amplitude = amplitude

    def sample(self, line, group, depth):
        if self.references[line] == group:
            return self.random.randrange(0, 256), 1
        return self.random.randrange(-self.amplitude, self.amplitude), 1


def echo_firings(random, table, rotations, amplitude=3000.0, shift=None, moving_shift=None, drop=0.0,
                 inverted_drop=None, noise=20.0, full_scale=None, frequency=0.22, harmonic=0.25, width=1.4):
    scene = Scene(random, rotations + 16, amplitude=amplitude, frequency=frequency, harmonic=harmonic, width=width)
    first = Firing(scene, table, False, random, noise=noise, drop=drop, full_scale=full_scale)
    inverted = Firing(scene, table, True, random, shift=shift, moving_shift=moving_shift, noise=noise,
                      drop=drop if inverted_drop is None else inverted_drop, full_scale=full_scale)
    return first, inverted


def quiet_firings(random, table):
    return Quiet(random, table.references), Quiet(random, table.references)


class ReferenceValues:
    # chosen reference samples of one line, given as the 8-bit values that the estimator keeps
    def __init__(self, source, line, reference, values, random):
        self.source = source
        self.line = line
        self.reference = reference
        self.values = values
        self.random = random

    def sample(self, line, group, depth):
        if line == self.line and group == self.reference and depth in self.values:
            return 256 * self.values[depth] + self.random.randrange(256), 1
        return self.source.sample(line, group, depth)
