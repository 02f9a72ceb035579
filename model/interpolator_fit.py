"""Fits the estimator's six-tap fractional-delay interpolator and prints its constants."""
import itertools

import numpy as np

BAND = 0.28
SCALE = 128
OFFSETS = np.arange(-2, 4)
FREQUENCIES = np.linspace(0.0, BAND, 1401)
BASIS = np.exp(-2j * np.pi * np.outer(FREQUENCIES, OFFSETS))
REACH = 2


def least_squares(position):
    target = np.exp(-2j * np.pi * FREQUENCIES * position)
    weights, *_ = np.linalg.lstsq(np.vstack([BASIS.real, BASIS.imag]),
                                  np.concatenate([target.real, target.imag]), rcond=None)
    return weights / weights.sum()


def gain(taps):
    return np.abs(BASIS @ (np.asarray(taps, float).T / SCALE))


def fit(position):
    # Integer sets near the least-squares fit, with the sum held at SCALE. A set whose gain rises
    # above 1 anywhere in the band is refused, since the whole-sample lags have a gain of exactly 1
    # and the correlation is not normalized.
    target = np.exp(-2j * np.pi * FREQUENCIES * position)
    centre = np.round(least_squares(position) * SCALE).astype(int)
    steps = np.array(list(itertools.product(range(-REACH, REACH + 1), repeat=len(OFFSETS) - 1)))
    sets = np.tile(centre, (len(steps), 1))
    sets[:, :-1] += steps
    sets[:, -1] = SCALE - sets[:, :-1].sum(axis=1)
    responses = BASIS @ (sets.T / SCALE)
    allowed = np.abs(responses).max(axis=0) <= 1.0
    if position == 0.5:
        allowed &= (sets == sets[:, ::-1]).all(axis=1)
    errors = (np.abs(responses - target[:, None]) ** 2).sum(axis=0)
    errors[~allowed] = np.inf
    return tuple(int(value) for value in sets[int(np.argmin(errors))])


def table():
    # phase 8 - p is phase p reversed
    rows = [fit(phase / 8) for phase in range(1, 5)]
    return rows + [row[::-1] for row in reversed(rows[:3])]


if __name__ == "__main__":
    for phase, row in enumerate(table(), start=1):
        print(phase, *row, f"gain {gain(row).min():.4f} to {gain(row).max():.4f}")
