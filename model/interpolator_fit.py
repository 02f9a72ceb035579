"""Fits the estimator's four-tap fractional-delay interpolator and prints its constants."""
import numpy as np

BAND = 0.28
SCALE = 64


def fit(position):
    frequencies = np.linspace(0.0, BAND, 200)
    taps = np.arange(-1, 3)
    basis = np.exp(-2j * np.pi * np.outer(frequencies, taps))
    target = np.exp(-2j * np.pi * frequencies * position)
    weights, *_ = np.linalg.lstsq(np.vstack([basis.real, basis.imag]),
                                  np.concatenate([target.real, target.imag]), rcond=None)
    return weights / weights.sum()


def table():
    rows = []
    for phase in range(1, 8):
        exact = fit(phase / 8) * SCALE
        rounded = [int(round(value)) for value in exact]
        # the tap with the largest rounding error takes up the difference to 64
        worst = int(np.argmax(np.abs(exact - np.round(exact))))
        rounded[worst] += SCALE - sum(rounded)
        rows.append(tuple(rounded))
    return rows


if __name__ == "__main__":
    for phase, row in enumerate(table(), start=1):
        print(phase, *row)
