import numpy as np
import pytest

import interpolator_fit
import combiner_model

from combiner_model import DEPTHS, WINDOW, Estimator
from model_echo import SAMPLE_RATE, bursts, echoes, firing_pair, speckle, tone

WINDOWS = DEPTHS // WINDOW
LAGS = range(-8, 9)
BAND_CENTRES = (0.10, 0.13, 0.16, 0.19, 0.22, 0.25)

SIGNALS = {
    "tone": tone(),
    "speckle": speckle(seed=1),
    "bursts": bursts(),
}
for centre in BAND_CENTRES:
    SIGNALS[f"echoes {centre:.2f}"] = echoes(1, centre * SAMPLE_RATE)
    SIGNALS[f"speckle {centre:.2f}"] = speckle(1, centre=centre * SAMPLE_RATE)

# Per signal, over the shifts -8/8 to +8/8: windows with signal, windows that miss the shift by
# more than 1/8 sample, the largest error in eighths, and with no motion, the windows and how
# many of them chose lag 0. The specification's Interpolator section gives the same figures.
SURVEY = {
    "tone": (2176, 0, 0, 128, 128),
    "speckle": (2074, 4, 2, 122, 118),
    "bursts": (1088, 6, 2, 64, 43),
    "echoes 0.10": (1700, 388, 7, 100, 68),
    "echoes 0.13": (1683, 144, 3, 99, 65),
    "echoes 0.16": (1666, 30, 2, 98, 87),
    "echoes 0.19": (1683, 6, 2, 99, 84),
    "echoes 0.22": (1683, 0, 1, 99, 91),
    "echoes 0.25": (1717, 0, 1, 101, 100),
    "speckle 0.10": (2074, 301, 9, 122, 76),
    "speckle 0.13": (2074, 141, 5, 122, 96),
    "speckle 0.16": (2057, 57, 4, 121, 97),
    "speckle 0.19": (2074, 14, 3, 122, 108),
    "speckle 0.22": (2074, 2, 2, 122, 113),
    "speckle 0.25": (2074, 4, 2, 122, 120),
}


def window_lags(first, inverted):
    estimator = Estimator()
    for depth, value in enumerate(first):
        estimator.write(depth, value)
    lags = []
    for depth, value in enumerate(inverted):
        peak = estimator.correlate(depth, value)
        if peak is not None:
            lags.append(peak[0])
    assert len(lags) == WINDOWS
    return lags


def windows_with_signal(first):
    # a window carries signal when its 8-bit reference energy reaches a tenth of the largest
    energy = [sum((value >> 8) ** 2 for value in first[WINDOW * window:WINDOW * (window + 1)])
              for window in range(WINDOWS)]
    return [window for window in range(WINDOWS) if energy[window] >= 0.1 * max(energy)]


def survey(signal):
    errors = []
    still = []
    for lag in LAGS:
        first, inverted = firing_pair(signal, lag)
        estimates = window_lags(first, inverted)
        for window in windows_with_signal(first):
            errors.append(estimates[window] - lag)
            if lag == 0:
                still.append(estimates[window])
    misses = sum(abs(error) > 1 for error in errors)
    largest = max(abs(error) for error in errors)
    return len(errors), misses, largest, len(still), still.count(0)


def check_survey(name, expected):
    figures = survey(SIGNALS[name])
    windows, misses, largest, still, chosen = figures
    print(f"{name}: {misses} of {windows} windows miss by more than 1/8 (at most {largest}/8), "
          f"lag 0 in {chosen} of {still} windows with no motion")
    assert figures == expected


@pytest.mark.parametrize("name", list(SURVEY))
def test_survey(name):
    check_survey(name, SURVEY[name])


def test_survey_fails_on_a_changed_figure():
    windows, misses, largest, still, chosen = SURVEY["bursts"]
    with pytest.raises(AssertionError):
        check_survey("bursts", (windows, misses - 1, largest, still, chosen))


def check_gain(table):
    # no fractional phase may outrank the whole-sample lags, whose gain is 1, anywhere in the band
    frequencies = np.linspace(0.0, interpolator_fit.BAND, 2801)
    offsets = np.arange(-2, 4)
    for phase, taps in enumerate(table, start=1):
        response = np.exp(-2j * np.pi * np.outer(frequencies, offsets)) @ np.asarray(taps, float)
        assert sum(taps) == interpolator_fit.SCALE, f"phase {phase}"
        assert np.abs(response).max() <= interpolator_fit.SCALE, f"phase {phase}"


def test_interpolator_gain():
    check_gain(combiner_model.INTERPOLATOR[1:])


def test_gain_check_fails_above_one():
    table = list(combiner_model.INTERPOLATOR[1:])
    table[3] = (3, -16, 77, 77, -16, 3)
    with pytest.raises(AssertionError):
        check_gain(table)


def window_peak(store, sample_depth, sample):
    estimator = Estimator()
    for depth, value in enumerate(store):
        estimator.write(depth, 256 * value)
    peaks = [estimator.correlate(depth, sample if depth == sample_depth else 0) for depth in range(WINDOW)]
    return peaks[-1]


def check_tie_rule():
    # one reference sample against a store with a notch: lags -8 and +8 tie at the top
    notch = [-100] * DEPTHS
    notch[5] = 0
    assert window_peak(notch, 5, 256 * 50) == (-8, True)

    # a flat store makes all 17 lags equal
    assert window_peak([-100] * DEPTHS, 5, 256 * 50) == (0, True)


def test_tie_rule():
    check_tie_rule()


def test_tie_rule_fails_when_positive_lag_wins(monkeypatch):
    import combiner_model
    positive_first = (0,) + tuple(sign * step for step in range(1, 9) for sign in (1, -1))
    monkeypatch.setattr(combiner_model, "LAG_ORDER", positive_first)
    with pytest.raises(AssertionError):
        check_tie_rule()


def test_interpolator_is_the_fit():
    assert tuple(interpolator_fit.table()) == combiner_model.INTERPOLATOR[1:]
