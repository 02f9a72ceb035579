import numpy as np

SAMPLE_RATE = 13.875e6
CENTRE = 3.5e6


def tone(frequency=CENTRE, phase=0.3):
    def signal(position):
        return np.sin(2 * np.pi * frequency * np.asarray(position, float) / SAMPLE_RATE + phase)
    return signal


def speckle(seed, bandwidth=2.5e6, components=64, centre=CENTRE):
    # band-limited noise: random tones across the probe band
    generator = np.random.default_rng(seed)
    frequencies = generator.uniform(centre - bandwidth / 2, centre + bandwidth / 2, components)
    phases = generator.uniform(0, 2 * np.pi, components)

    def signal(position):
        position = np.asarray(position, float)
        return np.sin(2 * np.pi * np.outer(position, frequencies) / SAMPLE_RATE + phases).sum(axis=1)
    return signal


def echoes(seed, centre, spread=0.03 * SAMPLE_RATE, components=12):
    # a few tones of random phase close to one frequency
    return speckle(seed, 2 * spread, components, centre)


def bursts(spacing=64, width=6.0, frequency=CENTRE):
    # Gaussian-enveloped pulses of about three cycles
    def signal(position):
        position = np.asarray(position, float)
        centres = np.arange(spacing / 2, 2048 + spacing, spacing)
        envelope = np.exp(-((position[:, None] - centres[None, :]) / width) ** 2).sum(axis=1)
        return envelope * np.sin(2 * np.pi * frequency * position / SAMPLE_RATE)
    return signal


def firing_pair(signal, lag, peak=32767, depths=2048):
    # first firing and the inverted one, negated and advanced by lag/8 samples
    depth = np.arange(depths)
    scale = peak / max(np.abs(signal(depth + shift / 8)).max() for shift in range(-8, 9))
    first = np.round(scale * signal(depth)).astype(int)
    inverted = -np.round(scale * signal(depth + lag / 8)).astype(int)
    return [int(value) for value in first], [int(value) for value in inverted]
